# Global route congestion estimate of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/6_dpl.odb
read_libraries SS
source $platform_dir/setRC.tcl

# Route globally with the stock derating
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_iterations 20 \
  -congestion_report_file $reports/congestion.rpt -verbose
