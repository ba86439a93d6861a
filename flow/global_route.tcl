# Global routing and repair of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/8_cts.odb
set block [ord::get_db_block]
read_corners
time_built_tree
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_R]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# Derate the routing layers
# M2 and M3 carry the cell pins and the short hops between rows, so they are
# kept freer for the detailed router than the long-haul layers above.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally
global_route -congestion_iterations 50 \
  -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
say_slack "routed"

# Repair setup and hold on the routed estimate, legalize and reroute
# Each repair is incremental, so only the nets that it touches are rerouted.
proc repair_routed {stage electrical report} {
  global_route -start_incremental
  if {$electrical} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5
  detailed_placement -max_displacement {80 40}
  global_route -end_incremental -congestion_report_file $report
  estimate_parasitics -global_routing
  say_slack $stage
}

# Repair electrical rules, setup and hold
repair_routed "repaired" 1 $reports/grt_congestion_repair.rpt

# Repair again what legalization reopened
# Legalization moves the new buffers, and the reroute of their nets changes
# the estimate: in run route-2 the first pass ended at -5.2 ps of setup and
# +5.0 ps of hold, and read -19.2 and -14.5 ps once legalized and rerouted.
# A second pass repairs those paths with fewer buffers, which move less.
repair_routed "repaired 2" 0 $reports/grt_congestion_repair2.rpt

# Repair antennas
# The ASAP7 technology LEF has no antenna rules, so this finds nothing today.
# It stays in place for the macro pins once their LEF carries gate areas.
repair_antennas
check_antennas

# Report congestion over the SRAM columns
# M6 is the only layer that crosses a column from west to east. The
# routing resource and usage of each layer under each column give the
# figures that the floorplan planned.
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set x [$box xMin]
  if {![dict exists $columns $x]} {
    dict set columns $x [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign [dict get $columns $x] x0 y0 x1 y1
    dict set columns $x [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
  }
}
set file [open $reports/grt_columns.txt w]
foreach x [lsort -integer [dict keys $columns]] {
  lassign [dict get $columns $x] x0 y0 x1 y1
  set text [format "SRAM column x %.1f to %.1f um, y %.1f to %.1f um" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  puts $text
  puts $file $text
  set middle [expr {($x0 + $x1) / 2}]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] ne "M6"} continue
      if {[$box xMin] <= $middle && [$box xMax] >= $middle && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr nets
        break
      }
    }
  }
  set layer [[[ord::get_db] getTech] findLayer M6]
  set tracks [expr {($y1 - $y0) / [$layer getPitchY]}]
  set text [format "  nets crossing on M6: %d of %d tracks" $nets $tracks]
  puts $text
  puts $file $text
}
close $file

write_db $out/9_grt.odb
write_guides $out/9_grt.guide
