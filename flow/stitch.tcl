# Scan stitching of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/6_dpl.odb
read_libraries SS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port of a register
# A gated register is traced back through its ICG to the port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Collect the scan flops by clock
# The reset synchronizers (DFFASRHQN) have no scan twin and stay out.
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk hclk}} {
    error "scan flop [$inst getName] has no clock from clk or hclk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "Scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops hclk]] on hclk"

# Order a group of flops along a serpentine
# The chain runs north through the west half of its stripe and back south
# through the east half, so that both ends lie near the scan pins on the
# south edge. Bands are 2 um high and alternate in direction. A stripe that
# spans an SRAM column is split at the column instead of at its median, so
# that no band crosses the column.
set band 2.0
proc serpentine {group} {
  global band
  set xs [lsort -real [lmap flop $group {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set widest 10.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set gap [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
    if {$gap > $widest} {
      set widest $gap
      set middle [lindex $xs $i]
    }
  }
  set order {}
  foreach half {west east} {
    set keyed {}
    foreach flop $group {
      lassign $flop inst x y
      if {($half eq "west") != ($x < $middle)} continue
      set row [expr {int(floor($y / $band))}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      if {$half eq "east"} {
        set row [expr {-$row}]
      }
      lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    foreach item $keyed {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Split the core flops into stripes of equal count
# Chains 0 to 14 take the stripes from west to east, as their pins lie on
# the south edge in that order. Chain 15 takes every hclk flop.
set core_chains 15
set sorted [lsort -real -index 1 [dict get $flops clk]]
set total [llength $sorted]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [serpentine [lrange $sorted $first $last]]
}
dict set chains 15 [serpentine [dict get $flops hclk]]

# Find the second stage behind a synchronizer's first stage
# The first stage's output may pass an inverter on its way.
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$load getMaster] getName]] && $pin eq "D"} {
          return $load
        }
        if {[string match INV* [[$load getMaster] getName]] || [string match BUF* [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return NULL
}

# Keep each synchronizer's stages together
# A first stage is followed at once by its own second stage, so that no
# chain ends on it and its output reaches no other register. A second stage
# that the stripes put in another chain of the same clock moves over, which
# makes that chain one flop shorter and this one a flop longer.
set moved 0
set crossed 0
foreach chain [dict keys $chains] {
  foreach inst [dict get $chains $chain] {
    if {![string match *meta_reg [$inst getName]]} continue
    set second [next_stage $inst]
    if {$second eq "NULL"} {
      error "no second stage found behind [$inst getName]"
    }
    set home ""
    dict for {other order} $chains {
      if {[lsearch -exact $order $second] >= 0} {
        set home $other
      }
    }
    if {$home eq ""} {
      error "[$second getName] is in no chain"
    }
    if {$home ne $chain} {
      puts "[$second getName] moves from chain $home to chain $chain, behind [$inst getName]"
      incr crossed
    }
    set order [dict get $chains $home]
    set index [lsearch -exact $order $second]
    dict set chains $home [lreplace $order $index $index]
    set order [dict get $chains $chain]
    dict set chains $chain [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    incr moved
  }
}
puts "Placed $moved synchronizer second stages behind their first, $crossed from another chain"

# Return the output net of a flop, with a new net if QN is open
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# Find the port buffer of a scan output
# The RTL ties scan_out low, and that tie now gives way to the chain end.
proc port_buffer {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$port has no driver"
}

# Stitch the chains
# SDFHx1 has only QN, so every hop inverts: the data shifted out is the
# data shifted in, inverted once for each flop of the chain.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $reports/scan_chains.txt w]
puts $report [format "%-5s %-5s %6s %8s  %-45s %-45s" chain clock length wire_um first last]
dict for {chain order} $chains {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"

  # Buffer the scan input at its pin
  set pin_net [[$block findBTerm $scan_in] getNet]
  set pin_box [lindex [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBoxes] 0]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $buffer setLocation [$pin_box xMin] [$pin_box yMax]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $pin_net
  set net [odb::dbNet_create $block scan_chain_${chain}_in]
  [$buffer findITerm Y] connect $net

  # Thread the flops
  set length 0.0
  set previous [$buffer getLocation]
  foreach inst $order {
    set location [$inst getLocation]
    set length [expr {$length + (abs([lindex $location 0] - [lindex $previous 0]) \
      + abs([lindex $location 1] - [lindex $previous 1])) / double($dbu)}]
    set previous $location
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }

  # Drive the scan output from the chain end
  set driver [port_buffer $scan_out]
  set location [$driver getLocation]
  set length [expr {$length + (abs([lindex $location 0] - [lindex $previous 0]) \
    + abs([lindex $location 1] - [lindex $previous 1])) / double($dbu)}]
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  if {[string match *meta_reg [[lindex $order end] getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  set clock [expr {$chain == 15 ? "hclk" : "clk"}]
  set first [string map {\\ ""} [[lindex $order 0] getName]]
  set last [string map {\\ ""} [[lindex $order end] getName]]
  puts $report [format "%-5d %-5s %6d %8.0f  %-45s %-45s" $chain $clock [llength $order] $length $first $last]
}
close $report
puts [exec cat $reports/scan_chains.txt]

# Read the constraints with scan free
set ::env(IME_MODE) flow
read_sdc [file dirname [info script]]/ime.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# Repair slew and load on the new scan nets
# The pins sit on the south edge and a chain may start far to the north.
estimate_parasitics -placement
repair_design

# Legalize and connect supplies
global_connect
detailed_placement -max_displacement {80 40}
optimize_mirroring
check_placement -verbose

write_db $out/7_stitch.odb
