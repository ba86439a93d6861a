# Choose the clock leaves of the speed grade and their delay cells

# Reads the framing revision's final database with its extraction at SS, TT
# and FF in the functional mode at 833.3 ps, and writes the list of clock
# changes (leaf driver, delay cell, reason) that eco/fast/clock.tcl applies.
# The list is written once and committed (eco/fast/clock_list.txt); the
# build applies it as written and does not run this script, so that a build
# on another machine, whose tree may part from this one's, gets the same
# changes or stops on a missing leaf.
#
# A delay cell goes ahead of a leaf driver's input, so the leaf keeps its
# driver and its clock-pin slew, and every sink of the leaf moves later by
# the cell's delay. The choice is made on the unedited database: a trial
# cell in the session would drop the extracted parasitics of the net that
# it joins (seen in a first version of this script: the port figures of
# untouched leaves moved by 2.4 ps). So the slacks that a leaf's delay moves
# are read first, per corner, the delay of each candidate cell ahead of each
# kind of leaf driver is then measured on one trial leaf, and the choice
# counts a setup gain of 0.95, a setup loss of 1.05 and a hold loss of 1.05
# times the cell's delay at each corner, as the derates give.
#
# 1. Port registers. The earliest port registers of clk are delayed, leaf
#    by leaf, until both port-register figures (the farthest register from
#    the port registers' own mean and from every register's mean, at SS)
#    are at most port_goal at SS and FF. The smallest cell that brings a
#    leaf's port registers within the goal is taken. A delayed leaf's
#    launched paths keep launch_margin of setup, its captured paths have
#    port_setup_room of setup, and their hold stays above port_hold_floor.
# 2. Capture leaves. Each leaf behind the south tap (in the south arm's
#    strip) that captures an endpoint at least capture_need under
#    setup_target at SS takes the smallest delay cell that covers its
#    deficit, or else the largest that gains at least min_gain, among those
#    that keep its launched paths launch_margin of setup, its captured paths'
#    hold above hold_floor at every corner, and the port-register figures
#    under port_goal. The hold round after the clock changes repairs hold.
#
#   IME_CHECK_DB, IME_CHECK_SPEF  database and extraction
#   IME_CLK_PERIOD                833.3
#   IME_LIST                      list written
#   IME_OUT                       folder for the timing views

source [file dirname [info script]]/../../flow/platform.tcl
source $flow_dir/clock_util.tcl
source $flow_dir/port_paths.tcl
lappend flavours SL
set port_goal 39.0
set setup_target 5.0
set launch_margin 10.0
set hold_floor -10.0
set port_hold_floor -20.0
set port_setup_room 50.0
set min_gain 3.0
set capture_need 10.0
set candidates {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}

