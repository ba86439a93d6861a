# Electrical repair round on the extraction of ime

# The fourth round mends two faults that the earlier rounds cannot see.
# repair_design judges slew on its own estimate of each net, so a routed net
# with many loads on the resistive low metals kept 334 ps at FF on the
# extraction of run route-5 (net9710, one BUFx24 driving 126 loads). Its
# driver is cloned by load cluster here. The clock plan also stands the
# buffer at the clock pin on the die edge below the first row, with its
# supply pins on no rail, so it is legalized onto a row.

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set stage $::env(IME_IN)
set result 10_eco4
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
set changed {}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Free the clock root for legalization
set root [$block findInst clkbuf_pin_clk]
if {$root eq "NULL"} {
  puts "Error: no clock root clkbuf_pin_clk"
  exit 1
}
$root setPlacementStatus PLACED
lappend changed $root

# Find the load pins over the slew target on the extraction
# The target keeps 20 ps below the 320 ps limit for the detailed route's
# changes. Every line of the report body must name a violating pin.
set slew_target 300
set_max_transition $slew_target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slow_nets {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [string match ---* $line]} continue
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> inst_name pin_name]} {
    puts "Error: unread line of the slew report: $line"
    exit 1
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  dict incr slow_nets [$net getName]
}
set_max_transition 320 [current_design]
puts "[dict size $slow_nets] nets with load pins over $slew_target ps"

# Part a net's loads into clusters of at most 32 pins
# Each cut halves the loads at the median of the longer side.
proc clusters {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted {}
  foreach pin $pins {
    lappend sorted [list $pin {*}[lrange [$pin getAvgXY] 1 2]]
  }
  set sorted [lmap entry [lsort -integer -index $axis $sorted] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [clusters [lrange $sorted $half end] $size]]
}

# Clone the driver of each slow net for each load cluster
# A clone takes the driver's inputs and stands at its cluster's centre, so
# the depth of the paths stays as it was.
set clones 0
dict for {name count} $slow_nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set inst [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    puts "Error: net $name has no cell driver that can be cloned"
    exit 1
  }
  set groups [clusters $loads 32]
  puts "net $name: $count slow pins, [llength $loads] loads in [llength $groups] clusters"
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    incr clones
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$index]
    set clone_net [odb::dbNet_create $block ${name}_split$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $load disconnect
      $load connect $clone_net
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    lappend changed $clone
  }
  lappend changed $inst
}
puts "$clones driver clones added"

# Repair hold with the delay cells, then setup, as the rounds before
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 0
say_slack "repaired"
puts [format "repaired   hold SS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]]]

# Legalize only the new, resized and moved cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set changed [lsort -unique $changed]
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "[llength $changed] cells added, resized or moved"
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
$root setPlacementStatus FIRM
puts "clock root at [lmap value [$root getLocation] {expr {$value / 1000.0}}] um"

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
