# Fill, final database, DEF and netlist of the framing revision

# The edit removed the stepping's fill and decap and noted every other
# cell's place. Each removed fill or decap cell whose sites no new, moved or
# resized cell has taken goes back under its own name, so that the frozen
# placement of the start sees only the ones that had to give way. The gaps
# left are then filled as the base's last stage fills them.
#
#   IME_OUT        the revision's folder
#   IME_IN         the last round's database
#   IME_FRAMING_EDIT  the edit stage's name, whose _fill.txt and _cells.txt are read

source [file dirname [info script]]/../common.tcl
set out $::env(IME_OUT)
set edit $::env(IME_FRAMING_EDIT)
read_db $out/$::env(IME_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]

# Sites taken since the edit began, by row
set start {}
set file [open $out/${edit}_cells.txt]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $file
set taken {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $start $name] && [dict get $start $name] eq $state} continue
  incr changed
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
puts "$changed cells are new, moved or resized since the edit"

# Put back the fill and decap cells whose sites are free
set restored 0
set dropped {}
set file [open $out/${edit}_fill.txt]
while {[gets $file line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $file
puts "Restored $restored fill and decap cells; [llength $dropped] gave way to the change"
set list [open $out/final_fill_removed.txt w]
foreach name $dropped {
  puts $list $name
}
close $list

# Fill the gaps as the base's last stage does
set fillers {}
foreach flavour {L R} {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FRAMING_FILL_ $fillers
global_connect
check_placement -verbose
write_step $out/final.odb
