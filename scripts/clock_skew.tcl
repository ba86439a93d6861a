# Clock insertion delay and skew of ime

# Budgets
# Insertion delay is judged at SS only. A port register must lie within the
# larger of the two port figures of the registers' mean arrival.
set insertion_limit_ps 450.0
set port_skew_pct 5.0
set port_skew_floor_ps 30.0

source [file dirname [info script]]/../flow/platform.tcl
set database $::env(IME_CHECK_DB)
set corner $::env(IME_CORNER)
set work $::env(IME_OUT)
file mkdir $work
proc fail {text} {
  puts "CLOCK SKEW FAIL: $text"
  exit 1
}

puts "Reading $database at $corner"
read_db $database

# Read the SLVT views too for the stepping's database
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ne "NULL"} {
  lappend flavours SL
}
read_libraries $corner
set block [ord::get_db_block]

# Read the functional constraints on the built tree
set ::env(IME_MODE) func
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../flow/ime.sdc
set_propagated_clock [all_clocks]

# Extract or estimate parasitics
# A routed database is extracted with the platform's rules; a placed one
# gets the flow's estimate with clock wires on M5.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  puts "Extracting parasitics of $routed routed nets with rcx_patterns.rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work/clock_skew_$corner.spef
  read_spef $work/clock_skew_$corner.spef
} else {
  puts "No routed nets: estimating parasitics from placement"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Measure each register's clock arrival
# The arrival is midway between the early and late rising edge. Clock gates
# and SRAMs are no registers here; the SRAMs are reported apart.
proc latency_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {1e12 * ([$late arrival] + [$early arrival]) / 2.0}]
}
set latency {}
set register_clock {}
set register_x {}
set untimed 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  set master [[$inst cell] name]
  if {[string match ICG* $master] || $master eq $sram_master} continue
  set clocks [get_property $pin clocks]
  set time [latency_ps $pin]
  if {[llength $clocks] != 1 || $time eq ""} {
    incr untimed
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  dict set latency $clock [get_full_name $inst] $time
  dict set register_clock [get_full_name $inst] $clock
  dict set register_x [get_full_name $inst] [lindex [[sta::sta_to_db_inst $inst] getLocation] 0]
}
if {$untimed > 0} {
  fail "$untimed register clock pins with no single propagated clock"
}
set srams {}
foreach inst [get_cells -filter "ref_name == $sram_master"] {
  set time [latency_ps [get_pins [get_full_name $inst]/clk]]
  if {$time ne ""} {
    lappend srams $time
  }
}

# Find the registers on port paths
source [file dirname [info script]]/../flow/port_paths.tcl
set port_registers {}
foreach pin [port_path_pins] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_clock $name]} {
    dict set port_registers [dict get $register_clock $name] $name 1
  }
}

# Report and judge each clock
set failures 0
foreach clock {clk hclk} {
  if {![dict exists $latency $clock]} {
    fail "no register on $clock"
  }
  set times [dict values [dict get $latency $clock]]
  set count [llength $times]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  puts [format "%s at %s: %d registers, insertion delay min %.1f max %.1f mean %.1f ps, global skew %.1f ps" \
    $clock $corner $count $least $most $mean [expr {$most - $least}]]
  if {$corner eq "SS" && $most > $insertion_limit_ps} {
    puts [format "  FAIL  insertion delay %.1f ps over %.0f ps" $most $insertion_limit_ps]
    incr failures
  }

  # Port registers against their own mean and against every register's
  set period [get_property [get_clocks $clock] period]
  set allowed [expr {max($port_skew_pct / 100.0 * $period, $port_skew_floor_ps)}]
  if {![dict exists $port_registers $clock]} {
    fail "no port register on $clock"
  }
  set names [dict keys [dict get $port_registers $clock]]
  set port_times [lmap name $names {dict get $latency $clock $name}]
  set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
  foreach reference [list $port_mean $mean] label {"their own mean" "the mean of every register"} {
    set worst 0.0
    set worst_name ""
    foreach name $names time $port_times {
      if {abs($time - $reference) > $worst} {
        set worst [expr {abs($time - $reference)}]
        set worst_name $name
      }
    }
    set verdict [expr {$worst <= $allowed ? "ok  " : "FAIL"}]
    puts [format "  %s  %d port registers within %.1f ps of %s (%.1f ps), allowed %.1f ps, farthest %s" \
      $verdict [llength $names] $worst $label $reference $allowed $worst_name]
    if {$worst > $allowed} {
      incr failures
    }
  }
  puts [format "  port registers span %.1f to %.1f ps" [tcl::mathfunc::min {*}$port_times] \
    [tcl::mathfunc::max {*}$port_times]]
}
# SRAM clock pins against the insertion budget
if {[llength $srams] != 12} {
  fail "[llength $srams] of 12 SRAM clock pins timed"
}
set sram_most [tcl::mathfunc::max {*}$srams]
puts [format "SRAM clock pins at %s: %d, %.1f to %.1f ps" $corner [llength $srams] \
  [tcl::mathfunc::min {*}$srams] $sram_most]
if {$corner eq "SS" && $sram_most > $insertion_limit_ps} {
  puts [format "  FAIL  SRAM insertion delay %.1f ps over %.0f ps" $sram_most $insertion_limit_ps]
  incr failures
}

# Insertion delay and skew of clk by strip
# Each strip's registers hang on their own branches of the tree, so the
# spread within a strip and between strips shows where the skew comes from.
source [file dirname [info script]]/../flow/strips.tcl
set edges [strip_edges]
set strip_names {"west of WA" WA S1 WB S2 C "south arm"}
set by_strip {}
dict for {name time} [dict get $latency clk] {
  dict lappend by_strip [strip_of [dict get $register_x $name] $edges] $time
}
puts "clk by strip at $corner:"
foreach strip [lsort -integer [dict keys $by_strip]] {
  set times [dict get $by_strip $strip]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  puts [format "  %-10s %5d registers, %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    [lindex $strip_names $strip] [llength $times] $least $most \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$most - $least}]]
}

if {$failures > 0} {
  puts "CLOCK SKEW FAIL: $failures"
  exit 1
}
puts "CLOCK SKEW PASS"
