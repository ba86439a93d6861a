# Floorplan of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)

read_physical
read_libraries SS
read_verilog $out/1_synth.v
link_design ime

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length in um to a grid, down or up
proc snap {value grid {direction down}} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-9)}]
  } else {
    set steps [expr {floor($steps + 1e-9)}]
  }
  return [expr {round($steps) * $grid}]
}

# Sum the netlist's area
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Netlist: %d instances, cells %.1f um2, macros %.1f um2 (%d)" \
  [llength [$block getInsts]] $cell_area $macro_area [llength $srams]]

# Draw the outline fixed at RTL freeze
# The die was sized once, from the frozen netlist at 50% over the L, and the
# die area joined the locked targets, so a later netlist keeps the outline
# and moves only the utilization.
set margin 1.08
set row_height 0.27
set die_height 208.440
set die_width 333.504
set notch_width [snap [expr {0.4 * $die_width}] 0.432]
set notch_height [snap [expr {0.45 * $die_height}] $row_height]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
  - $notch_width * $notch_height}]
puts [format "Die %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f)" \
  $die_width $die_height $notch_width $notch_height $notch_x $notch_y]
puts [format "Core over the L %.1f um2, utilization %.2f%%" \
  $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Outline the die and the core as polygons
set x0 $margin
set y0 $margin
set x1 [expr {$die_width - $margin}]
set y1 [expr {$die_height - $margin}]
set notch_core_x [expr {$notch_x - $margin}]
set notch_core_y [expr {$notch_y - $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
    $notch_x $die_height 0 $die_height] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $notch_core_y $notch_core_x $notch_core_y \
    $notch_core_x $y1 $x0 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# Find the SRAM columns by instance name
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
array set column_of {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {^u_(win|cur)_bank([0-9]+)\.} $name -> kind bank]} {
    error "SRAM $name is not a window or current bank"
  }
  if {$kind eq "win" && $bank < 4} {
    set column_of($name) [list WA $bank MY]
  } elseif {$kind eq "win"} {
    set column_of($name) [list WB [expr {$bank - 4}] R0]
  } else {
    set column_of($name) [list C $bank R0]
  }
}
if {[array size column_of] != 12} {
  error "expected 12 SRAMs, found [array size column_of]"
}

# Lay out the west arm strips
# From west to east: WA, S1, WB, S2, C and a strip for the result pins on the
# notch's west face. S2 and that strip keep their widths and S1 takes the rest.
set s2_width 28.0
set notch_strip 5.0
set column_x(WA) $x0
set column_x(C) [snap [expr {$notch_core_x - $notch_strip - $sram_width}] 0.054]
set column_x(WB) [snap [expr {$column_x(C) - $s2_width - $sram_width}] 0.054]
set s1_width [expr {$column_x(WB) - $column_x(WA) - $sram_width}]
puts [format "Strips: WA %.3f S1 %.3f-%.3f (%.2f um) WB %.3f S2 %.3f-%.3f C %.3f-%.3f" \
  $column_x(WA) [expr {$column_x(WA) + $sram_width}] $column_x(WB) $s1_width \
  $column_x(WB) [expr {$column_x(WB) + $sram_width}] $column_x(C) \
  $column_x(C) [expr {$column_x(C) + $sram_width}]]
if {$s1_width < 55.0} {
  error [format "S1 is %.2f um wide, the west arm is too narrow" $s1_width]
}