read_db $::env(IME_CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [liberty_files $corner $flavours] {
    read_liberty -corner $corner [timing_view $lib]
  }
  read_liberty -corner $corner $sram_lib
}
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(IME_CHECK_SPEF)
}
set ::env(IME_MODE) func
set ::clock_tree_built 1
read_sdc $flow_dir/ime.sdc
set_propagated_clock [all_clocks]
puts [format "start: setup SS %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Registers of clk, and those on port paths
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[clock_arrival $iterm clk] eq ""} continue
  dict set registers [$inst getName] $iterm
}
set port_registers {}
foreach pin [port_path_pins] {
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
puts "[dict size $registers] registers of clk, [dict size $port_registers] on port paths"

# Clock arrival of a pin at a corner, midway between early and late, in ps
proc arrival_at {iterm corner} {
  set pin [timing_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}
proc leaf_driver_of {iterm} {
  return [[net_driver [$iterm getNet]] getInst]
}
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Arrivals of every register at SS and FF, by leaf driver
set arrivals {}
set leaf_of {}
dict for {name iterm} $registers {
  foreach corner {SS FF} {
    dict set arrivals $name $corner [arrival_at $iterm $corner]
  }
  dict set leaf_of $name [[leaf_driver_of $iterm] getName]
}

# Both port-register figures at a corner, with leaves delayed
# shifts maps a leaf driver's name to its delay at SS and FF.
proc port_figures {corner shifts} {
  global arrivals port_registers leaf_of
  set sum 0.0
  foreach name [dict keys $arrivals] {
    set time [dict get $arrivals $name $corner]
    if {[dict exists $shifts [dict get $leaf_of $name]]} {
      set time [expr {$time + [dict get $shifts [dict get $leaf_of $name] $corner]}]
    }
    set sum [expr {$sum + $time}]
    dict set shifted $name $time
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set times [lmap name [dict keys $port_registers] {dict get $shifted $name}]
  set own [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set own_worst 0.0
  set all_worst 0.0
  foreach time $times {
    set own_worst [expr {max($own_worst, abs($time - $own))}]
    set all_worst [expr {max($all_worst, abs($time - $mean))}]
  }
  return [list $own_worst $all_worst $own $mean]
}
proc worst_figure {shifts} {
  set worst 0.0
  foreach corner {SS FF} {
    lassign [port_figures $corner $shifts] own all
    set worst [expr {max($worst, $own, $all)}]
  }
  return $worst
}

# Slacks that a delay of a leaf moves, on the unedited database
# Launched: setup at SS at the sinks' outputs. Captured: setup at SS and
# hold at each corner at their data inputs, and at a clock gate's enable
# when the leaf driver is one.
proc worst_at {pins delay corner} {
  if {![llength $pins]} {
    return 1e6
  }
  set worst 1e6
  foreach path_end [find_timing_paths -to $pins -path_delay $delay -scenes $corner \
      -group_path_count [llength $pins] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
proc leaf_slacks {driver} {
  set sinks {}
  set output [$driver findITerm [expr {[is_gate $driver] ? "GCLK" : "Y"}]]
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  set outputs {}
  set inputs {}
  if {[is_gate $driver]} {
    lappend inputs [timing_pin [$driver getName] ENA]
  }
  foreach inst $sinks {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [timing_pin [$inst getName] [[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin
      } elseif {[[$iterm getMTerm] getName] in {D SI}} {
        lappend inputs $pin
      }
    }
  }
  set launched 1e6
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set launched [expr {min($launched, $slack)}]
    }
  }
  set result [dict create launched $launched captured [worst_at $inputs max SS]]
  foreach corner {SS TT FF} {
    dict set result hold_$corner [worst_at $inputs min $corner]
  }
  return $result
}

# Leaves to judge: those of the early port registers, and those that
# capture an endpoint under the setup target
set port_leaves {}
lassign [port_figures SS {}] own all own_mean mean
puts [format "port registers at SS: %.1f ps from their own mean (%.1f), %.1f ps from every register's mean (%.1f)" \
  $own $own_mean $all $mean]
lassign [port_figures FF {}] own_ff all_ff own_mean_ff mean_ff
puts [format "port registers at FF: %.1f ps from their own mean (%.1f), %.1f ps from every register's mean (%.1f)" \
  $own_ff $own_mean_ff $all_ff $mean_ff]
dict for {name iterm} $port_registers {
  set time [dict get $arrivals $name SS]
  if {$time < max($own_mean, $mean) - $port_goal + 6.0} {
    set driver [leaf_driver_of $iterm]
    dict set port_leaves [$driver getName] $driver
  }
}
set capture_leaves {}
set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $setup_target]
puts "[llength $ends] endpoints under $setup_target ps of setup at SS"
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin is_port]} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} continue
  set driver [expr {[is_gate $inst] ? $inst : [leaf_driver_of [$inst findITerm CLK]]}]
  if {[dict exists $capture_leaves [$driver getName]]} continue
  dict set capture_leaves [$driver getName] [list $driver [get_full_name $pin] [get_property $path_end slack]]
}
set slacks {}
foreach name [lsort -unique [concat [dict keys $port_leaves] [dict keys $capture_leaves]]] {
  set driver [$block findInst $name]
  dict set slacks $name [leaf_slacks $driver]
  puts [format "  leaf %-44s %-16s launched %7.1f captured %7.1f hold SS %6.1f TT %6.1f FF %6.1f" $name \
    [[$driver getMaster] getName] {*}[dict values [dict get $slacks $name]]]
}

