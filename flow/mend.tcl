# Closing round on the routed database of ime

# A closing round mends what the route of the round before it moved. It
# reads that round's extraction at SS, TT and FF, splits the nets over the
# slew target, repairs hold to 5 ps and setup to 3 ps, and reroutes only
# the changed cells' nets (flow/close.sh runs the rounds and judges each).

source [file dirname [info script]]/round.tcl
set stage $::env(IME_IN)
set result $::env(IME_RESULT)

open_routed $stage {SS TT FF}
say_round "extracted"
set before [note_masters]
start_reroute

# Upsize the slowest cells of the paths under a setup target
# repair_timing -setup stopped on the port round's result of run rebuild-2
# (RSZ-0074: the global route of an untouched net, net6665, reached one of
# its 24 pins; with the database's guides dropped it crashed in the global
# router's callback instead). A closing round mends a few paths by a few
# picoseconds, so it upsizes cells itself: on each path under the target,
# the slowest logic cells take the next larger LVT cell of the same
# function, two a path and pass, until the paths meet the target or no cell
# can grow.
proc upsize_paths {target} {
  set upsized 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $target]
    if {![llength $ends]} break
    set chosen {}
    foreach path_end $ends {
      set stages {}
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend stages [list [[sta::sta_to_db_pin $pin] getInst] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      set taken 0
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        if {$taken == 2} break
        set inst [lindex $stage 0]
        if {[dict exists $chosen [$inst getName]]} continue
        set larger [larger_master $inst]
        if {$larger eq ""} continue
        dict set chosen [$inst getName] $larger
        incr taken
      }
    }
    if {![dict size $chosen]} break
    dict for {name master} $chosen {
      [[ord::get_db_block] findInst $name] swapMaster $master
      incr upsized
    }
    puts [format "upsize pass %d: %d paths under %.1f ps, %d cells upsized" $pass [llength $ends] $target \
      [dict size $chosen]]
  }
  return $upsized
}

# The next larger LVT cell of the same function
# Flops, clock cells, ties, delay cells and the cells kept out of repair
# do not grow.
proc larger_master {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    return ""
  }
  if {![regexp {^([A-Z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_L$} $name -> base size suffix]} {
    return ""
  }
  if {[regexp {^(ICG|TIE|HB|DECAP|FILLER|TAPCELL)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set current [string map {p .} $size]
  set best ""
  set best_size ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^${base}x(\[0-9p\]+)${suffix}_ASAP7_75t_L\$" [$other getName] -> other_size]} continue
      if {[string match *p* $other_size]} continue
      if {$other_size <= $current} continue
      if {$best_size eq "" || $other_size < $best_size} {
        set best $other
        set best_size $other_size
      }
    }
  }
  return $best
}

# Split slow nets, repair hold, then upsize for setup
set moved [split_slow_nets 300]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
puts "[upsize_paths 3] cells upsized for setup"
say_round "repaired"

# Legalize and reroute the changed cells
set changed [lsort -unique [concat $moved [changed_cells $before]]]
if {![llength $changed]} {
  puts "Error: the closing round found nothing to repair"
  exit 1
}
legalize $changed
reroute $changed {} $result
