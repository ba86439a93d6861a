# Repair rounds of the framing revision

# Reads a routed database of the revision with its extraction and writes
# the repaired database with the changed cells' nets rerouted.
#
#   IME_OUT            the revision's folder
#   IME_IN, IME_RESULT the stage read (with its .spef) and the stage written
#   IME_FRAMING_ROUND  "repair" or "port"
#   IME_CLK_PERIOD     857.6, the stepping's period
#
# "repair" times SS, TT and FF together in the flow mode, repairs slew and
# capacitance as the base's repair rounds do (the new flops drive their
# cones over tens of micrometres, and a flop's net cannot be split by
# cloning its driver), moves the new loads of flop-driven nets over the slew
# target on the extraction behind a buffer, splits the other nets still over
# it, and repairs hold to 5 ps and setup to 3 ps. "port" times FF alone in the functional mode,
# as sign-off does, and repairs hold on the new pix_tlast port path to a
# margin of 10 ps: its budget counts from the register nearest the mean
# clock arrival, which a session of several corners chooses otherwise
# (flow/repair_ports.tcl gives the measure of that and of the detailed
# route's reshaping of port nets). A round that finds nothing to repair
# writes its input unchanged.
#
# New cells are LVT, as the base's repair cells are. The stepping's SLVT
# cells are timed with their own views.

source [file dirname [info script]]/../../flow/round.tcl

# Move the new loads of flop-driven nets over the slew target behind a buffer
# The framing check's cone loads existing registers, such as the window row
# counter, whose nets the slew split cannot clone. Each such flop keeps the
# loads it had, and one buffer at their centre drives the new cells.
proc buffer_new_loads {slew_target} {
  set block [ord::get_db_block]
  set_max_transition $slew_target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> inst_name pin_name]} {
      set net [[[report_inst $block $inst_name] findITerm $pin_name] getNet]
      dict set nets [$net getName] $net
    }
  }
  set index 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match framing_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![[$driver getMaster] isSequential]} continue
    if {![llength $loads]} {
      puts "Error: net $name of flop [$driver getName] is over $slew_target ps with no new load to move"
      exit 1
    }
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin eq ""} {
        puts "Error: no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
        exit 1
      }
      lappend pins $pin
    }
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $loads]
    incr index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -buffer_name framing_load_buffer_$index \
      -net_name framing_load_net_$index -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    puts "net $name of flop [$driver getName]: $count new loads behind framing_load_buffer_$index"
  }
  puts "$index flop nets buffered"
}

set flavours {L R SL}
set kind $::env(IME_FRAMING_ROUND)
set stage $::env(IME_IN)
set result $::env(IME_RESULT)
if {$::env(IME_CLK_PERIOD) != 857.6} {
  puts "Error: the revision is timed at 857.6 ps, not $::env(IME_CLK_PERIOD)"
  exit 1
}

if {$kind eq "repair"} {
  open_routed $stage {SS TT FF}
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  say_round "extracted"
  set before [note_masters]
  start_reroute
  repair_design -slew_margin 10 -cap_margin 10
  say_round "slew"
  buffer_new_loads 300
  set moved [split_slow_nets 300]
  repair_hold_setup 5 3
  say_round "repaired"
  set changed [lsort -unique [concat $moved [changed_cells $before]]]
} elseif {$kind eq "port"} {
  open_port_round $stage
  puts [format "extracted  hold FF %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Leave every path but those from pix_tlast out of the repair
  hold_from_ports_only
  hold_from_inputs {pix_tlast}
  set port_margin 10
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -slack_max 1000] {
    puts [format "pix_tlast hold at FF: %s to %s, %.1f ps" [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  set changed [repair_port_hold $port_margin]
  puts [format "repaired   hold FF %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} else {
  puts "Error: unknown round kind $kind"
  exit 1
}

# Legalize and reroute the changed cells
if {![llength $changed]} {
  puts "Nothing to repair: $result is $stage unchanged"
  write_db $out/$result.odb
  exit 0
}
legalize $changed
reroute $changed {} $result
