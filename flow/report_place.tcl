# Placed timing and utilization of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set mode $::env(IME_MODE)
set corner $::env(IME_CORNER)
set reports $out/reports
file mkdir $reports

read_db $out/6_dpl.odb
read_libraries $corner
read_sdc [file dirname [info script]]/ime.sdc

# Estimate wires from the placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/place_${mode}_${corner}.txt w]
proc say {text} {
  global summary
  puts $text
  puts $summary $text
}

# Summarize slack
set side [expr {$corner eq "FF" ? "min" : "max"}]
say "ime placed, mode $mode, corner $corner, [expr {$side eq "max" ? "setup" : "hold"}]"
say [format "  worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
report_checks -path_delay $side -group_path_count 1 -format end > $reports/place_${mode}_${corner}_groups.rpt
report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_${mode}_${corner}_paths.rpt

# List the worst paths with their logic depth
say [format "  %-8s %-6s %-40s %-40s" slack depth startpoint endpoint]
set seen {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 400 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {[string match */SI $end]} continue
  regsub -all {\[[0-9]+\]} "$start $end" {[*]} key
  if {[dict exists $seen $key]} continue
  dict set seen $key 1
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set slash [string last / $pin]
    if {$slash > 0 && [lsearch -exact $cells [string range $pin 0 $slash]] < 0} {
      lappend cells [string range $pin 0 $slash]
    }
  }
  set depth [expr {max(0, [llength $cells] - 2)}]
  say [format "  %-8.1f %-6d %-40s %-40s" [get_property $path_end slack] $depth $start $end]
  if {[dict size $seen] >= 15} break
}

# Report utilization by region
if {$corner eq "SS" && $mode eq "func"} {
  foreach key {s1_x0 s1_x1 s2_x0 s2_x1 arm_x0 notch_x notch_y core_y0 core_y1 core_x1} {
    set $key [[odb::dbStringProperty_find $block ime_$key] getValue]
  }
  set margin $core_y0
  set regions [list \
    S1 [list $s1_x0 $core_y0 $s1_x1 $core_y1] \
    S2 [list $s2_x0 $core_y0 $s2_x1 $core_y1] \
    "south arm" [list $arm_x0 $core_y0 $core_x1 [expr {$notch_y - $margin}]] \
    "notch strip" [list $arm_x0 [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $core_y1]]
  set cell_area 0.0
  set macro_area 0.0
  dict for {name box} $regions {
    dict set used $name 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict for {name region} $regions {
      lassign $region xl yl xh yh
      if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
        dict set used $name [expr {[dict get $used $name] + $area}]
      }
    }
  }
  set vector [[$block getCoreAreaPolygon] getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    lappend points [$vector get $i]
  }
  set core_area 0.0
  for {set i 0} {$i < [llength $points]} {incr i} {
    set p [lindex $points $i]
    set q [lindex $points [expr {($i + 1) % [llength $points]}]]
    set core_area [expr {$core_area + ([$p x] * double([$q y]) - [$q x] * double([$p y])) / 2.0}]
  }
  set core_area [expr {abs($core_area) / ($dbu * $dbu)}]
  say [format "  utilization over the L: %.1f%% (cells, taps and scan %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
  dict for {name region} $regions {
    lassign $region xl yl xh yh
    set area [expr {($xh - $xl) * ($yh - $yl)}]
    say [format "  %-12s %6.0f um2 of cells in %6.0f um2, %.1f%%" $name \
      [dict get $used $name] $area [expr {100.0 * [dict get $used $name] / $area}]]
  }
}
close $summary
