# Static drop estimate of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/6_dpl.odb
read_libraries SS
set ::env(IME_MODE) func
read_sdc [file dirname [info script]]/ime.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Estimate power at default activity and the drop from all M9 straps
# Feeding every strap is optimistic against real bumps, so this is a first
# look only.
report_power > $reports/power_place.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS
}
