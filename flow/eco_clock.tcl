# Clock repair on the extracted tree of ime

# The clock tree stage balances the port registers and sizes the leaves on
# its estimate, with clock wires on M5. Sign-off reads the extracted tree,
# which in run route-2 was 33 ps faster on average and up to 82 ps faster at
# some port registers: three of u_search.pred_q stood 49.5 ps early against
# the 44.6 ps limit. A leaf whose 33 registers lay in two clusters 30 um
# apart, and a register hung on a trunk buffer, broke the 60 ps clock pin
# slew at TT. Here, on the extraction at SS, each early group of port
# registers gets a buffer ahead of it, and the slow clock nets are split.
# The window keeps 15 ps of the port limit for the repairs and rerouting
# that follow.
set port_window 30.0
set pin_slew_target 55.0
set port_buffer BUFx4_ASAP7_75t_L

source $flow_dir/clock_util.tcl
set eco_nets {}

# Find the registers of clk on port paths
source $flow_dir/port_paths.tcl
proc port_registers {} {
  set found {}
  foreach pin [port_path_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [clock_arrival $clock_iterm clk] eq ""} continue
    dict set found [$inst getName] $clock_iterm
  }
  return $found
}

# Clock a group of registers from a new buffer at their centre
proc hang_on_buffer {master name iterms parent} {
  return [drive_from_centre $master clkbuf_eco_$name clknet_eco_$name $iterms [list A $parent] Y]
}

# Delay the early port registers
set mean [mean_clock_arrival clk SS]
set early {}
set registers [port_registers]
dict for {name iterm} $registers {
  if {[clock_arrival $iterm clk] < $mean - $port_window} {
    dict lappend early [[$iterm getNet] getName] $iterm
  }
}
puts [format "clk: %d port registers, mean arrival of all registers %.1f ps at SS" \
  [dict size $registers] $mean]
set master [[ord::get_db] findMaster $port_buffer]
set added 0
dict for {net_name iterms} $early {
  set arrival [tcl::mathfunc::min {*}[lmap iterm $iterms {clock_arrival $iterm clk}]]
  incr added
  set buffer [hang_on_buffer $master port_$added $iterms [$block findNet $net_name]]
  dict set eco_nets $net_name 1
  puts [format "  %d registers of %s, %.1f ps early, get %s" [llength $iterms] $net_name \
    [expr {$mean - $arrival}] [$buffer getName]]
}

# List the register clock pins of a net and their worst slew
# The slow corner gives the larger slew.
proc register_pins {net} {
  set pins {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set pin [timing_pin [$inst getName] CLK]
    if {$pin eq ""} continue
    lappend pins $iterm
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return [list $pins $worst]
}

# Find the leaf nets below a clock net
proc leaves_below {net} {
  set leaves {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    incr buffers
    lappend leaves {*}[leaves_below [[$inst findITerm Y] getNet]]
  }
  if {$buffers == 0} {
    return [list $net]
  }
  return $leaves
}

# Split the registers of a leaf into two groups by location
# The groups start from the driver and the register farthest from it, and
# each register joins the nearer group's centre. The group without the
# driver is returned.
proc far_group {driver_inst pins} {
  lassign [$driver_inst getLocation] near_x near_y
  set far_x $near_x
  set far_y $near_y
  set far_distance -1
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$distance > $far_distance} {
      set far_x $x
      set far_y $y
      set far_distance $distance
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set near {}
    set far {}
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $near_x) + abs($y - $near_y)} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    if {[llength $near] == 0 || [llength $far] == 0} break
    lassign [pins_centre $near] near_x near_y
    lassign [pins_centre $far] far_x far_y
  }
  return $far
}

# Repair slow register clock pins
# A leaf is split in two, and a register on a trunk net moves to the
# nearest leaf below that trunk. The new buffer copies the leaf driver and
# is fed from the same net.
set slow 0
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [register_pins $net] pins worst
  if {$worst <= $pin_slew_target} continue
  incr slow
  set driver [net_driver $net]
  set inst [$driver getInst]
  set leaves [leaves_below $net]
  if {[llength $leaves] == 1 && [string match BUF* [[$inst getMaster] getName]] && [llength $pins] > 1} {
    set moved [far_group $inst $pins]
    set parent [[$inst findITerm A] getNet]
    incr split
    set buffer [hang_on_buffer [$inst getMaster] split_$split $moved $parent]
    dict set eco_nets [$net getName] 1
    dict set eco_nets [$parent getName] 1
    puts [format "  %s: %d registers at %.1f ps, %d far ones moved to %s" [$net getName] \
      [llength $pins] $worst [llength $moved] [$buffer getName]]
  } elseif {[llength $leaves] > 1} {
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 1e12
      foreach leaf $leaves {
        lassign [[[net_driver $leaf] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      dict set eco_nets [$best getName] 1
      puts [format "  %s: register %s at %.1f ps moved to leaf %s, now %.1f ps" [$net getName] \
        [[$iterm getInst] getName] $worst [$best getName] [lindex [register_pins $best] 1]]
    }
    dict set eco_nets [$net getName] 1
  } else {
    puts [format "  %s: %d registers at %.1f ps, driver %s left as it is" [$net getName] \
      [llength $pins] $worst [[$inst getMaster] getName]]
  }
}
puts "$added port register groups buffered, $slow clock nets over $pin_slew_target ps of slew, $split leaves split"
