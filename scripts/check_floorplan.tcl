# Floorplan and scan check of an ime database

set flow_dir [file dirname [info script]]/../flow
source $flow_dir/platform.tcl
set database $::env(IME_CHECK_DB)

# Select the stage
# A placed database is held to the floorplan. The final one must also have
# its chains stitched and its wires within the layers.
set stage placed
if {[info exists ::env(IME_CHECK_STAGE)]} {
  set stage $::env(IME_CHECK_STAGE)
}
if {$stage ni {placed final}} {
  puts "FLOORPLAN CHECK FAIL: unknown stage $stage"
  exit 1
}
set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

puts "Reading $database ($stage)"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc polygon_points {polygon} {
  set vector [$polygon getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [um [$point x]] [um [$point y]]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

# Outline
puts "Outline"
set points [polygon_points [$block getDieAreaPolygon]]
set xs [lsort -real -unique [lmap p $points {lindex $p 0}]]
set ys [lsort -real -unique [lmap p $points {lindex $p 1}]]
check [expr {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3}] \
  "die is an L with 6 vertices"
lassign $xs x_min notch_x x_max
lassign $ys y_min notch_y y_max
set width [expr {$x_max - $x_min}]
set height [expr {$y_max - $y_min}]
set notch_width [expr {$x_max - $notch_x}]
set notch_height [expr {$y_max - $notch_y}]
check [expr {[lsearch $points [list $x_max $y_max]] < 0 && [lsearch $points [list $notch_x $notch_y]] >= 0}] \
  "notch is the north-east corner"
check [expr {abs($width / $height - 1.6) < 0.016}] \
  [format "bounding box %.3f x %.3f um, ratio %.3f (1.6)" $width $height [expr {$width / $height}]]
check [expr {abs($notch_width / $width - 0.40) < 0.005 && abs($notch_height / $height - 0.45) < 0.005}] \
  [format "notch %.3f x %.3f um, %.1f%% of the width and %.1f%% of the height (40, 45)" \
    $notch_width $notch_height [expr {100 * $notch_width / $width}] [expr {100 * $notch_height / $height}]]

# Utilization over the L
# The outline is sized from the area of the synthesized netlist, which the
# floorplan records. Scan, taps and repair come on top of it.
puts "Utilization"
set core_points [polygon_points [$block getCoreAreaPolygon]]
set core_area 0.0
foreach p $core_points q [concat [lrange $core_points 1 end] [lrange $core_points 0 0]] {
  set core_area [expr {$core_area + ([lindex $p 0] * [lindex $q 1] - [lindex $q 0] * [lindex $p 1]) / 2.0}]
}
set core_area [expr {abs($core_area)}]
set db [ord::get_db]
set cells_area 0.0
set macro_area 0.0
set srams {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set cells_area [expr {$cells_area + $area}]
    lappend taps $inst
    continue
  }

  # Leave out fill and decap, which have no signal pin
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal} {
    set cells_area [expr {$cells_area + $area}]
    lappend cells $inst
  }
}
set recorded [odb::dbStringProperty_find $block ime_synth_area]
check [expr {$recorded ne "NULL"}] "floorplan records the synthesized area"
if {$recorded ne "NULL"} {
  set synth_utilization [expr {100.0 * [$recorded getValue] / $core_area}]
  check [expr {abs($synth_utilization - 50.0) < 1.0}] \
    [format "synthesized cells and SRAMs over the L: %.2f%% (50)" $synth_utilization]
}
set placed_utilization [expr {100.0 * ($cells_area + $macro_area) / $core_area}]
check [expr {$placed_utilization < 60.0}] \
  [format "placed cells, taps and SRAMs over the L: %.2f%%" $placed_utilization]