# Stack four banks in each column
# Bottom and top banks sit against the core edges. The macro origin stays on
# a 2.16 um grid, which is both a row boundary and an M4 track for the pins.
set sram_grid 2.16
set bank_y(0) [snap $y0 $sram_grid up]
set bank_y(3) [snap [expr {$y1 - $sram_height}] $sram_grid]
set pitch [expr {($bank_y(3) - $bank_y(0)) / 3.0}]
set bank_y(1) [expr {round(($bank_y(0) + $pitch) / $sram_grid) * $sram_grid}]
set bank_y(2) [expr {round(($bank_y(0) + 2 * $pitch) / $sram_grid) * $sram_grid}]
set gap [expr {$bank_y(1) - $bank_y(0) - $sram_height}]
set widest_gap $gap
foreach row {1 2} {
  set gap [expr {min($gap, $bank_y([expr {$row + 1}]) - $bank_y($row) - $sram_height)}]
  set widest_gap [expr {max($widest_gap, $bank_y([expr {$row + 1}]) - $bank_y($row) - $sram_height)}]
}
if {$gap < 2.0} {
  error [format "core height %.2f um leaves %.2f um between stacked SRAMs" \
    [expr {$y1 - $y0}] $gap]
}
foreach name [lsort [array names column_of]] {
  lassign $column_of($name) column row orientation
  place_macro -macro_name $name -location [list $column_x($column) $bank_y($row)] \
    -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "  %-18s column %-2s row %d %s at (%.3f, %.3f)" \
    $name $column $row $orientation $column_x($column) $bank_y($row)]
}

# Cut rows around the SRAMs and insert taps
# The vertical halo spans half the gap, so no row is left between stacked SRAMs.
set halo 1.08
set halo_y [expr {max($halo, [snap [expr {$widest_gap / 2.0}] $row_height up])}]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo_y

