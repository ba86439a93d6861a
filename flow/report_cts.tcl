# Timing of ime after the clock tree

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)
set mode $::env(IME_MODE)
set reports $out/reports
file mkdir $reports

read_db $out/8_cts.odb
set block [ord::get_db_block]

# Read both corners
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [liberty_files $corner $flavours] {
    if {[string match *_SEQ_* $lib]} {
      set lib $out/liberty/[file tail $lib]
    }
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $sram_lib
}

# Read the constraints of the mode on the built tree
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/ime.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set summary [open $reports/cts_${mode}.txt w]
proc say {text} {
  global summary
  puts $text
  puts $summary $text
}

# Summarize slack
# Setup is judged at SS and hold at FF.
say "ime after the clock tree, mode $mode"
foreach {check corner side} {setup SS max hold FF min} {
  set scene [sta::find_scene $corner]
  set failing [llength [find_timing_paths -path_delay $side -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  say [format "  %-5s %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
    $check $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] $failing]
}
report_checks -path_delay max -scenes SS -group_path_count 3 -format end > $reports/cts_${mode}_SS_groups.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -format end > $reports/cts_${mode}_FF_groups.rpt
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 1 > $reports/cts_${mode}_SS_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 > $reports/cts_${mode}_FF_paths.rpt

# Report skew and insertion delay
foreach scene {SS FF} {
  sta::redirect_string_begin
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
  set text [sta::redirect_string_end]
  say "  clocks at $scene"
  foreach line [split [string trimright $text] "\n"] {
    say "    $line"
  }
}

# Count the cells that the tree and repair added
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* $name] || [string match delaybuf* $name] || [string match clkload* $name]} {
    dict incr counts "clock buffers"
  } elseif {[string match hold* $name]} {
    dict incr counts "hold buffers"
    dict incr counts "hold buffers $master"
  } elseif {[string match rebuffer* $name] || [string match split* $name]} {
    dict incr counts "setup buffers"
  }
}
dict for {kind count} $counts {
  say [format "  %-40s %d" $kind $count]
}
say "  instances [llength [$block getInsts]]"
close $summary