# SRAM columns
puts "SRAM columns"
check [expr {[llength $srams] == 12}] "12 SRAMs ([llength $srams])"
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  if {![regexp {^u_(win|cur)_bank([0-9]+)\.} $name -> kind bank]} {
    check 0 "$name is a window or current bank"
    continue
  }
  if {$kind eq "win" && $bank < 4} {
    set column WA
    set row $bank
    set orientation MY
  } elseif {$kind eq "win"} {
    set column WB
    set row [expr {$bank - 4}]
    set orientation R0
  } else {
    set column C
    set row $bank
    set orientation R0
  }
  check [expr {[$inst getOrient] eq $orientation}] "$name is $orientation ([$inst getOrient])"
  lappend column_x($column) $x
  set bank_y($column,$row) $y
  set bank_box($name) [list $x $y [um [$box xMax]] [um [$box yMax]]]
}
foreach column {WA WB C} {
  check [expr {[llength [lsort -unique $column_x($column)]] == 1}] "column $column is one stack"
  set column_x($column) [lindex $column_x($column) 0]
  foreach row {1 2 3} {
    set below [expr {$row - 1}]
    check [expr {$bank_y($column,$row) > $bank_y($column,$below)}] \
      "column $column bank row $row lies north of row $below"
  }
}
foreach row {0 1 2 3} {
  check [expr {$bank_y(WA,$row) == $bank_y(WB,$row)}] "window bank row $row is level in WA and WB"
}
set s1 [expr {$column_x(WB) - $column_x(WA) - $sram_width}]
set s2 [expr {$column_x(C) - $column_x(WB) - $sram_width}]
set core_x0 [lindex [lsort -real [lmap p $core_points {lindex $p 0}]] 0]
check [expr {abs($column_x(WA) - $core_x0) < 0.01}] "column WA sits against the west core edge"
check [expr {$s1 >= 55.0 && $s1 <= 70.0}] [format "S1 is %.2f um wide (about 62)" $s1]
check [expr {$s2 >= 25.0 && $s2 <= 31.0}] [format "S2 is %.2f um wide (about 28)" $s2]
check [expr {$column_x(C) + $sram_width < $notch_x}] "column C lies west of the notch"

# Keep-outs and channels
# No cell may sit within the halo of an SRAM. The channel at each pin edge
# must keep room for five hold buffers on every SRAM input at 70% density.
puts "Keep-outs"
set halo 1.0
set channel 5.0
set pin_edges [list WA [expr {$column_x(WA) + $sram_width}] 1 \
  WB $column_x(WB) -1 C $column_x(C) -1]
set too_close 0
set channel_area {WA 0.0 WB 0.0 C 0.0}
foreach inst $cells {
  set box [$inst getBBox]
  set xl [um [$box xMin]]
  set yl [um [$box yMin]]
  set xh [um [$box xMax]]
  set yh [um [$box yMax]]
  foreach {name sram} [array get bank_box] {
    lassign $sram sxl syl sxh syh
    if {$xl < $sxh + $halo && $xh > $sxl - $halo && $yl < $syh + $halo && $yh > $syl - $halo} {
      incr too_close
    }
  }
  foreach {column edge direction} $pin_edges {
    set near [expr {$direction > 0 ? $edge : $edge - $channel}]
    set far [expr {$near + $channel}]
    set overlap [expr {min($xh, $far) - max($xl, $near)}]
    if {$overlap > 0} {
      dict set channel_area $column [expr {[dict get $channel_area $column] + $overlap * ($yh - $yl)}]
    }
  }
}
check [expr {$too_close == 0}] "no cell within $halo um of an SRAM ($too_close)"
set column_span [expr {$bank_y(WA,3) + $sram_height - $bank_y(WA,0)}]
set inputs 0
foreach mterm [[[lindex $srams 0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr inputs
  }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set needed [expr {4 * $inputs * 5 * [um [$buffer getWidth]] * [um [$buffer getHeight]] / 0.7}]
# The room is kept for the hold buffers, which take it after the tree.
if {$stage eq "placed"} {
  foreach {column edge direction} $pin_edges {
    set free [expr {$channel * $column_span - [dict get $channel_area $column]}]
    check [expr {$free >= $needed}] [format "channel at the pins of %s has %.0f um2 free, %.0f needed" \
      $column $free $needed]
  }
}

# Taps
# Every cell lies within 30 um of a tap in its own row or the next one.
puts "Taps"
set tap_rows {}
foreach tap $taps {
  dict lappend tap_rows [[$tap getBBox] yMin] [um [[$tap getBBox] xMin]]
}
dict for {row xs} $tap_rows {
  dict set tap_rows $row [lsort -real $xs]
}
set row_height [[[lindex $cells 0] getMaster] getHeight]
set far_cells 0
foreach inst $cells {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set nearest 1e9
  foreach row [list [$box yMin] [expr {[$box yMin] - $row_height}] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $tap_rows $row]} continue
    set xs [dict get $tap_rows $row]
    set index [lsearch -real -sorted -bisect $xs $x]
    foreach i [list $index [expr {$index + 1}]] {
      if {$i >= 0 && $i < [llength $xs]} {
        set nearest [expr {min($nearest, abs([lindex $xs $i] - $x))}]
      }
    }
  }
  if {$nearest > 30.0} {
    incr far_cells
  }
}
check [expr {$far_cells == 0}] "every cell within 30 um of a tap ($far_cells beyond)"

