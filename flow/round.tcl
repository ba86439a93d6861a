# Shared steps of the repair rounds

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set reports $out/reports
file mkdir $reports

# Read a routed database with its extraction
# The extraction goes in ahead of the constraints, because the port budgets
# count from the register nearest the mean clock arrival, which the
# constraints choose when they are read. Timing is the flow mode's, with
# scan_en and scan_mode free, so that shift paths are repaired too.
proc open_routed {stage corners} {
  global out flavours sram_lib dont_use_cells
  read_db $out/$stage.odb
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner $flavours] {
      read_liberty -corner $corner [timing_view $lib]
    }
    read_liberty -corner $corner $sram_lib
  }
  foreach corner $corners {
    read_spef -corner $corner $out/$stage.spef
  }
  time_built_tree
  set_dont_use $dont_use_cells
  set_dont_use [get_lib_cells *_ASAP7_75t_R]
}

# Report setup at SS and hold at each corner loaded
proc say_round {label} {
  set text [format "%-10s setup SS %.1f ps (TNS %.1f)" $label \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]]
  foreach corner {SS TT FF} {
    set scene [sta::find_scene $corner]
    if {$scene ne "NULL"} {
      append text [format ", hold %s %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
  }
  puts $text
}

# Note each cell and its master
proc note_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# List the cells added or resized since a note
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Start recording the routing changes
proc start_reroute {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
}

# Start cells of a frozen layout
# A revision of a signed-off layout names its start cells in the file that
# IME_FROZEN_CELLS gives (name, master and place on each line); without it
# the list is empty.
proc frozen_cells {} {
  if {![info exists ::env(IME_FROZEN_CELLS)]} {
    return {}
  }
  set file [open $::env(IME_FROZEN_CELLS)]
  set cells {}
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      lassign $line name master x y
      dict set cells $name [list $master $x $y]
    }
  }
  close $file
  if {![dict size $cells]} {
    puts "Error: no start cells in $::env(IME_FROZEN_CELLS)"
    exit 1
  }
  return $cells
}

# Keep resized start cells in their places
# A start cell that a repair resized stays where it is if its new size fits
# in its row beside the cells that do not move; otherwise it goes back to
# its start master. Returns the other cells, which legalization may move.
proc keep_start_places {cells frozen} {
  set block [ord::get_db_block]
  set movable {}
  set kept {}
  foreach inst $cells {
    if {[dict exists $frozen [$inst getName]]} {
      lappend kept $inst
    } else {
      dict set movable [$inst getName] $inst
    }
  }

  # Index the fixed cells by row, and the taller ones apart
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_row {}
  set tall {}
  foreach other [$block getInsts] {
    if {[dict exists $movable [$other getName]]} continue
    set box [$other getBBox]
    set entry [list $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box getDY] > $row_height} {
      lappend tall $entry
    } else {
      dict lappend by_row [$box yMin] $entry
    }
  }

  foreach inst $kept {
    # Swapping a flipped cell's master keeps its origin, not its corner
    set start [dict get $frozen [$inst getName]]
    $inst setLocation {*}[lrange $start 1 2]
    set box [$inst getBBox]
    set fits 0
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] <= [$box xMin] && [$box xMax] <= [$area xMax] \
        && [$area yMin] <= [$box yMin] && [$box yMax] <= [$area yMax]} {
        set fits 1
        break
      }
    }
    set near $tall
    if {[dict exists $by_row [$box yMin]]} {
      lappend near {*}[dict get $by_row [$box yMin]]
    }
    foreach entry $near {
      lassign $entry other x_min y_min x_max y_max
      if {$other ne $inst && $x_min < [$box xMax] && [$box xMin] < $x_max \
        && $y_min < [$box yMax] && [$box yMin] < $y_max} {
        set fits 0
        break
      }
    }

    set start_master [lindex $start 0]
    if {$fits} {
      puts "start cell [$inst getName] keeps its place as [[$inst getMaster] getName] (was $start_master)"
    } else {
      puts "start cell [$inst getName]: [[$inst getMaster] getName] does not fit in its place, back to $start_master"
      $inst swapMaster [[ord::get_db] findMaster $start_master]
      $inst setLocation {*}[lrange $start 1 2]
    }
  }
  return [dict values $movable]
}

# Legalize only the given cells
# Every other cell is locked, so that no routed cell moves. In a frozen
# layout a resized start cell keeps its place too (keep_start_places), and
# a start cell found elsewhere afterwards stops the round.
proc legalize {cells} {
  set frozen [frozen_cells]
  if {[dict size $frozen]} {
    set cells [keep_start_places $cells $frozen]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "[llength $cells] cells to legalize"
  detailed_placement
  check_placement -verbose
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  set moved 0
  dict for {name start} $frozen {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lrange $start 1 2]} {
      puts "Error: start cell $name moved from [lrange $start 1 2] to [$inst getLocation]"
      incr moved
    }
  }
  if {$moved} {
    exit 1
  }
}

