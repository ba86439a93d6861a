# Cell changes between two states

# Count added, removed, swapped, resized and moved cells
# Each state maps a cell's name to its master, place and orientation. A
# change of threshold flavour alone is a swap, any other change of master a
# resize, and a new place or orientation a move.
proc compare_cells {base now} {
  set counts {added 0 removed 0 swapped 0 resized 0 moved 0}
  dict for {name state} $now {
    if {![dict exists $base $name]} {
      dict incr counts added
      continue
    }
    set old [dict get $base $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      regsub {_ASAP7_75t_[A-Z]+$} [lindex $old 0] {} old_size
      regsub {_ASAP7_75t_[A-Z]+$} [lindex $state 0] {} new_size
      dict incr counts [expr {$old_size eq $new_size ? "swapped" : "resized"}]
    } elseif {[lrange $old 1 end] ne [lrange $state 1 end]} {
      dict incr counts moved
    }
  }
  dict for {name state} $base {
    if {![dict exists $now $name]} {
      dict incr counts removed
    }
  }
  return $counts
}
