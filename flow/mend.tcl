# Closing round on the routed database of ime

# A closing round mends what the route of the round before it moved. It
# reads that round's extraction at SS, TT and FF, splits the nets over the
# slew target, repairs hold to 5 ps and setup to 3 ps, and reroutes only
# the changed cells' nets (flow/close.sh runs the rounds and judges each).

source [file dirname [info script]]/round.tcl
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
puts "[upsize_paths 3] cells upsized for setup"
say_round "repaired"

# Legalize and reroute the changed cells
set changed [lsort -unique [concat $moved [changed_cells $before]]]
if {![llength $changed]} {
  puts "Error: the closing round found nothing to repair"
  exit 1
}
legalize $changed
reroute $changed {} $result
