# Global placement of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)

read_db $out/4_scan.odb
read_libraries SS

# Read the constraints with scan free
set ::env(IME_MODE) flow
read_sdc [file dirname [info script]]/ime.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# Place standard cells around the fixed SRAMs and pins
# Timing weights pull the current rows' last register stage across column WB
# to the PE array, so that the crossing is a plain register-to-register hop.
# The placer buffers the reset and scan nets virtually while it weighs paths.
set density 0.60
global_placement -density $density -timing_driven

write_db $out/5_gpl.odb