# Delay of each candidate ahead of each kind of leaf driver
# A trial cell goes ahead of the first leaf of each kind, and its delay is
# the arrival at its output less that at its input, at each corner.
set delays {}
set trials 0
foreach name [dict keys $slacks] {
  set driver [$block findInst $name]
  set kind [[$driver getMaster] getName]
  if {[dict exists $delays $kind]} continue
  set input [clock_input $driver]
  set parent [$input getNet]
  foreach master $candidates {
    set cell [odb::dbInst_create $block [$db findMaster $master] fastclk_trial_[incr trials]]
    $cell setLocation {*}[$driver getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block fastclk_trial_net_$trials]
    $net setSigType CLOCK
    [$cell findITerm A] connect $parent
    [$cell findITerm Y] connect $net
    $input disconnect
    $input connect $net
    sta::worst_slack_cmd max
    foreach corner {SS TT FF} {
      dict set delays $kind $master $corner \
        [expr {[arrival_at [$cell findITerm Y] $corner] - [arrival_at [$cell findITerm A] $corner]}]
    }
    puts [format "  %-16s behind %-22s delay SS %.1f TT %.1f FF %.1f ps" $kind $master \
      {*}[dict values [dict get $delays $kind $master]]]
    $input disconnect
    $input connect $parent
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# Judge a delay cell on a leaf
# Hold may fall to the floor, since the hold round that follows repairs it
# with delay cells on the captured paths; a port register's leaf may take
# more of that, where its captured paths have room for the repair.
proc fits {name master floor} {
  global slacks delays block launch_margin
  set kind [[[$block findInst $name] getMaster] getName]
  set delay [dict get $delays $kind $master]
  set slack [dict get $slacks $name]
  set launched [dict get $slack launched]
  if {$launched - 1.05 * [dict get $delay SS] < min($launched, $launch_margin)} {
    return 0
  }
  foreach corner {SS TT FF} {
    set hold [dict get $slack hold_$corner]
    if {$hold - 1.05 * [dict get $delay $corner] < min($hold, $floor)} {
      return 0
    }
  }
  return 1
}
proc shift_of {name master} {
  global delays block
  set kind [[[$block findInst $name] getMaster] getName]
  return [dict create SS [dict get $delays $kind $master SS] FF [dict get $delays $kind $master FF]]
}

# 1. Port registers: the smallest fitting cell that helps, earliest leaf first
set chosen {}
set shifts {}
set order {}
dict for {name driver} $port_leaves {
  set earliest 1e6
  dict for {register leaf} $leaf_of {
    if {$leaf eq $name && [dict exists $port_registers $register]} {
      set earliest [expr {min($earliest, [dict get $arrivals $register SS])}]
    }
  }
  lappend order [list $name $earliest]
}
foreach entry [lsort -real -index 1 $order] {
  set name [lindex $entry 0]
  set before [worst_figure $shifts]
  if {$before <= $port_goal} break
  if {[dict get $slacks $name captured] < $port_setup_room} {
    puts [format "  port leaf %-40s left: its captured paths have %.1f ps of setup" $name \
      [dict get $slacks $name captured]]
    continue
  }
  foreach master [lreverse $candidates] {
    if {![fits $name $master $port_hold_floor]} continue
    set trial [dict replace $shifts $name [shift_of $name $master]]
    set after [worst_figure $trial]
    if {$after < $before} {
      set shifts $trial
      dict set chosen $name [list $master "earliest port registers (port-register skew)"]
      puts [format "  port leaf %-40s %-22s port figure %.1f -> %.1f ps" $name $master $before $after]
      break
    }
  }
}
foreach corner {SS FF} {
  lassign [port_figures $corner $shifts] own all own_mean mean
  puts [format "port registers at %s after: %.1f ps from their own mean (%.1f), %.1f ps from every register's mean (%.1f)" \
    $corner $own $own_mean $all $mean]
}
if {[worst_figure $shifts] > $port_goal} {
  puts "LEAVES ERROR: the port-register figures stay over $port_goal ps"
  exit 1
}

# 2. Capture leaves: the smallest fitting cell that covers the deficit,
# else the largest fitting cell that gains enough
source $flow_dir/strips.tcl
set edges [strip_edges]
dict for {name entry} $capture_leaves {
  lassign $entry driver endpoint slack
  if {[dict exists $chosen $name]} continue
  set need [expr {$setup_target - [dict get $slacks $name captured]}]
  if {[strip_of [lindex [$driver getLocation] 0] $edges] != 6} {
    puts [format "  capture leaf %-40s left: not behind the south tap (%s at %.1f ps)" $name $endpoint $slack]
    continue
  }
  if {$need < $capture_need} {
    puts [format "  capture leaf %-40s left: needs %.1f ps, which swaps give (%s)" $name $need $endpoint]
    continue
  }
  set best ""
  foreach master [lreverse $candidates] {
    if {![fits $name $master $hold_floor]} continue
    set trial [dict replace $shifts $name [shift_of $name $master]]
    if {[worst_figure $trial] > $port_goal} continue
    set gain [expr {0.95 * [dict get $delays [[$driver getMaster] getName] $master SS]}]
    if {$gain < $min_gain} continue
    set best $master
    if {$gain >= $need} break
  }
  if {$best eq ""} {
    puts [format "  capture leaf %-40s no cell fits (%s at %.1f ps)" $name $endpoint $slack]
    continue
  }
  set gain [expr {0.95 * [dict get $delays [[$driver getMaster] getName] $best SS]}]
  set shifts [dict replace $shifts $name [shift_of $name $best]]
  dict set chosen $name [list $best [format "captures %s at %.1f ps at SS" $endpoint $slack]]
  puts [format "  capture leaf %-40s %-22s gains %.1f ps of %.1f needed on %s" $name $best $gain $need $endpoint]
}

set file [open $::env(IME_LIST).new w]
puts $file "# Clock changes of the speed grade: leaf driver, delay cell ahead of its input, reason"
puts $file "# Written by eco/fast/leaves.tcl from [file tail $::env(IME_CHECK_DB)] at $::env(IME_CLK_PERIOD) ps and committed;"
puts $file "# eco/fast/clock.tcl applies it as written."
dict for {name entry} $chosen {
  lassign $entry master reason
  puts $file [list $name $master $reason]
}
close $file
file rename -force $::env(IME_LIST).new $::env(IME_LIST)
puts "wrote $::env(IME_LIST): [dict size $chosen] leaves"
