# Port register clock balance of ime

# Sign-off holds every register on a port path within 5% of the period, or
# 30 ps, of the mean clock arrival over all the clock's registers, at every
# corner. The tree builder leaves the far end of the west edge late and the
# result registers early under the result buffer's large gated branch. A
# late register is moved up to the input net of its leaf buffer, and the
# early registers of one leaf net get a buffer of their own ahead of them,
# until each lies within the window below at SS. The window keeps 20 ps for
# routing and the fast corner.
set port_window 25.0
set balance_buffer BUFx4_ASAP7_75t_L

# Find the registers on port paths of one clock
# Clock gates and SRAMs are not sinks of the tree, so they are left out.
proc port_register_clocks {ports clock} {
  set found {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 5000 -endpoint_path_count 1]
      set ends {}
      foreach path $paths {
        lappend ends [get_property $path endpoint]
      }
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 200 \
        -endpoint_path_count 200 -unique_paths_to_endpoint]
      set ends {}
      foreach path $paths {
        lappend ends [get_property $path startpoint]
      }
    }
    foreach pin $ends {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm eq "NULL"} continue
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      if {[clock_arrival $clock_iterm $clock] eq ""} continue
      dict set found [$inst getName] $clock_iterm
    }
  }
  return $found
}

# Clock a group of registers from a new buffer at their centre
proc clock_from_buffer {iterms net} {
  global buffer_master added
  incr added
  drive_from_centre $buffer_master clkbuf_port_$added clknet_port_$added $iterms [list A $net] Y
}

# Name the clock gate, or the root, above a clock net
# The clones of one clock gate share its enable, so they form one domain.
proc clock_domain {net} {
  global domains
  set name [$net getName]
  if {[dict exists $domains $name]} {
    return [dict get $domains $name]
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set domain root
  } elseif {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set domain [clock_domain [[[$driver getInst] findITerm A] getNet]]
  } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set domain "[[[$gate findITerm ENA] getNet] getName] [[[$gate findITerm SE] getNet] getName]"
  } else {
    set domain [[$driver getInst] getName]
  }
  dict set domains $name $domain
  return $domain
}

# List the leaf nets of a clock with their domain, driver place and arrival
proc leaf_nets {clock} {
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    set arrival [clock_arrival $driver $clock]
    if {$arrival eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list [clock_domain $net] $x $y $arrival]
  }
  return $leaves
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $balance_buffer]
set buffer_delay 30.0
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set added 0
set domains {}
# Ports of each clock
# The first and last flop of each scan chain sit on port paths too, since
# scan_in and scan_out are timed in every mode. Chains 0 to 14 run on clk
# and chain 15 on hclk.
set core_ports {pix_* pred_* res_*}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach {clock ports} [list clk $core_ports hclk {ahb_* scan_in[15] scan_out[15]}] {
  set mean [mean_clock_arrival $clock SS]
  set registers [port_register_clocks $ports $clock]
  puts [format "%s: %d port registers, mean arrival of all registers %.1f ps at SS" \
    $clock [dict size $registers] $mean]
  for {set round 1} {$round <= 6} {incr round} {
    set late {}
    set early {}
    dict for {name iterm} $registers {
      set arrival [clock_arrival $iterm $clock]
      if {$arrival > $mean + $port_window} {
        dict lappend late [[$iterm getNet] getName] $iterm
      } elseif {$arrival < $mean - $port_window} {
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }

    # Move late groups to a nearby leaf net of their own domain
    # A leaf net of the same clock gate, or of the ungated tree, within
    # 40 um and early enough takes the group. Otherwise the group gets a
    # new buffer fed from higher in the tree, from the lowest net whose
    # arrival is early by as much as the group is late.
    set leaves [leaf_nets $clock]
    dict for {net_name iterms} $late {
      set net [$block findNet $net_name]
      set domain [clock_domain $net]
      lassign [pins_centre $iterms] x y
      set best ""
      set best_error 1e9
      dict for {leaf_name leaf} $leaves {
        lassign $leaf leaf_domain leaf_x leaf_y leaf_arrival
        if {$leaf_name eq $net_name || $leaf_domain ne $domain} continue
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
        if {$leaf_arrival > $mean + $port_window / 2 || $leaf_arrival < $mean - $port_window} continue
        set error [expr {abs($leaf_arrival + 5 - $mean)}]
        if {$error < $best_error} {
          set best $leaf_name
          set best_error $error
        }
      }
      if {$best ne ""} {
        set target [$block findNet $best]
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $target
        }
        continue
      }
      set leaf [[net_driver $net] getInst]
      set source [net_driver [[clock_input $leaf] getNet]]
      if {$source eq "NULL"} continue
      set arrival 0
      foreach iterm $iterms {
        set arrival [expr {max($arrival, [clock_arrival $iterm $clock])}]
      }
      set source_arrival [clock_arrival $source $clock]
      if {$source_arrival eq ""} continue
      set limit [expr {$source_arrival - ($arrival - $mean + 5)}]
      set feed NULL
      while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {$inst ne $leaf && ![string match BUF* [[$inst getMaster] getName]]} break
        set net [[clock_input $inst] getNet]
        set input [net_driver $net]
        if {$input eq "NULL"} break
        set input_arrival [clock_arrival $input $clock]
        if {$input_arrival ne "" && $input_arrival <= $limit} {
          set feed $net
          break
        }
      }
      # A gated group gets a clone of its clock gate, fed from higher up
      if {$feed ne "NULL" && [string match ICG* [[$leaf getMaster] getName]]} {
        incr added
        drive_from_centre [$leaf getMaster] clkgate_port_$added clknet_gate_port_$added $iterms \
          [list CLK $feed ENA [[$leaf findITerm ENA] getNet] SE [[$leaf findITerm SE] getNet]] GCLK
      } elseif {$feed ne "NULL"} {
        clock_from_buffer $iterms $feed
      }
    }

    # Put a buffer ahead of early groups
    dict for {net_name iterms} $early {
      clock_from_buffer $iterms [$block findNet $net_name]
    }
    puts [format "  round %d: %d late and %d early groups rebuffered" \
      $round [dict size $late] [dict size $early]]
    if {[dict size $late] == 0 && [dict size $early] == 0} break
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock SS]
  }

  # Report the spread that remains
  set low 1e9
  set high -1e9
  dict for {name iterm} $registers {
    set arrival [clock_arrival $iterm $clock]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts [format "  port registers now %.1f to %.1f ps against a mean of %.1f ps" $low $high $mean]
}
