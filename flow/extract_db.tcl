# Extraction of a repaired database of ime

# IME_STAGE names the database in the build folder, and the SPEF takes its
# name. The second repair round reads the extraction of the first round's
# database from here. It extracts as flow/extract.tcl does for the detailed
# route: in a session of its own, since extract_parasitics drops the router's
# patch wires from the database in memory, with the platform's rules and via
# resistances, as sign-off extracts.

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set stage $::env(IME_STAGE)

read_db $out/$stage.odb
read_libraries SS

# Give the cut layers the platform's via resistance, in ohms
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef.new
file rename -force $out/$stage.spef.new $out/$stage.spef
