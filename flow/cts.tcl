# Clock tree and timing repair of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set sdc [file dirname [info script]]/ime.sdc

read_db $out/7_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_corners

# Read the constraints with scan free
set ::env(IME_MODE) flow
read_sdc $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. They join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "Disconnected [dict size $sram_clocks] SRAM clock pins"

# Build the scan enable tree from the floorplan
source $flow_dir/clock_util.tcl
source $flow_dir/strips.tcl
source $flow_dir/scan_enable.tcl

# Build the trees of clk and hclk
# The tree builder's dummy load (CKINVDCx5p33) has no layout in the
# platform's LEF, so none is used.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# Hang each SRAM clock pin on the register tree
# Each SRAM gets its own clock buffer at its pin, fed from the ungated net
# that clocks the nearest ICG. The SRAM is then clocked with the root of
# that gated branch, about one subtree ahead of the gated write-data
# registers, which eases the 50 ps hold of its inputs. The long wire
# carries one buffer input instead of the SRAM's 25 fF.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
dict for {name net_name} $sram_clocks {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 1e12
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  set parent [[$best findITerm CLK] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_[string map {. _} $name]]
  set offset [expr {[$inst getOrient] eq "MY" ? 0 : -[$buffer_master getWidth]}]
  $buffer setLocation [expr {$x + $offset}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_sram_[string map {. _} $name]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "  %-22s from %-30s next to %s, %.1f um away" $name [$parent getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Keep the bare tree for study of the steps below
write_db $out/8_tree.odb

# Time the built tree
time_built_tree
estimate_parasitics -placement
say_slack "tree"

# Split the slow leaf nets, then balance the port registers
source $flow_dir/clock_leaves.tcl
estimate_parasitics -placement
say_slack "leaves"
source $flow_dir/balance_ports.tcl
estimate_parasitics -placement
say_slack "balanced"
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF

# Repair setup
repair_timing -setup -setup_margin 5 -repair_tns 100
say_slack "setup"

# Open the SRAM pin channels for hold buffers
# The soft blockages only kept global placement out of them.
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box getDX] == round(5.0 * $dbu)} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
puts "Removed $opened channel blockages"

# Repair hold at FF
# The SRAM write data needs about 50 ps of hold, so the delay cells HB1 to
# HB4 are freed for this step. Each does the work of several buffers there.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
say_slack "hold"

# Legalize and repair hold again
# Legalization moves the new buffers by up to 30 um, which reopens a few
# hold paths. A second pass repairs them, and its buffers are legalized
# in place.
detailed_placement -max_displacement {80 40}
estimate_parasitics -placement
say_slack "legalized"
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement {80 40}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
say_slack "final"

write_db $out/8_cts.odb
