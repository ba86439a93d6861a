# Hand-off views of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set view $::env(IME_VIEW)
set views $::env(IME_HANDOFF_DIR)
file mkdir $views

read_db $::env(IME_HANDOFF_DB)

# Read the SLVT views too for the stepping's database
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ne "NULL"} {
  lappend flavours SL
}

# Extract the routed wires once, with the via resistances of sign-off
# The cut layers have no resistance in the technology LEF. The values are
# the platform's, in ohms.
if {$view eq "physical"} {
  read_libraries SS
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/ime.spef

  # Write the abstract of the L
  # The abstract covers the bounding box of the die with obstructions, which
  # would take the notch from the neighbouring block. Each of them is
  # replaced by the two rectangles of the L.
  write_abstract_lef -bloat_occupied_layers $views/ime.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  set corners {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set x [[$points get $index] x]
    set y [[$points get $index] y]
    if {$x ni [list [$box xMin] [$box xMax]] && $y ni [list [$box yMin] [$box yMax]]} {
      lappend corners $x $y
    }
  }
  if {[llength $corners] != 2} {
    puts "Error: the die is not an L"
    exit 1
  }
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$corners] \
    {expr {$value / double($dbu)}}] x0 y0 x1 y1 notch_x notch_y
  set whole [format "RECT  %g %g %g %g ;" $x0 $y0 $x1 $y1]
  set file [open $views/ime.lef]
  set text [read $file]
  close $file
  set count [regsub -all [string map {. \\.} $whole] $text \
    [format "RECT  %g %g %g %g ;\n     RECT  %g %g %g %g ;" $x0 $y0 $x1 $notch_y $x0 $notch_y $notch_x $y1] text]
  if {$count == 0} {
    puts "Error: no obstruction of the bounding box in the abstract"
    exit 1
  }
  set file [open $views/ime.lef w]
  puts -nonewline $file $text
  close $file
  puts "Abstract: $count obstructions cut to the L, notch from ($notch_x, $notch_y)"

  # Write the constraints of each mode
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set ::env(IME_MODE) $mode
    read_sdc $flow_dir/ime.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/ime_$mode.sdc
  }
  exit
}

# Write the timing model of one corner
# Each corner is written in a session of its own: with several corners
# loaded, a view can take another corner's clock-to-output delays. The
# input driving cell of the constraints is left out, since the model would
# count it into every arc, and the top adds its own driver.
# The extraction is read first, since the constraints choose the register
# that the port budgets count from on the timing that they find.
set corner $view
read_libraries $corner
read_spef $views/ime.spef
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::env(IME_MODE) func
set ::clock_tree_built 1
read_sdc $flow_dir/ime.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ime_$corner -cell_name ime $views/ime_$corner.lib
