# Clock tree plan of clk

# Each register cluster gets one leaf driver beside it. Every clock gate is
# cloned by cluster (the gate keeps the first cluster, a clone keeps its
# enable and test enable) and the ungated registers get leaf buffers. The
# clusters are parted by strip, then halved along the longer side until they
# fit: an ICGx4 drives at most 16 registers within 24 um and a BUFx12 at
# most 24. Left to the tree builder, each gate got a subtree of its own and
# the ungated registers up to seven delay buffers to match it (route-3:
# sixteen levels from the pin, 578.5 ps at SS).
set leaf_size 24
set leaf_span 24.0
set gate_size 16
set leaf_gate ICGx4_ASAP7_75t_L
set root_buffer BUFx24_ASAP7_75t_L
set leaf_buffer BUFx12_ASAP7_75t_L

# Register clock pins on a net
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    lappend pins $iterm
  }
  return $pins
}

set gate_master [[ord::get_db] findMaster $leaf_gate]
set buffer_master [[ord::get_db] findMaster $leaf_buffer]
set clk_net [[$block findBTerm clk] getNet]

# Clone each clock gate of clk by cluster
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $clk_net} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  set clusters [clusters_of [register_clock_pins $gclk] $gate_size $leaf_span]
  $gate swapMaster $gate_master
  $gate setLocation {*}[pins_centre [lindex $clusters 0]]
  set index 1
  foreach pins [lrange $clusters 1 end] {
    drive_from_centre $gate_master [$gate getName]_leaf$index [$gate getName]_leaf${index}_clk $pins $inputs GCLK
    incr index
    incr clones
  }
}
puts [format "Clock gates of clk: %d, with %d clones" [llength $gates] $clones]

# Give the ungated registers of clk leaf buffers by cluster
set buffers 0
foreach pins [clusters_of [register_clock_pins $clk_net] $leaf_size $leaf_span] {
  drive_from_centre $buffer_master clkbuf_strip_$buffers clknet_strip_$buffers $pins [list A $clk_net] Y
  incr buffers
}
puts "Ungated registers of clk: $buffers leaf buffers"

# Drive the tree from a buffer at the clock pin
# Driven from the port's own cell, the pin's wire read 95 ps of slew
# (route-3). The buffer is fixed in place.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clkbuf_pin_clk]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
$root setLocation $root_x [$pin_box yMax]
$root setPlacementStatus FIRM
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
set leaf_inputs {}
foreach iterm [$clk_net getITerms] {
  lappend leaf_inputs $iterm
  $iterm disconnect
}
[$root findITerm A] connect $clk_net
[$root findITerm Y] connect $root_net

# Part the leaf drivers into four taps by strip
# With one root at the centre of all sinks, east of column WB, S1's branches
# crossed WB and its leaf drivers were clocked 57 ps after those of S2. The
# taps are the west (WA, S1), the middle (WB, S2) and the east (C and the
# south arm), which holds half the leaf drivers and is split at their median
# height. The tree builder builds each tap's tree alone.
set edges [strip_edges]
set taps {west middle south north}
set tap_pins {west {} middle {} south {} north {}}
set east_pins {}
foreach iterm $leaf_inputs {
  lassign [[$iterm getInst] getLocation] x y
  set strip [strip_of $x $edges]
  if {$strip <= 2} {
    dict lappend tap_pins west $iterm
  } elseif {$strip <= 4} {
    dict lappend tap_pins middle $iterm
  } else {
    lappend east_pins [list $y $iterm]
  }
}
set east_pins [lsort -integer -index 0 $east_pins]
set half [expr {[llength $east_pins] / 2}]
dict set tap_pins south [lmap item [lrange $east_pins 0 [expr {$half - 1}]] {lindex $item 1}]
dict set tap_pins north [lmap item [lrange $east_pins $half end] {lindex $item 1}]

# Place each tap at the centre of its leaf drivers
# The taps are fixed on a legal site, since the tree builder otherwise moves
# a root driver (one tap went 22 um north of its centre).
proc fix_on_site {inst} {
  global block
  lassign [$inst getLocation] x y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    break
  }
  $inst setPlacementStatus FIRM
}
set tap_master [[ord::get_db] findMaster $root_buffer]
foreach tap $taps {
  set pins [dict get $tap_pins $tap]
  set inst [drive_from_centre $tap_master clkbuf_tap_$tap clk_tap_$tap $pins {} Y]
  fix_on_site $inst
  puts [format "Tap %-6s drives %4d leaf drivers from (%.1f, %.1f)" $tap [llength $pins] \
    {*}[lmap v [$inst getLocation] {expr {$v / double($dbu)}}]]
}

