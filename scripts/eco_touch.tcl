# Touched instances of the stepping ECO

set base_file $::env(IME_BASE_DB)
set step_file $::env(IME_CHECK_DB)
set limit 4.0
source [file dirname [info script]]/../eco/changes.tcl

foreach file [list $base_file $step_file] {
  if {![file readable $file]} {
    puts "ECO TOUCH FAIL: cannot read $file"
    exit 1
  }
}

# Note each cell's master, place and orientation
# Taps, fill and decap have no signal pin and are left out on both sides.
proc cell_states {file} {
  puts "Reading $file"
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set states {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} continue
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $states
}
set base [cell_states $base_file]
set step [cell_states $step_file]
if {[dict size $base] == 0 || [dict size $step] == 0} {
  puts "ECO TOUCH FAIL: a database holds no cells"
  exit 1
}

# Count added, removed, swapped, resized and moved cells
set counts [compare_cells $base $step]

# Report against the base's cells
set touched [tcl::mathop::+ {*}[dict values $counts]]
set denominator [dict size $base]
set share [expr {100.0 * $touched / $denominator}]
puts "Base cells without taps, fill and decap: $denominator"
dict for {kind count} $counts {
  puts [format "  %-8s %6d" $kind $count]
}
puts [format "Touched %d of %d, %.2f%%, limit %.0f%% (%d cells)" $touched $denominator $share $limit \
  [expr {int(floor($limit * $denominator / 100.0))}]]
if {$share > $limit} {
  puts "ECO TOUCH FAIL"
  exit 1
}
puts "ECO TOUCH PASS"
