# Detailed routing of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/9_grt.odb
read_guides $out/9_grt.guide

# Route in detail on M2 to M7
set_thread_count [expr {[info exists ::env(IME_THREADS)] ? $::env(IME_THREADS) : 8}]
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/drt_violations.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $out/10_drt.odb
