# Extraction of the routed database of ime

# The repair stage reads this SPEF instead of extracting in its own session:
# extract_parasitics drops the router's patch wires from the database in
# memory, and a session that extracted and then routed the repaired nets
# saw the detailed router start on 1.7 million violations (run route-2).

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)

read_db $out/10_drt.odb
read_libraries SS

# Give the cut layers the platform's via resistance
# The technology LEF leaves them without one, and extraction would then see
# ideal vias, which read setup about 100 ps better than sign-off. The values
# are those of the platform's RC settings, in ohms.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/10_drt.spef.new
file rename -force $out/10_drt.spef.new $out/10_drt.spef