# Reroute the nets of the given cells and the named nets, and write the result
proc reroute {cells net_names result} {
  global out reports
  set block [ord::get_db_block]
  set nets {}
  foreach name $net_names {
    dict set nets $name [$block findNet $name]
  }
  foreach inst $cells {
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
  route_clearing $reports/${result}_violations.rpt
  check_antennas
  write_db $out/$result.odb
}

# Remove the wires of the signal nets of every cell within a margin of a cell
proc clear_around {inst margin} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $margin}]
  set y_min [expr {[$box yMin] - $margin}]
  set x_max [expr {[$box xMax] + $margin}]
  set y_max [expr {[$box yMax] + $margin}]
  set nets {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= $x_max || [$other_box xMax] <= $x_min \
      || [$other_box yMin] >= $y_max || [$other_box yMax] <= $y_min} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

# Detailed route, clearing around a pin that it cannot reach
# On a routed layout detailed route can stop with DRT-1231 at a pin whose
# access the unchanged wires around it block. The wires of the signal nets
# within 2 um of that cell are then removed and detailed route runs again on
# the global route's guides, at most five times; any other stop ends the
# script.
proc route_clearing {violations} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt == 5} {
      puts "Error: detailed route stopped after five retries: $message"
      exit 1
    }
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      puts "Error: detailed route stopped: $message"
      exit 1
    }
    set count [clear_around [report_inst $block $inst_name] $margin]
    puts "retry [expr {$attempt + 1}]: no access to $inst_name/$pin_name, wires of $count nets around it removed"
  }
}

# Repair hold with the delay cells, then setup
# The delay cells HB1 to HB4 are too weak to drive long wires, so slew
# repair goes without them (run route-3: two HB1xp67 slew buffers read 395
# and 344 ps).
proc repair_hold_setup {hold_margin setup_margin} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  if {[info exists ::env(IME_FROZEN_CELLS)]} {
    # A frozen layout keeps its start buffers
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  } else {
    repair_timing -setup -setup_margin $setup_margin
  }
}

# Find a report's instance by its database name
# Reports print a register such as u_fill.win_row[3]_reg without the escapes
# that the database keeps in its name (u_fill.win_row\[3\]_reg).
proc report_inst {block name} {
  foreach candidate [list $name [regsub -all {([][])} $name {\\\1}]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  puts "Error: no instance $name in the database"
  exit 1
}

# Split each net over a slew target on the extraction
# The driver gets a clone for each cluster of at most 32 loads. A clone
# takes the driver's inputs and stands at its cluster's centre, so the depth
# of the paths stays as it was. The cells to legalize are returned.
proc split_slow_nets {slew_target} {
  set block [ord::get_db_block]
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
    set net [[[report_inst $block $inst_name] findITerm $pin_name] getNet]
    dict incr slow_nets [$net getName]
  }
  set_max_transition 320 [current_design]
  puts "[dict size $slow_nets] nets with load pins over $slew_target ps"

  set changed {}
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
    set groups [load_clusters $loads 32]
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
  return $changed
}

# Part a net's loads into clusters of at most a given size
# Each cut halves the loads at the median of the longer side.
proc load_clusters {pins size} {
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
  return [concat [load_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [load_clusters [lrange $sorted $half end] $size]]
}

# The cells of a path, each with its delay from its input's arrival to its
# output's, as {instance delay} pairs
proc path_stages {path_end} {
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
  return $stages
}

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
      set stages [path_stages $path_end]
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

# Open a routed database for a port hold round, FF alone
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which the constraints choose when they are read, so
# the extraction goes in first and FF is timed alone in the functional
# mode, as sign-off times it (flow/repair_ports.tcl gives the measure).
# New cells are LVT; a database with SLVT cells is timed with their views.
proc open_port_round {stage} {
  global out flow_dir dont_use_cells flavours
  read_db $out/$stage.odb
  read_libraries FF
  read_spef $out/$stage.spef
  set ::env(IME_MODE) func
  set ::clock_tree_built 1
  read_sdc $flow_dir/ime.sdc
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use_cells
  set_dont_use [get_lib_cells *_ASAP7_75t_R]
  if {"SL" in $flavours} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
}

# Leave every path from a register or an SRAM out of hold repair
proc hold_from_ports_only {} {
  set sources [all_registers]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sources [get_cells [$inst getName]]
    }
  }
  set_false_path -hold -from $sources
}

# Leave the inputs that match none of the patterns out of hold repair
proc hold_from_inputs {patterns} {
  set others {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set kept 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend others $port
    }
  }
  set_false_path -hold -from $others
}

# Repair hold on the paths left with the delay cells, and return the
# changed cells
proc repair_port_hold {margin} {
  set before [note_masters]
  start_reroute
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $margin
  return [changed_cells $before]
}