# Block placement between stacked SRAMs
proc um_blockage {block dbu xl yl xh yh {soft 0}} {
  set blockage [odb::dbBlockage_create $block [expr {round($xl * $dbu)}] \
    [expr {round($yl * $dbu)}] [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}
foreach column {WA WB C} {
  foreach row {0 1 2} {
    um_blockage $block $dbu [expr {$column_x($column) - $halo}] \
      [expr {$bank_y($row) + $sram_height}] \
      [expr {$column_x($column) + $sram_width + $halo}] [expr {$bank_y([expr {$row + 1}])}]
  }
}

# Keep channels free at the SRAM pin edges
# The soft blockages keep global placement out, so that the hold buffers of
# the SRAM inputs find room there later.
set channel 5.0
set pin_edge(WA) [expr {$column_x(WA) + $sram_width}]
set pin_edge(WB) $column_x(WB)
set pin_edge(C) $column_x(C)
um_blockage $block $dbu $pin_edge(WA) $y0 [expr {$pin_edge(WA) + $channel}] $y1 1
um_blockage $block $dbu [expr {$pin_edge(WB) - $channel}] $y0 $pin_edge(WB) $y1 1
um_blockage $block $dbu [expr {$pin_edge(C) - $channel}] $y0 $pin_edge(C) $y1 1

# Block the notch for placement and routing
um_blockage $block $dbu $notch_core_x $notch_core_y $die_width $die_height
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Place pins
# Horizontal edges take M5 pins and vertical edges M6 pins. On the west edge
# the M6 pins keep off the tracks of the M6 straps, because the pixel and
# predictor wires stay on M6 across column WA.
set m6_pitch 0.064
set m6_offset 0.016
set m5_pitch 0.048
set m5_offset 0.012
set pin_length 0.2
set pin_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend pin_names [$bterm getName]
  }
}
proc bus_order {names} {
  set keyed {}
  foreach name $names {
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    lappend keyed [list $base $bit $name]
  }
  return [lmap item [lsort -index 0 [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

proc strap_free {y} {
  global m6_strap y0
  set pitch [dict get $m6_strap pitch]
  set band [expr {2 * [dict get $m6_strap width] + [dict get $m6_strap spacing] + 0.2}]
  set phase [expr {fmod($y - $y0 - [dict get $m6_strap offset] + 0.1, $pitch)}]
  return [expr {$phase > $band}]
}

# Spread pins evenly over an edge
# Edges: west (x = 0), south (y = 0), notch_south, notch_west.
proc place_edge {names edge from to} {
  global m5_pitch m5_offset m6_pitch m6_offset pin_length die_width die_height \
    notch_x notch_y
  set count [llength $names]
  if {$count == 0} return
  if {$edge in {west notch_west}} {
    set pitch $m6_pitch
    set offset $m6_offset
    set layer M6
  } else {
    set pitch $m5_pitch
    set offset $m5_offset
    set layer M5
  }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  set last -1e9
  foreach name $names {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    while {$track < $last + 2 * $pitch - 1e-6 || ($edge eq "west" && ![strap_free $track])} {
      set track [expr {$track + $pitch}]
    }
    set last $track
    switch $edge {
      west { set location [list [expr {$pin_length / 2}] $track] }
      notch_west { set location [list [expr {$notch_x - $pin_length / 2}] $track] }
      south { set location [list $track [expr {$pin_length / 2}]] }
      notch_south { set location [list $track [expr {$notch_y - $pin_length / 2}]] }
    }
    if {$layer eq "M6"} {
      set size [list $pin_length 0.032]
    } else {
      set size [list 0.024 $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# Place the stream and predictor pins on the west edge
set west_pins [concat \
  [bus_order [lsearch -all -inline $pin_names pred_*]] \
  [bus_order [lsearch -all -inline $pin_names pix_*]]]
place_edge $west_pins west [expr {$y0 + 2.0}] [expr {$y1 - 2.0}]

# Place the result pins on both notch faces
set result_pins [bus_order [lsearch -all -inline $pin_names res_*]]
set result_west [lsearch -all -inline -regexp $result_pins {^res_data\[([0-9]|[12][0-9]|3[01])\]$}]
set result_south [lsearch -all -inline -not -regexp $result_pins {^res_data\[([0-9]|[12][0-9]|3[01])\]$}]
place_edge $result_west notch_west [expr {$notch_y + 5.0}] [expr {$die_height - 5.0}]
place_edge $result_south notch_south [expr {$notch_x + 5.0}] [expr {$die_width - 5.0}]

# Place the south pins
# The core clock, resets and scan controls enter below S1, the scan ports of
# the 15 core chains below S1, S2 and the west of the south arm, and the AHB
# pins with hclk and the fabric chain below the east of the south arm.
set s1_center [expr {$pin_edge(WA) + $s1_width / 2}]
place_edge {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
  scan_in[3] scan_out[3] scan_en rst_n clk scan_mode scan_in[4] scan_out[4]
  scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]} south \
  [expr {$s1_center - 12.0}] [expr {$s1_center + 12.0}]
set s2_x [expr {$column_x(WB) + $sram_width}]
place_edge {scan_in[8] scan_out[8] scan_in[9] scan_out[9]} south \
  [expr {$s2_x + $halo + 2.0}] [expr {$column_x(C) - $channel}]
set arm_x [expr {$column_x(C) + $sram_width + $halo}]
set arm_split [expr {$arm_x + 0.35 * ($x1 - $arm_x)}]
place_edge {scan_in[10] scan_out[10] scan_in[11] scan_out[11] scan_in[12] scan_out[12]
  scan_in[13] scan_out[13] scan_in[14] scan_out[14]} south [expr {$arm_x + 2.0}] $arm_split
set ahb_pins [bus_order [lsearch -all -inline $pin_names ahb_*]]
set ahb_pins [lsearch -all -inline -not $ahb_pins ahb_hresetn]
set half [expr {[llength $ahb_pins] / 2}]
set fabric_pins [concat [lrange $ahb_pins 0 [expr {$half - 1}]] \
  {ahb_hresetn hclk scan_in[15] scan_out[15]} [lrange $ahb_pins $half end]]
place_edge $fabric_pins south [expr {$arm_split + 2.0}] [expr {$x1 - 2.0}]

# Check that every pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] is not placed"
  }
}

# Set routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record the strips for later stages
foreach {key value} [list s1_x0 $pin_edge(WA) s1_x1 $column_x(WB) \
  s2_x0 [expr {$column_x(WB) + $sram_width}] s2_x1 $column_x(C) \
  synth_area [expr {$cell_area + $macro_area}] \
  arm_x0 [expr {$column_x(C) + $sram_width}] notch_x $notch_x notch_y $notch_y \
  core_y0 $y0 core_y1 $y1 core_x1 $x1] {
  odb::dbStringProperty_create $block ime_$key $value
}

report_design_area
write_db $out/2_floorplan.odb
