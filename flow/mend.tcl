# Closing round on the routed database of ime

# A closing round mends what the route of the round before it moved. It
# reads that round's extraction at SS, TT and FF, splits the nets over the
# slew target, repairs hold to 5 ps and setup to 3 ps, and reroutes only
# the changed cells' nets (flow/close.sh runs the rounds and judges each).

source [file dirname [info script]]/round.tcl

# Upsize for setup in a frozen layout
# A start cell of a frozen layout (IME_FROZEN_CELLS) may only take a size
# that fits in its place. After each upsizing the start cells that grew are
# checked as legalize checks them (keep_start_places in flow/round.tcl).
# One that does not fit takes the SLVT flavour of the last master that
# fitted, which has the same footprint, and is held for the next pass, so
# that upsizing turns to the other cells of its paths.
proc upsize_frozen {target before moved} {
  set frozen [frozen_cells]
  set held {}
  set fitted $before
  set upsized 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    incr upsized [upsize_paths $target]
    set grown {}
    foreach inst [changed_cells $before] {
      set name [$inst getName]
      if {[dict exists $frozen $name] && ![dict exists $held $name]} {
        dict set grown $name [list $inst [[$inst getMaster] getName]]
      }
    }
    keep_start_places [lsort -unique [concat $moved [changed_cells $before]]] $frozen
    set reverted 0
    dict for {name entry} $grown {
      lassign $entry inst grown_master
      if {[[$inst getMaster] getName] eq $grown_master} {
        dict set fitted $name $grown_master
        continue
      }
      set previous [dict get $fitted $name]
      set master [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $previous _ASAP7_75t_SL]]
      if {$master eq "NULL"} {
        set master [[ord::get_db] findMaster $previous]
      }
      $inst swapMaster $master
      $inst setLocation {*}[lrange [dict get $frozen $name] 1 2]
      $inst setDoNotTouch 1
      dict set held $name $inst
      incr reverted
      puts "start cell $name: $grown_master does not fit, held as [$master getName] (was $previous)"
    }
    if {!$reverted} break
  }
  dict for {name inst} $held {
    $inst setDoNotTouch 0
  }
  return $upsized
}

set stage $::env(IME_IN)
set result $::env(IME_RESULT)

open_routed $stage {SS TT FF}
say_round "extracted"
set before [note_masters]
start_reroute

# Split slow nets, repair hold, then upsize for setup
# Upsizing (upsize_paths in flow/round.tcl) stands in for repair_timing
# -setup, which stopped with RSZ-0074 in run rebuild-2.
set moved [split_slow_nets 300]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
if {[dict size [frozen_cells]]} {
  puts "[upsize_frozen 3 $before $moved] cells upsized for setup"
} else {
  puts "[upsize_paths 3] cells upsized for setup"
}
say_round "repaired"

# Legalize and reroute the changed cells
set changed [lsort -unique [concat $moved [changed_cells $before]]]
if {![llength $changed]} {
  puts "Error: the closing round found nothing to repair"
  exit 1
}
legalize $changed
reroute $changed {} $result
