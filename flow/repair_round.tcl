# Timing repair rounds on the routed database of ime

# Each round reads a routed database and its extraction (flow/extract_db.tcl,
# with the platform's rules and via resistances, as sign-off extracts; in a
# session of its own, since extraction drops the router's patch wires from
# the database in memory). IME_ROUND names the round:
#
# 1. on the detailed route: the clock repair on the extracted tree
#    (flow/eco_clock.tcl), a tie cell for each tie load, slew, hold, setup;
# 2. on the first round's route: tie cells, slew, hold and setup again, since
#    the first round judged the nets that it made on their global-route
#    estimate (route-3: a scan input left on a short stub, -6.4 ps at SS);
# 3. on the second round's route: hold alone, since the detailed route also
#    moves wires that a round did not change (route-4: -1.0 ps at FF after
#    +5 ps in the second round's own view).
#
# Slew is repaired without the delay cells HB1 to HB4, which are too weak
# for long wires (route-3: two HB1xp67 slew buffers read 395 and 344 ps),
# and hold with them. Only new and resized cells are legalized, and only
# their nets are rerouted.

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set round $::env(IME_ROUND)
set stage $::env(IME_IN)
set result [dict get {1 10_eco 2 10_eco2 3 10_eco3} $round]
set reports $out/reports
file mkdir $reports

read_db $out/$stage.odb
set block [ord::get_db_block]
read_corners
time_built_tree
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_R]
read_spef -corner SS $out/$stage.spef
read_spef -corner FF $out/$stage.spef
say_slack "extracted"

# Note each cell and its master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set eco_nets {}

# Route the changed nets of the repairs below incrementally
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Repair port register skew and clock pin slew on the extracted tree
if {$round == 1} {
  source $flow_dir/eco_clock.tcl
  say_slack "clock"
}

# Give each load of a tie cell a tie cell of its own
# Synthesis left one TIELO driving five output buffers up to 234 um apart,
# and its net read 340 ps of slew at TT in run route-3. Slew repair leaves
# tie nets alone. Each new tie cell stands at its load and is legalized
# with the other new cells.
if {$round <= 2} {
  set ties 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      foreach load [lrange $loads 1 end] {
        incr ties
        set tie [odb::dbInst_create $block [$inst getMaster] tie_eco${round}_$ties]
        $tie setLocation {*}[[$load getInst] getLocation]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block net_tie_eco${round}_$ties]
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        $load disconnect
        $load connect $tie_net
        dict set eco_nets [$net getName] 1
      }
    }
  }
  puts "$ties tie cells added"

  # Repair slew without the delay cells
  repair_design -slew_margin 10 -cap_margin 10
  say_slack "slew"
}

# Repair hold with the delay cells, then setup
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 0
say_slack "repaired"
puts [format "repaired   hold SS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]]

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

# Reroute the nets of the changed cells, of the clock repair and of the
# split tie nets
set nets {}
foreach name [dict keys $eco_nets] {
  dict set nets $name [$block findNet $name]
}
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
