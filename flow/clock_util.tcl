# Clock tree helpers of ime

# Shared by the planned leaf drivers, the leaf slew repair and the port
# balance of the clock tree stage, and by the clock repair on the routed
# database.

# Find the timing pin of a cell pin
# Names that hold brackets need them escaped for the search.
proc timing_pin {inst_name pin_name} {
  if {[catch {sta::find_pin $inst_name/$pin_name} pin] || $pin eq "NULL" || $pin eq ""} {
    set escaped [string map {[ \\[ ] \\]} $inst_name]
    if {[catch {sta::find_pin $escaped/$pin_name} pin]} {
      return ""
    }
  }
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  return $pin
}

# Read the clock arrival at a pin, midway between early and late, at SS
# This is how sign-off measures each register's latency. A pin that the
# clock does not reach gives an empty answer.
proc clock_arrival {iterm clock} {
  set pin [timing_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock SS]} {
    return ""
  }
  return [expr {[dict get $times $clock SS] * 1e12}]
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock input of a buffer or a clock gate
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Centre of a list of cell pins, in database units
proc pins_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Drive clock pins from a new cell at their centre
# The cell's inputs connect as the list of pin and net pairs gives, and its
# output drives a new net, a clock net unless type says otherwise, which
# takes the pins. Returns the cell.
proc drive_from_centre {master name net_name iterms inputs output {type CLOCK}} {
  global block
  lassign [pins_centre $iterms] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType $type
  [$inst findITerm $output] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}
