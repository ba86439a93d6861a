# Timing repair on the routed database of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/10_drt.odb
set block [ord::get_db_block]
read_corners
time_built_tree
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_R]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# Extract the routed wires
# The platform's rules come from the same extraction that sign-off uses, so
# the repair sees nearly the slack that sign-off will.
# Give the cut layers the platform's via resistance
# The technology LEF leaves them without one, and extraction would then see
# ideal vias, which read setup about 100 ps better than sign-off. The values
# are those of the platform's RC settings, in ohms.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/10_drt.spef

# Read the extraction into each corner
# Extraction alone annotates only the session's first corner.
read_spef -corner SS $out/10_drt.spef
read_spef -corner FF $out/10_drt.spef
say_slack "routed"

# Note each cell and its master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, hold and setup with rerouted estimates for the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 0
say_slack "repaired"

# Legalize only the new and resized cells
# Every other cell is locked, so that no routed cell moves.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "[llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Reroute the nets of the changed cells
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $nets] nets rerouted"
global_route -end_incremental
set_thread_count [expr {[info exists ::env(IME_THREADS)] ? $::env(IME_THREADS) : 8}]
detailed_route -output_drc $reports/eco_violations.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $out/10_eco.odb
