# List the clk tree of ime for the clock picture

set out $::env(IME_OUT)
set stage [expr {[info exists ::env(IME_STAGE)] ? $::env(IME_STAGE) : "8_cts"}]
proc fail {text} {
  puts "DUMP CLOCK FAIL: $text"
  exit 1
}

# Read the database
set database $out/$stage.odb
if {![file exists $database]} {
  fail "no database $database"
}
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of a box in um
proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the clock port and its net
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  fail "no port clk in $database"
}
set clk_net [$port getNet]
if {$clk_net eq "NULL"} {
  fail "port clk has no net"
}
set port_centre [centre [[lindex [$port getBPins] 0] getBBox]]

# Write to a scratch file, renamed once the tree is complete
set file [open $out/clock_tree.txt.[pid] w]

# Write the die and notch corner first
set die [$block getDieArea]
set notch_x [[odb::dbStringProperty_find $block ime_notch_x] getValue]
set notch_y [[odb::dbStringProperty_find $block ime_notch_y] getValue]
puts $file "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] $notch_x $notch_y"
puts $file [format "port clk %.3f %.3f" {*}$port_centre]

# Write the SRAM boxes
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $file [format "sram %s %.3f %.3f %.3f %.3f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Walk the tree breadth first from the port
# Each queue entry is a net, the level of its driver (the port is 0) and
# the driver's centre, so the cells come out in order of level.
set queue [list [list $clk_net 0 $port_centre]]
set seen [dict create [$clk_net getId] 1]
set levels {}
set sinks {}
set others {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level driver
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]

    # Write a sink: pin, kind, centre and driver level
    if {$pin eq "CLK" && ![string match ICG* $master] || $pin eq "clk" && [[$inst getMaster] isBlock]} {
      set kind [expr {$pin eq "clk" ? "sram" : "register"}]
      dict incr sinks $kind
      puts $file [format "sink %s/%s %s %.3f %.3f %d" [$inst getName] $pin $kind {*}[centre [$iterm getBBox]] $level]
      continue
    }

    # Write a clock cell: name, master, centre, level, driver centre and loads
    # Its output net is queued for the next level.
    if {!([regexp {^(BUF|HB)} $master] && $pin eq "A" || [string match ICG* $master] && $pin eq "CLK")} {
      lappend others [$inst getName]/$pin
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    set output_net [$output getNet]
    set loads 0
    if {$output_net ne "NULL"} {
      foreach load [$output_net getITerms] {
        if {![$load isOutputSignal]} {
          incr loads
        }
      }
    }
    set here [centre [$inst getBBox]]
    puts $file [format "cell %s %s %.3f %.3f %d %.3f %.3f %d" [$inst getName] $master {*}$here \
      [expr {$level + 1}] {*}$driver $loads]
    dict incr levels [expr {$level + 1}]
    if {$output_net ne "NULL" && ![dict exists $seen [$output_net getId]]} {
      dict set seen [$output_net getId] 1
      lappend queue [list $output_net [expr {$level + 1}] $here]
    }
  }
}
close $file

# Report the tree
dict for {level count} $levels {
  puts [format "Level %2d: %5d clock cells" $level $count]
}
dict for {kind count} $sinks {
  puts [format "Sinks: %d %s clock pins" $count $kind]
}
if {[llength $others] > 0} {
  puts "Other loads on the tree ([llength $others]): [lrange $others 0 9]"
}
if {[dict size $sinks] == 0} {
  file delete $out/clock_tree.txt.[pid]
  fail "no register or SRAM clock pin under clk"
}
file rename -force $out/clock_tree.txt.[pid] $out/clock_tree.txt
puts "Wrote $out/clock_tree.txt"
