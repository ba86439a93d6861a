# Constraint, macro and supply checks of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set mode $::env(IME_MODE)
set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

read_db $out/6_dpl.odb
read_libraries SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints and catch names that match nothing
puts "Checking $mode constraints"
sta::redirect_string_begin
read_sdc [file dirname [info script]]/ime.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|matches no} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# Check clocks and loops
sta::redirect_string_begin
check_setup -multiple_clock -no_clock -loops -generated_clocks -no_output_delay
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} {
  puts -nonewline $messages
  fail "check_setup found unclocked logic or loops"
}

# Check endpoints, allowing only the reset synchronizer's first stage
# rst_n has no input delay, since it is asynchronous, and only a maximum
# delay bounds its wire to the first flop of u_rst_sync. OpenSTA counts that
# flop's inputs as unconstrained without an input delay.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
foreach line [lrange [split [string trim $messages] "\n"] 1 end] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match {u_rst_sync.meta_reg/*} $endpoint]} continue
  puts $line
  fail "unconstrained endpoint $endpoint"
}

# Allow only the asynchronous reset without an input delay
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set messages [sta::redirect_string_end]
set missing [lsearch -all -inline -not -exact [lrange [split [string trim $messages] "\n"] 1 end] "  rst_n"]
if {[llength $missing] > 0} {
  fail "inputs without a delay: [join $missing {, }]"
}

# Check the macros
puts "Checking macros"
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
}
set notch_x [expr {round([[odb::dbStringProperty_find $block ime_notch_x] getValue] * $dbu)}]
set notch_y [expr {round([[odb::dbStringProperty_find $block ime_notch_y] getValue] * $dbu)}]
foreach macro $macros {
  lassign $macro name xl yl xh yh
  if {$xh > $notch_x && $yh > $notch_y} {
    fail "macro $name reaches into the notch"
  }
  foreach other $macros {
    lassign $other other_name oxl oyl oxh oyh
    if {$other_name ne $name && $xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} {
      fail "macros $name and $other_name overlap"
    }
  }
}
puts "  [llength $macros] macros"

# Check placement legality
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
}

# Check every supply pin
# The grid's own connectivity is checked where it is built.
puts "Checking supplies"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_pins] <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are not connected"
}

if {$failures > 0} {
  puts "CHECK FAIL: $failures problems in mode $mode"
  exit 1
}
puts "CHECK PASS: mode $mode"