# Pins
puts "Pins"
set tolerance 0.5
proc pin_side {box} {
  global x_min y_min notch_x notch_y tolerance
  lassign $box xl yl xh yh
  if {abs($xl - $x_min) < $tolerance} { return west }
  if {abs($yl - $y_min) < $tolerance} { return south }
  if {abs($xh - $notch_x) < $tolerance && $yl >= $notch_y - $tolerance} { return notch_west }
  if {abs($yh - $notch_y) < $tolerance && $xl >= $notch_x - $tolerance} { return notch_south }
  return other
}
set wrong {}
set result_faces {}
set south_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set shape [lindex [$bpin getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
  set side [pin_side $box]
  if {[string match pix_* $name] || [string match pred_* $name]} {
    set wanted {west}
  } elseif {[string match res_* $name]} {
    set wanted {notch_west notch_south}
    dict incr result_faces $side
  } elseif {[string match ahb_* $name] || [string match scan_* $name] || $name in {clk hclk rst_n}} {
    set wanted {south}
    dict set south_x $name [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  } else {
    set wanted {}
  }
  set wanted_layer [expr {$side in {west notch_west} ? "M6" : "M5"}]
  if {$side ni $wanted || $layer ne $wanted_layer} {
    lappend wrong "$name on $side $layer"
  }
}
check [expr {[llength $wrong] == 0}] "pins on their sides and layers [lrange $wrong 0 5]"
check [expr {[dict exists $result_faces notch_west] && [dict exists $result_faces notch_south]}] \
  "results on both notch faces ($result_faces)"
set clk_x [dict get $south_x clk]
check [expr {$clk_x > $column_x(WA) + $sram_width && $clk_x < $column_x(WB)}] \
  [format "clk enters below S1 (x %.2f)" $clk_x]
set ahb_x [lsort -real [dict values [dict filter $south_x key ahb_*]]]
set hclk_x [dict get $south_x hclk]
check [expr {$hclk_x > [lindex $ahb_x 0] && $hclk_x < [lindex $ahb_x end]}] \
  [format "hclk enters among the AHB pins (x %.2f)" $hclk_x]

# Routing layers and grid
puts "Layers"
lassign [split $signal_layers -] low_layer high_layer
check [expr {$high_layer eq "M7"}] "signal routing tops out at M7 ($signal_layers)"
set supply_layers {}
set m6_height 0.0
set m7_straps 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict incr supply_layers [[$shape getTechLayer] getName]
    }
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M7"} {
        incr m7_straps
      }
      if {$layer eq "M6" && [um [$wire xMin]] <= $column_x(WB) && [um [$wire xMax]] >= $column_x(WB) + $sram_width} {
        set m6_height [expr {$m6_height + [um [expr {[$wire yMax] - [$wire yMin]}]] + 0.08}]
      }
    }
  }
}
check [expr {[dict keys $supply_layers] eq "M9"}] "supply pins on M9 ([dict keys $supply_layers])"
check [expr {$m7_straps == 0}] "M7 carries no straps ($m7_straps)"
set m6_share [expr {100.0 * $m6_height / $column_span}]
check [expr {$m6_share <= 12.0}] [format "M6 straps take %.1f%% of the tracks over column WB (about 10)" $m6_share]

