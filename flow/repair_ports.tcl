# Port hold rounds of ime at FF alone (rounds 5 and 6)

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which the constraints choose when they are read. The
# flow's sessions read them before the extraction, so the register chosen
# on that earlier timing was clocked 6.1 ps later at FF than the one that
# sign-off chooses, which reads the extraction first (run route-6: 228.2
# against 222.1 ps), and input hold read +3.9 ps from pred_data[22] where
# sign-off read -2.1 ps. This round reads the
# extraction first and times FF alone in the functional mode, as sign-off
# does, and repairs hold on the paths from the pixel and predictor data
# inputs and the scan inputs, the only ones under the margin. The data
# paths have 188 ps (pix_tdata) and 199 ps (pred_data) of setup slack at
# SS, and a scan input drives one SI pin with half the period as its
# budget, so delay cells do not use that up. pred_valid has only 35 ps,
# and it and the other control inputs are left out.
#
# The margin on these paths is 10 ps, not the 5 ps of the other rounds.
# In run route-7 this round repaired 13 paths to 5 ps, and its detailed
# route then reshaped the nets of two inputs that it had not touched:
# pix_tdata[248] (5.0 ps before the round, its port net 6.9 fF) and
# pix_tdata[194] (8.1 ps) read +0.8 and +3.8 ps after it, the first with
# 3.9 fF, so sign-off's worst hold at FF was +0.8 ps. A port net runs from
# the edge to its first cell, and the router's reshaping of it moved these
# paths by up to 4.3 ps; the other 52 port paths under 12 ps moved by
# 0.4 ps at most. A margin of 10 ps keeps 5 ps after such a move.
#
# One round cannot promise it. In run route-8 this round added 62 hold
# buffers at 10 ps and its route took the port net of pix_tdata[123],
# untouched and at 10.7 ps before the round, from 9.8 to 4.4 fF, which
# left that input at +1.6 ps at FF in sign-off; every other port path read
# at least 6.5 ps. So the same round runs a second time (round 6) on the
# extraction of the first one's route, where it judges the final shapes of
# those nets and changes only the few paths that moved.

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set stage $::env(IME_IN)
set result $::env(IME_RESULT)
set reports $out/reports
file mkdir $reports

read_db $out/$stage.odb
set block [ord::get_db_block]
read_libraries FF
read_spef $out/$stage.spef
set ::env(IME_MODE) func
set ::clock_tree_built 1
read_sdc $flow_dir/ime.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_R]
proc say_hold {stage} {
  puts [format "%-10s hold FF %.1f ps (TNS %.1f)" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
say_hold "extracted"

# Leave every path from a register or an SRAM out of the repair
set sources [all_registers]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sources [get_cells [$inst getName]]
  }
}
set_false_path -hold -from $sources
set port_margin 10
set ports [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $port_margin]
puts "[llength $ports] input port paths under $port_margin ps of hold at FF"
foreach path_end $ports {
  puts [format "  %-28s %-40s %.1f ps" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

# Leave the other inputs out too
set others {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match {pix_tdata*} $name] && ![string match {pred_data*} $name] && ![string match {scan_in*} $name]} {
    lappend others $port
  }
}
set_false_path -hold -from $others

# Note each cell and its master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Repair hold with the delay cells
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $port_margin
say_hold "repaired"

# Legalize only the new and resized cells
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
check_placement -verbose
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
detailed_route -output_drc $reports/${result}_violations.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $out/$result.odb
