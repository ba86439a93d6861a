# Framing revision: copy the changed registers' cones into the stepping

# Reads the stepping's final database and the cones that eco/framing/cones.py
# took from the patched RTL's netlist, and writes the edited database with
# its changed nets routed. Timing repair follows in the closing rounds.
#
#   IME_OUT            the revision's folder
#   IME_FRAMING_START  the stepping's final database
#   IME_FRAMING_CONES  the cones file
#   IME_RESULT         the database written, without its folder and extension
#
# Steps: remove fill and decap (eco/framing/finish.tcl puts back what still
# fits); create the new flops as scan flops and the cones' cells; join each cone
# input to the database's net of the same register or port; give the read
# data register its new cone and remove the old cone's cells that nothing
# reads any more; place the new cells where their nets pull them and
# legalize them alone; clock each new flop from the existing leaf of its own
# clock or clock gate that is nearest; insert each new flop into the nearest
# scan chain of its clock; reroute the nets that changed.

source [file dirname [info script]]/../../flow/round.tcl
set db [ord::get_db]
set result $::env(IME_RESULT)

read_db $::env(IME_FRAMING_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open $reports/${result}_edit.txt w]
proc note {text} {
  global log
  puts $text
  puts $log $text
}

# Names as the database holds them
# A flattened register's brackets are escaped there.
proc db_name {name} {
  regsub -all {([][])} $name {\\\1} escaped
  return $escaped
}
proc find_inst {name} {
  return [[ord::get_db_block] findInst [db_name $name]]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Read the cones
set registers {}
set data {}
set cells {}
set inputs {}
set reads {}
set file [open $::env(IME_FRAMING_CONES)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set kind [lindex $line 0]
  switch $kind {
    register {
      dict set registers [lindex $line 1] [lrange $line 2 end]
    }
    data {
      dict set data [lindex $line 1] [lindex $line 2]
    }
    cell {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    }
    input {
      dict set inputs [lindex $line 1] [lrange $line 2 end]
    }
    reads {
      dict set reads [lindex $line 1] [lrange $line 2 end]
    }
    default {
      puts "Error: unread line of the cones file: $line"
      exit 1
    }
  }
}
close $file
note "Cones: [dict size $registers] registers, [dict size $cells] cells, [dict size $inputs] inputs"

# Location helpers
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver_place {net} {
  foreach bterm [$net getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return ""
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets that carry the same value through non-inverting buffers
# Repair and the port buffers split a register's or a port's net into
# several. The cone may take any of them, and takes the nearest.
proc buffered {inst} {
  return [expr {$inst ne "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}
proc buffer_family {net} {
  set root $net
  for {set up 0} {$up < 20} {incr up} {
    set driver [driver_inst $root]
    if {![buffered $driver]} break
    set root [[$driver findITerm A] getNet]
  }
  set family [list $root]
  for {set i 0} {$i < [llength $family]} {incr i} {
    foreach iterm [[lindex $family $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [buffered $inst] && [[$iterm getMTerm] getName] eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [$out getSigType] eq "SIGNAL" && $out ni $family} {
          lappend family $out
        }
      }
    }
  }
  return $family
}

# Remove fill and decap
# Their places are written so that the last stage can put back each one
# whose sites are still free, under its own name.
set removed_fill 0
set fill_file [open $out/${result}_fill.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER)} $master]} {
    puts $fill_file [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
close $fill_file
note "Removed $removed_fill fill and decap cells"

# Write the other cells' places, against which the last stage finds the
# sites that the change and its repairs took
set cell_file [open $out/${result}_cells.txt w]
foreach inst [$block getInsts] {
  puts $cell_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $cell_file

start_reroute
set fresh_nets {}

# Create the new flops as scan flops
# Each takes the name that synthesis of the patched RTL gives it. SDFH has
# only QN, like the synthesized DFFHQN.
set new_flops {}
dict for {name record} $registers {
  set inst [find_inst $name]
  if {$inst ne "NULL"} continue
  set master_name [lindex $record 0]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
    puts "Error: no scan twin for $name ($master_name)"
    exit 1
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
  set qn [odb::dbNet_create $block framing_[regsub -all {[^A-Za-z0-9]+} $name _]qn]
  dict set fresh_nets [$qn getName] 1
  [$inst findITerm QN] connect $qn
  lappend new_flops $inst
  note "New flop [plain [$inst getName]] ([[$inst getMaster] getName])"
}

# Anchor of each cone
# The centre of the existing registers that the cone reads, else of its
# ports' pins.
set anchors {}
dict for {register read_nets} $reads {
  set places {}
  set ports {}
  foreach net $read_nets {
    lassign [dict get $inputs $net] kind what
    if {$kind eq "flop"} {
      set inst [find_inst $what]
      if {$inst ne "NULL" && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
        lappend places [centre $inst]
      }
    } elseif {$kind eq "port"} {
      lappend ports [driver_place [[$block findBTerm $what] getNet]]
    }
  }
  if {![llength $places]} {
    set places $ports
  }
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set anchor [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
  dict set anchors $register $anchor
  note [format "Cone of %s anchored at %.1f %.1f um" $register \
    [expr {[lindex $anchor 0] / double($dbu)}] [expr {[lindex $anchor 1] / double($dbu)}]]
}
proc anchor_of_input {net} {
  global reads anchors
  dict for {register read_nets} $reads {
    if {$net in $read_nets} {
      return [dict get $anchors $register]
    }
  }
  error "cone input $net is read by no register"
}

# Map the cone inputs to database nets
# A register input takes the register's output net, a port input the
# port's net, each as the member of its buffered family whose driver lies
# nearest the anchor of the first cone that reads it.
set net_map {}
dict for {net record} $inputs {
  lassign $record kind what pin
  switch $kind {
    flop {
      set inst [find_inst $what]
      if {$inst eq "NULL"} {
        puts "Error: register $what of the cones is not in the database"
        exit 1
      }
      set start [[$inst findITerm $pin] getNet]
      if {$start eq "NULL"} {
        puts "Error: $what/$pin has no net"
        exit 1
      }
    }
    port {
      set start [[$block findBTerm $what] getNet]
      if {$start eq "NULL"} {
        puts "Error: port $what has no net"
        exit 1
      }
    }
    default {
      puts "Error: cone input $net of kind $kind is not supported"
      exit 1
    }
  }
  set anchor [anchor_of_input $net]
  set best $start
  set best_distance ""
  foreach candidate [buffer_family $start] {
    set place [driver_place $candidate]
    if {$place eq ""} continue
    set d [distance $place $anchor]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  dict set net_map $net $best
  if {$best ne $start} {
    note "Input $what ($net) joins [plain [$best getName]], behind buffers"
  }
}

# Create the cones' cells
# Cells and nets take the netlist's names behind a framing_ prefix.
proc cone_net {name} {
  global net_map block fresh_nets
  if {![dict exists $net_map $name]} {
    set net [odb::dbNet_create $block framing_[string trim $name _]]
    if {$net eq "NULL"} {
      error "could not create a net for $name"
    }
    dict set net_map $name $net
    dict set fresh_nets [$net getName] 1
  }
  return [dict get $net_map $name]
}
set new_cells $new_flops
dict for {name record} $cells {
  set master [$db findMaster [lindex $record 0]]
  if {$master eq "NULL"} {
    puts "Error: no master [lindex $record 0]"
    exit 1
  }
  set inst [odb::dbInst_create $block $master framing_[string trim $name _]]
  foreach pin_net [lrange $record 1 end] {
    lassign $pin_net pin net
    [$inst findITerm $pin] connect [cone_net $net]
  }
  lappend new_cells $inst
}

# Connect each register's data input
# The read data register leaves its old cone, whose cells that now drive
# nothing are removed one level after another.
set removed_cells {}
set reroute_nets {}
proc remove_dead {net} {
  global removed_cells reroute_nets
  if {[llength [$net getBTerms]]} {
    dict set reroute_nets [$net getName] 1
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      dict set reroute_nets [$net getName] 1
      return
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  dict unset reroute_nets [$net getName]
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead $input
  }
}
dict for {register net} $data {
  set inst [find_inst $register]
  set d [$inst findITerm D]
  set old [$d getNet]
  $d disconnect
  $d connect [cone_net $net]
  if {$old ne "NULL"} {
    note "[plain [$inst getName]] leaves its old data net [$old getName]"
    remove_dead $old
  }
}
note "[llength $new_cells] cells added, [llength $removed_cells] removed"
foreach item $removed_cells {
  note "  removed $item"
}

# Place the new cells where their nets pull them
# Each new cell moves to the mean place of the other pins on its nets: a
# new net counts all of them, an existing net only its driver, so that a
# large net does not drag the cell. Fifty passes settle it. The cells take
# these places once the flops have their clocks.
set places {}
foreach inst $new_cells {
  set name [$inst getName]
  set first ""
  foreach register [dict keys $registers] {
    if {[db_name $register] eq $name} {
      set first [dict get $anchors $register]
    }
  }
  if {$first eq ""} {
    set first [dict get $anchors [lindex [dict keys $anchors] 0]]
  }
  dict set places $name $first
}
proc pin_places {inst} {
  global places fresh_nets
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {![dict exists $fresh_nets [$net getName]]} {
      set place [driver_place $net]
      if {$place ne ""} {
        lappend found $place
      }
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $places [$other_inst getName]]} {
        lappend found [dict get $places [$other_inst getName]]
      } else {
        lappend found [centre $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend found [list [$box xMin] [$box yMin]]
    }
  }
  return $found
}
proc relax {} {
  global new_cells places leaf_pull
  for {set pass 0} {$pass < 50} {incr pass} {
    foreach inst $new_cells {
      set found [pin_places $inst]
      if {[dict exists $leaf_pull [$inst getName]]} {
        set pull [dict get $leaf_pull [$inst getName]]
        lappend found $pull $pull
      }
      if {![llength $found]} continue
      set sum_x 0
      set sum_y 0
      foreach place $found {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
      }
      dict set places [$inst getName] [list [expr {$sum_x / [llength $found]}] [expr {$sum_y / [llength $found]}]]
    }
  }
}
set leaf_pull {}
relax

# Clock each new flop
# The flop joins the leaf net nearest to it among those that clock its
# siblings, the registers that share its clock net in the patched netlist.
# A port-clocked flop must find no clock gate between that leaf and the port.
proc clock_source {net} {
  set gated 0
  for {set level 0} {$level < 40} {incr level} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}
set flop_clocks {}
foreach inst $new_flops {
  set register [plain [$inst getName]]
  lassign [dict get $registers $register] master kind clock
  set siblings [lrange [dict get $registers $register] 3 end]
  set candidates {}
  foreach sibling $siblings {
    # Skip generated names, which the two syntheses give to different cells
    if {[regexp {^_[0-9]+_$} $sibling]} continue
    set other [find_inst $sibling]
    if {$other eq "NULL" || [$other findITerm CLK] eq "NULL"} continue
    set net [[$other findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set candidates [$net getName] $net
    }
  }
  set here [dict get $places [$inst getName]]
  set best ""
  set best_distance ""
  dict for {name net} $candidates {
    set d [distance [driver_place $net] $here]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    puts "Error: no clock leaf found for $register"
    exit 1
  }
  lassign [clock_source $best] port gated
  if {$port ni {clk hclk} || ($kind eq "port" && ($gated || $port ne $clock))} {
    puts "Error: leaf [$best getName] of $register traces to '$port' (gated $gated), not to its clock $clock"
    exit 1
  }
  [$inst findITerm CLK] connect $best
  dict set flop_clocks [$inst getName] $port
  note [format "%s joins leaf %s (%s%s, driver %.1f um away, %d candidate leaves)" $register [$best getName] \
    $port [expr {$gated ? ", gated" : ""}] [expr {$best_distance / double($dbu)}] [dict size $candidates]]
}

# Place the new cells again with each flop drawn to its leaf's driver
# The driver counts as two pins, so that the flop's clock wire stays short
# and the flop joins its leaf's skew.
foreach inst $new_flops {
  dict set leaf_pull [$inst getName] [driver_place [[$inst findITerm CLK] getNet]]
}
relax
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}


# Trace the scan chains
# From each scan input the chain passes flops' SI pins and, on shift
# paths, hold buffers, to its scan output.
proc scan_loads {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [$inst findITerm SE] ne "NULL"} {
        return [list flop $inst]
      }
      if {[buffered $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $nets} {
          lappend nets $out
        }
      }
    }
  }
  return {}
}
set chains {}
set member_of {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while 1 {
    set next [scan_loads $net]
    if {![llength $next]} {
      puts "Error: chain $chain breaks after [llength $order] flops"
      exit 1
    }
    if {[lindex $next 0] eq "port"} break
    set inst [lindex $next 1]
    lappend order $inst
    dict set member_of [$inst getName] $chain
    set net [[$inst findITerm QN] getNet]
    if {[llength $order] > 100000} {
      puts "Error: chain $chain does not end"
      exit 1
    }
  }
  dict set chains $chain $order
}
note "Scan chains traced: [join [lmap c [dict keys $chains] {llength [dict get $chains $c]}] { }]"

# Insert each new flop into the nearest chain of its clock
# It goes ahead of the nearest chain flop of its clock, taking that flop's
# scan input and scan enable. A synchronizer's second stage is never
# parted from its first.
foreach inst $new_flops {
  set port [dict get $flop_clocks [$inst getName]]
  set allowed [expr {$port eq "hclk" ? {15} : {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}}]
  set here [centre $inst]
  set best ""
  set best_distance ""
  foreach chain $allowed {
    set order [dict get $chains $chain]
    for {set i 0} {$i < [llength $order]} {incr i} {
      set member [lindex $order $i]
      if {$i > 0 && [string match *meta_reg [[lindex $order [expr {$i - 1}]] getName]]} continue
      set d [distance [centre $member] $here]
      if {$best_distance eq "" || $d < $best_distance} {
        set best [list $chain $i $member]
        set best_distance $d
      }
    }
  }
  lassign $best chain index member
  set si [$member findITerm SI]
  set shift_net [$si getNet]
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $shift_net
  [$inst findITerm SE] connect [[$member findITerm SE] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] $index $inst]
  note [format "%s enters chain %d ahead of %s (%.1f um away); the chain now holds %d flops" \
    [plain [$inst getName]] $chain [plain [$member getName]] [expr {$best_distance / double($dbu)}] \
    [llength [dict get $chains $chain]]]
}
set length_file [open $out/${result}_chains.txt w]
dict for {chain order} $chains {
  puts $length_file "$chain [llength $order]"
}
close $length_file

# Legalize the new cells alone, then reroute their nets
legalize $new_cells
foreach inst $new_cells {
  set moved [distance [centre $inst] [dict get $places [$inst getName]]]
  note [format "  %-40s %-24s at %7.2f %7.2f um" [plain [$inst getName]] [[$inst getMaster] getName] \
    [expr {[lindex [centre $inst] 0] / double($dbu)}] [expr {[lindex [centre $inst] 1] / double($dbu)}]]
}
close $log
reroute $new_cells [dict keys $reroute_nets] $result