# Find the highest layer of each routed net
# Signal and clock wires must stay on M7 or below, and only the supply nets
# may use M8 and M9. A via counts on its top layer.
if {$stage eq "final"} {
  set tech [$db getTech]
  set top_signal [[$tech findLayer M7] getRoutingLevel]
  set supply_top [[$tech findLayer M9] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set routed 0
  set high_signal {}
  set high_supply {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set highest 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
          set layer [[$decoder getVia] getTopLayer]
        } else {
          set layer [$decoder getLayer]
        }
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
    if {!$supply && $highest > $top_signal} {
      lappend high_signal [$net getName]
    } elseif {$supply && $highest > $supply_top} {
      lappend high_supply [$net getName]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
          lappend high_signal [$bterm getName]
        }
      }
    }
  }
  check [expr {$routed > 0}] "the database is routed ($routed nets with wires)"
  check [expr {[llength $high_signal] == 0}] \
    "no signal or clock wire or pin above M7 ([llength $high_signal]: [lrange $high_signal 0 3])"
  check [expr {[llength $high_supply] == 0}] "supply wires end on M9 ([lrange $high_supply 0 3])"
}

# Scan flops
# SE may reach scan_en through the buffers of repair.
puts "Scan"
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set plain_flops {}
set async_flops 0
set open_enable 0
set enable_source {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      incr open_enable
      continue
    }
    if {![dict exists $enable_source [$net getName]]} {
      dict set enable_source [$net getName] [source_port $net]
    }
    if {[dict get $enable_source [$net getName]] ne "scan_en"} {
      incr open_enable
    }
  } elseif {[string match DFFASRHQN* $master_name]} {
    incr async_flops
  } elseif {![string match ICG* $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {[llength $plain_flops] == 0}] \
  "every flop without an asynchronous clear has its scan twin ([llength $plain_flops] not: [lrange $plain_flops 0 3])"
puts "        $async_flops synchronizer flops with an asynchronous clear have no scan twin"
check [expr {$open_enable == 0}] "every scan flop shifts on scan_en ($open_enable off it)"

# Trace the chains
# A chain runs from scan_in[i] to scan_out[i], from QN to SI at every hop,
# through any buffers, inverters and hold cells that repair added.
if {$stage eq "placed"} {
  puts "        scan chains are stitched after placement and are checked on the final database"
} else {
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
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    return ""
  }
  proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $found
  }
  set scan_flops {}
  foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set chain_count 0
  set chain_faults {}
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set wanted_clock [expr {$chain == 15 ? "hclk" : "clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_faults "chain $chain has no scan_in"
      continue
    }
    set loads [chain_loads [$bterm getNet]]
    set length 0
    set end ""
    set last ""
    set clocks {}
    while {1} {
      if {[llength $loads] != 1} {
        set end "[llength $loads] loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        set end $item
        break
      }
      if {[dict get $scan_flops [$item getName]]} {
        set end "a loop at [$item getName]"
        break
      }
      dict set scan_flops [$item getName] 1
      incr length
      dict incr clocks [clock_port [[$item findITerm CLK] getNet]]
      set last $item
      set output [$item findITerm QN]
      if {$output eq "NULL"} {
        set output [$item findITerm Q]
      }
      set loads [expr {[$output getNet] eq "NULL" ? {} : [chain_loads [$output getNet]]}]
    }
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} {
      lappend chain_faults "chain $chain ends at $end"
      continue
    }
    if {[dict keys $clocks] ne $wanted_clock} {
      lappend chain_faults "chain $chain runs on [dict keys $clocks]"
      continue
    }
    set last_name [$last getName]
    if {[string match *u_*sync*.* $last_name] && ![string match *.q_reg $last_name]} {
      lappend chain_faults "chain $chain ends on synchronizer flop $last_name"
      continue
    }
    incr chain_count
  }
  set missing [llength [lsearch -all [dict values $scan_flops] 0]]
  puts "        chain lengths: $lengths"
  check [expr {$chain_count == 16}] "16 chains from scan_in to scan_out on one clock each ($chain_count): [lrange $chain_faults 0 3]"
  check [expr {$missing == 0}] "every scan flop is in a chain ($missing not, of [dict size $scan_flops])"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
