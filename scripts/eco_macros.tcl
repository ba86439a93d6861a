# SRAM places of the stepping ECO against the base

set base_file $::env(IME_BASE_DB)
set step_file $::env(IME_CHECK_DB)

foreach file [list $base_file $step_file] {
  if {![file readable $file]} {
    puts "ECO MACROS FAIL: cannot read $file"
    exit 1
  }
}

# Note each macro's master, place, orientation and status
proc macro_states {file} {
  puts "Reading $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set states {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      dict set states [$inst getName] [list [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  odb::dbDatabase_destroy $db
  return $states
}
set base [macro_states $base_file]
set step [macro_states $step_file]

# Compare
set failures 0
if {[dict size $base] != 12} {
  puts "  FAIL  the base holds [dict size $base] macros, not 12"
  incr failures
}
dict for {name state} $base {
  if {![dict exists $step $name]} {
    puts "  FAIL  $name is missing"
    incr failures
  } elseif {[dict get $step $name] ne $state} {
    puts "  FAIL  $name: $state in the base, [dict get $step $name] now"
    incr failures
  } else {
    lassign $state master x y orient
    puts [format "  ok    %-20s at (%.3f, %.3f) um, %s" $name $x $y $orient]
  }
}
dict for {name state} $step {
  if {![dict exists $base $name]} {
    puts "  FAIL  $name is new"
    incr failures
  }
}
if {$failures > 0} {
  puts "ECO MACROS FAIL"
  exit 1
}
puts "ECO MACROS PASS"
