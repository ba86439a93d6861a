# Last hold repair of ime, on the extraction of the second round

# The second round (flow/repair_round.tcl) ends at 5 ps of hold on its
# estimate of the nets that it changed, but its detailed route also moves
# wires that it did not change. In run route-4, u_cur_align.hold_q[548]
# then read -1.0 ps of hold at FF on sign-off's extraction, against +5 ps in
# the round's own view. This round reads the extraction of the second
# round's routed database and repairs hold alone, with the delay cells and
# the same margin; slew and setup are only checked, so that it adds as few
# cells and reroutes as few nets as it can.

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/10_eco2.odb
set block [ord::get_db_block]
read_corners
time_built_tree
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_R]

read_spef -corner SS $out/10_eco2.spef
read_spef -corner FF $out/10_eco2.spef
say_slack "extracted"
puts [format "extracted  hold SS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]]

# Note each cell and its master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Repair hold with the delay cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
say_slack "repaired"
puts [format "repaired   hold SS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]]
report_check_types -max_slew -max_capacitance -violators

# Legalize the new cells, the others locked, and reroute their nets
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
detailed_route -output_drc $reports/eco3_violations.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $out/10_eco3.odb
