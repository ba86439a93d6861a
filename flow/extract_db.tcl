# Extraction of a routed database of ime

# IME_STAGE names the database in the build folder, and the SPEF takes its
# name: the detailed route for the first repair round, each round's result
# for the next. It extracts in a session of its own, since extract_parasitics
# drops the router's patch wires from the database in memory, and a session
# that extracted and then routed the repaired nets saw the detailed router
# start on 1.7 million violations (run route-2). The platform's rules and
# via resistances are those of sign-off.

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
