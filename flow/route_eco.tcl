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

# Read the extraction of the routed wires into each corner
# The extraction comes from its own session (flow/extract.tcl), with the
# platform's rules and via resistances, as sign-off extracts; extraction
# alone would annotate only the session's first corner, and would drop the
# router's patch wires from this database.
read_spef -corner SS $out/10_drt.spef
read_spef -corner FF $out/10_drt.spef
say_slack "routed"

# Note each cell and its master before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Route the changed nets of the repairs below incrementally
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Repair port register skew and clock pin slew on the extracted tree
source $flow_dir/eco_clock.tcl
say_slack "clock"

# Repair slew, hold and setup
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

# Reroute the nets of the changed cells and of the clock repair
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
detailed_route -output_drc $reports/eco_violations.rpt -droute_end_iter 64 -verbose 1
check_antennas

write_db $out/10_eco.odb