# Run the trunk from the pin buffer to the taps
# The west tap hangs on the pin buffer. Two repeaters run east at y = 25 um,
# the first in S2 with the middle tap and the second in the south arm with
# both east taps, so that no trunk cell lands in an SRAM column and no trunk
# net is much longer than 200 um.
set middle [[$block findInst clkbuf_tap_middle] getLocation]
set east [[$block findInst clkbuf_tap_south] getLocation]
set trunk_y [expr {round(25.0 * $dbu)}]
set first_x [expr {[lindex $middle 0] - round(7.0 * $dbu)}]
set second_x [expr {max(round(202.0 * $dbu), ([lindex $middle 0] + [lindex $east 0]) / 2)}]
set repeater1 [odb::dbInst_create $block $tap_master clkbuf_trunk_1]
$repeater1 setLocation $first_x $trunk_y
$repeater1 setPlacementStatus PLACED
set repeater2 [odb::dbInst_create $block $tap_master clkbuf_trunk_2]
$repeater2 setLocation $second_x $trunk_y
$repeater2 setPlacementStatus PLACED
set trunk1 [odb::dbNet_create $block clk_trunk_1]
$trunk1 setSigType CLOCK
set trunk2 [odb::dbNet_create $block clk_trunk_2]
$trunk2 setSigType CLOCK
[[$block findInst clkbuf_tap_west] findITerm A] connect $root_net
[$repeater1 findITerm A] connect $root_net
[$repeater1 findITerm Y] connect $trunk1
[[$block findInst clkbuf_tap_middle] findITerm A] connect $trunk1
[$repeater2 findITerm A] connect $trunk1
[$repeater2 findITerm Y] connect $trunk2
[[$block findInst clkbuf_tap_south] findITerm A] connect $trunk2
[[$block findInst clkbuf_tap_north] findITerm A] connect $trunk2

# Feed each SRAM column from the trunk
# The SRAM inputs need about 50 ps of hold, so the SRAMs are clocked about
# 100 ps ahead of the registers (route-4: 280 to 390 ps against a register
# mean of 442). Hung on a leaf driver's input net, 2,069 SRAM inputs missed
# hold by up to 92 ps; hung on the taps' own nets, their long wires slowed
# those trees by up to 40 ps. Each column gets a branch of its own instead:
# a head buffer beside its trunk cell, a driver beside the column's clock
# pins and a buffer at each pin. cts.tcl matches its delay to the registers.
set column_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set column_sources [list 1 [list $root clk_root] 3 [list $root clk_root] 5 [list $repeater1 clk_trunk_1]]
set column_pins {}
dict for {name net_name} $sram_clocks {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  dict lappend column_pins [strip_of $x $edges] [$inst findITerm clk]
}
dict for {column pins} $column_pins {
  lassign [dict get $column_sources $column] source source_net
  lassign [$source getLocation] source_x source_y
  set head [odb::dbInst_create $block $column_buffer clkbuf_sram_head_$column]
  $head setLocation [expr {$source_x + [[$source getMaster] getWidth]}] $source_y
  $head setPlacementStatus PLACED
  [$head findITerm A] connect [$block findNet $source_net]
  set head_net [odb::dbNet_create $block clk_sram_head_$column]
  $head_net setSigType CLOCK
  [$head findITerm Y] connect $head_net
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set driver [odb::dbInst_create $block $tap_master clkbuf_sram_column_$column]
  $driver setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $head_net
  set column_net [odb::dbNet_create $block clk_sram_column_$column]
  $column_net setSigType CLOCK
  [$driver findITerm Y] connect $column_net
  foreach iterm $pins {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $column_buffer clkbuf_sram_$name]
    set offset [expr {[$inst getOrient] eq "MY" ? 0 : -[$column_buffer getWidth]}]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2 + $offset}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $column_net
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
  }
  puts [format "SRAM column %d: %d clock pins from %s" $column [llength $pins] $source_net]
}
