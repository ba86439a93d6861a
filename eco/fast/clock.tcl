# Clock changes of the speed grade

# Reads the framing revision's final database and the committed list of
# clock changes (eco/fast/clock_list.txt: leaf driver, delay cell, reason),
# puts each delay cell ahead of its leaf driver's input, and writes the
# database with the changed clock nets routed. The list is applied as
# written: a leaf driver that is missing, or that is not a buffer or clock
# gate driving a clock net, stops the stage with its name before anything
# changes. The leaf keeps its own driver and sinks, so its clock-pin slew
# stays as it was; the delay cell drives one pin.
#
#   IME_OUT          the speed grade's folder
#   IME_FAST_START   the framing revision's final database
#   IME_FAST_LIST    the list of clock changes
#   IME_RESULT       the database written, without its folder and extension
#
# Added cells are named fastclk_N and their nets fastclk_net_N, N counting
# the list's lines from 1; sign-off's frozen clock tree excepts them by name.
# Fill and decap are removed first and their places written, so that the
# last stage (eco/framing/finish.tcl) puts back each one whose sites stay
# free.

source [file dirname [info script]]/../../flow/round.tcl
set result $::env(IME_RESULT)
set db [ord::get_db]

# Read the list
set changes {}
set file [open $::env(IME_FAST_LIST)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[catch {llength $line} count] || $count != 3} {
    puts "CLOCK LIST ERROR: line $line_number is not leaf driver, delay cell and reason: $line"
    exit 1
  }
  lappend changes $line
}
close $file
if {![llength $changes]} {
  puts "CLOCK LIST ERROR: $::env(IME_FAST_LIST) names no change"
  exit 1
}

read_db $::env(IME_FAST_START)
set block [ord::get_db_block]

# Check every entry before changing anything
set missing {}
foreach change $changes {
  lassign $change name master_name reason
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    lappend missing "$name (not in the database)"
    continue
  }
  set driver_master [[$driver getMaster] getName]
  set output [$driver findITerm [expr {[string match ICG* $driver_master] ? "GCLK" : "Y"}]]
  set input [$driver findITerm [expr {[string match ICG* $driver_master] ? "CLK" : "A"}]]
  if {![regexp {^(BUF|ICG)} $driver_master] || $output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" \
      || [$input getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" || [[$input getNet] getSigType] ne "CLOCK"} {
    lappend missing "$name (a $driver_master, not a leaf driver between clock nets)"
    continue
  }
  if {[$db findMaster $master_name] eq "NULL"} {
    lappend missing "$name (delay cell $master_name not in the library)"
  }
}
if {[llength $missing]} {
  puts "CLOCK LIST ERROR: [llength $missing] of [llength $changes] entries cannot be applied:"
  foreach entry $missing {
    puts "  $entry"
  }
  exit 1
}

# Remove fill and decap, and note the other cells' places
set removed 0
set fill_file [open $out/${result}_fill.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER)} $master]} {
    puts $fill_file [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr removed
  }
}
close $fill_file
set cell_file [open $out/${result}_cells.txt w]
foreach inst [$block getInsts] {
  puts $cell_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $cell_file
puts "Removed $removed fill and decap cells"

# Put each delay cell ahead of its leaf driver's input
start_reroute
set added {}
set index 0
foreach change $changes {
  lassign $change name master_name reason
  incr index
  set driver [$block findInst $name]
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  set parent [$input getNet]
  set cell [odb::dbInst_create $block [$db findMaster $master_name] fastclk_$index]
  $cell setLocation {*}[$driver getLocation]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block fastclk_net_$index]
  $net setSigType CLOCK
  [$cell findITerm A] connect $parent
  [$cell findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lappend added $cell
  puts [format "  fastclk_%-3d %-22s ahead of %-44s on %s: %s" $index $master_name $name [$parent getName] $reason]
}
puts "[llength $added] delay cells added ahead of leaf drivers"

# Legalize the new cells alone and route their nets
legalize $added
reroute $added {} $result
