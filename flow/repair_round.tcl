# Second timing repair round of ime, on the extraction of the first

# The first round (flow/route_eco.tcl) repairs the clock, slew and hold on
# the extraction of the detailed route, but it judges the nets that its own
# slew repair creates on their global-route estimate. In run route-3 that
# left one scan path 6.4 ps short of hold at SS: the slew repair had split
# the long net of u_cur_align.align_q[563]_reg/QN, and the SI pin of
# hold_q[375] ended on a short stub. This round reads the extraction of the
# first round's routed database, so every net that the first round made is
# judged on its routed shape, and only the few nets that this round changes
# are estimated. Tie cells get one load each, slew is repaired without the
# delay cells, hold with them, then setup.

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/10_eco.odb
set block [ord::get_db_block]
read_corners
time_built_tree
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# Read the extraction of the first round's routed wires into each corner
read_spef -corner SS $out/10_eco.spef
read_spef -corner FF $out/10_eco.spef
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

# Give each load of a tie cell a tie cell of its own
# Synthesis left one TIELO driving five output buffers up to 234 um apart,
# and its net read 340 ps of slew at TT in run route-3. Slew repair leaves
# tie nets alone. Each new tie cell stands at its load and is legalized
# with the other new cells.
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
      set tie [odb::dbInst_create $block [$inst getMaster] tie_eco_$ties]
      $tie setLocation {*}[[$load getInst] getLocation]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block net_tie_eco_$ties]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      $load disconnect
      $load connect $tie_net
      dict set eco_nets [$net getName] 1
    }
  }
}
puts "$ties tie cells added"

# Repair slew without the delay cells
# HB1 to HB4 are too weak for long wires: in run route-3, freed for the
# whole first round, HB1xp67 buffered two long nets in its slew repair,
# which then read 395 ps.
repair_design -slew_margin 10 -cap_margin 10
say_slack "slew"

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

# Reroute the nets of the changed cells and of the split tie nets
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
detailed_route -output_drc $reports/eco2_violations.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $out/10_eco2.odb
