# Detailed placement of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)

read_db $out/5_gpl.odb
read_libraries SS

# Read the constraints with scan free
set ::env(IME_MODE) flow
read_sdc [file dirname [info script]]/ime.sdc
source $platform_dir/setRC.tcl

# Keep repair on LVT
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# Buffer ports and repair slew, load and fanout
# The synthesized netlist drives the core reset, scan_en and the long west
# port wires unbuffered, and their slew would hide the real paths.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Connect supply pins of the new buffers
global_connect

# Legalize and improve
# Cells that global placement leaves over column WA, pulled by the west
# pins, are about 35 um from the nearest free row in S1.
detailed_placement -max_displacement {80 40}
optimize_mirroring
check_placement -verbose

write_db $out/6_dpl.odb
