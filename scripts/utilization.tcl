# Utilization of ime over the L

set database $::env(IME_CHECK_DB)
set target 50.0
set band 2.0

puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the L's corners
set vector [[$block getCoreAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$vector size]} {incr i} {
  set point [$vector get $i]
  lappend points [list [expr {[$point x] / double($dbu)}] [expr {[$point y] / double($dbu)}]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}

# Drop the points between the corners
# The core polygon carries a point at every row edge along its sides.
set corners {}
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points [expr {($i + $count - 1) % $count}]] xp yp
  lassign [lindex $points $i] x y
  lassign [lindex $points [expr {($i + 1) % $count}]] xn yn
  if {($xp == $x && $x == $xn) || ($yp == $y && $y == $yn) || ($xp == $x && $yp == $y)} continue
  lappend corners [list $x $y]
}
set points $corners
set xs [lsort -real -unique [lmap p $points {lindex $p 0}]]
set ys [lsort -real -unique [lmap p $points {lindex $p 1}]]
if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  puts "UTILIZATION FAIL: the core is not an L ([lrange $points 0 7])"
  exit 1
}
lassign $xs x0 notch_x x1
lassign $ys y0 notch_y y1
set core_area 0.0
foreach p $points q [concat [lrange $points 1 end] [lrange $points 0 0]] {
  set core_area [expr {$core_area + ([lindex $p 0] * [lindex $q 1] - [lindex $q 0] * [lindex $p 1]) / 2.0}]
}
set core_area [expr {abs($core_area)}]
puts [format "Core over the L: %.1f um2" $core_area]

# Set the regions from the floorplan's strips
# The west arm is cut at the SRAM columns; the south arm lies east of it.
set edges {}
foreach key {s1_x0 s1_x1 s2_x0 s2_x1 arm_x0 synth_area} {
  set property [odb::dbStringProperty_find $block ime_$key]
  if {$property eq "NULL"} {
    puts "UTILIZATION FAIL: the database records no ime_$key"
    exit 1
  }
  set recorded($key) [$property getValue]
}
set regions [list \
  WA $x0 $recorded(s1_x0) $y0 $y1 \
  S1 $recorded(s1_x0) $recorded(s1_x1) $y0 $y1 \
  WB $recorded(s1_x1) $recorded(s2_x0) $y0 $y1 \
  S2 $recorded(s2_x0) $recorded(s2_x1) $y0 $y1 \
  C $recorded(s2_x1) $recorded(arm_x0) $y0 $y1 \
  margin $recorded(arm_x0) $notch_x $y0 $y1 \
  south $notch_x $x1 $y0 $notch_y]
foreach {name left right bottom top} $regions {
  set region_area($name) [expr {($right - $left) * ($top - $bottom)}]
  set used($name) 0.0
}

# Sum cells, taps and SRAMs by region
# Fill and decap have no signal pin and are left out.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$signal} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set found 0
  foreach {name left right bottom top} $regions {
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set used($name) [expr {$used($name) + $area}]
      set found 1
      break
    }
  }
  if {!$found} {
    incr outside
  }
}

# Report
set floorplan [expr {100.0 * $recorded(synth_area) / $core_area}]
set total [expr {$cell_area + $tap_area + $macro_area}]
puts [format "Cells %.1f um2, taps %.1f um2, SRAMs %.1f um2" $cell_area $tap_area $macro_area]
puts [format "%-8s %10s %10s %8s" region area_um2 used_um2 percent]
foreach {name left right bottom top} $regions {
  puts [format "%-8s %10.1f %10.1f %7.1f%%" $name $region_area($name) $used($name) \
    [expr {100.0 * $used($name) / $region_area($name)}]]
}
puts [format "%-8s %10.1f %10.1f %7.1f%%" L $core_area $total [expr {100.0 * $total / $core_area}]]
if {$unplaced > 0} {
  puts "$unplaced instances are not placed yet and count in no region"
}
if {$outside > 0} {
  puts "UTILIZATION FAIL: $outside instances lie outside the L"
  exit 1
}

# Judge the floorplan's figure
# The outline was sized from the synthesized cells and SRAMs, which the
# floorplan records. This database's own figure is reported only.
puts [format "At the start of placement (synthesized cells and SRAMs): %.2f%%, target %.0f +/- %.0f" \
  $floorplan $target $band]
puts [format "In this database (cells, taps and SRAMs): %.2f%%" [expr {100.0 * $total / $core_area}]]
if {abs($floorplan - $target) > $band} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
