# SLVT share of ime

set database $::env(IME_CHECK_DB)
set limit 25.0

puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Count standard cells by flavour
# Cells without a signal pin (taps, fill, decap) and the SRAMs are left
# out, which makes the share larger than over every instance.
set flavours {}
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ 0 {*}[dict values $flavours]]
if {$cells == 0} {
  puts "SLVT FAIL: no standard cells found"
  exit 1
}

# Report
puts "$cells standard cells, besides $physical taps, fill and decap and $macros SRAMs"
foreach flavour {L R SL SRAM other} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts [format "  %-5s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share %.2f%%, limit %.0f%%" $share $limit]
if {[dict exists $flavours other]} {
  puts "SLVT FAIL: [dict get $flavours other] cells of no known flavour"
  exit 1
}
if {$share > $limit} {
  puts "SLVT FAIL"
  exit 1
}
puts "SLVT PASS"
