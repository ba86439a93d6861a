# Global placement of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)

read_db $out/4_scan.odb
read_libraries SS

# Place standard cells around the fixed SRAMs and pins
# Placement follows wirelength alone. The netlist has no repair yet, and
# timing weights would follow the unbuffered scan enable and reset nets.
set density 0.60
global_placement -density $density

write_db $out/5_gpl.odb
