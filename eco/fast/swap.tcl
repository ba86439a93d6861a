# Speed grade: SLVT swaps and upsizing on the failing paths

# Reads the clock stage's database with its extraction at SS, TT and FF in
# the flow mode at 833.3 ps, and swaps cells of the paths under the setup
# target to SLVT in place, in order of the slack gained per added leakage:
# on each path, the cells whose estimated saving (a quarter of their delay,
# taken high on purpose as in the stepping's round) divided by the leakage
# that the swap adds at TT is largest go first, until the estimate covers
# the path's deficit. The passes repeat on fresh timing. Paths that still
# miss the target then have their slowest LVT cells upsized
# (upsize_paths, flow/round.tcl), which moves cells, so only those are
# legalized and their nets rerouted. A swap keeps the footprint and pins,
# so it needs no routing.
#
#   IME_OUT, IME_IN, IME_RESULT   folder, stage read (with its .spef), stage written
#   IME_CLK_PERIOD                833.3

source [file dirname [info script]]/../common.tcl
source $flow_dir/round.tcl
set flavours {L R SL}
set stage $::env(IME_IN)
set result $::env(IME_RESULT)
if {$::env(IME_CLK_PERIOD) != 833.3} {
  puts "Error: the speed grade is timed at 833.3 ps, not $::env(IME_CLK_PERIOD)"
  exit 1
}
set target 5.0
set saving 0.25

source [file dirname [info script]]/leakage.tcl
set leakage [leakage_table TT $flavours]
puts "Leakage of [dict size $leakage] cells read at TT"

open_routed $stage {SS TT FF}
say_round "extracted"
set states [cell_states]
set before [note_masters]
start_reroute

# Swap passes
set swapped {}
for {set pass 1} {$pass <= 30} {incr pass} {
  set chosen {}
  set stuck 0
  set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $target]
  foreach path_end $ends {
    set deficit [expr {$target - [get_property $path_end slack]}]
    set stages {}
    foreach stage [path_stages $path_end] {
      lassign $stage inst delay
      set master [$inst getMaster]
      set twin [slvt_twin $master]
      if {[data_cell $inst] && $twin ne "" && [dict exists $leakage [$master getName]] \
          && [dict exists $leakage [$twin getName]]} {
        set added [expr {max(1.0, [dict get $leakage [$twin getName]] - [dict get $leakage [$master getName]])}]
        lappend stages [list $inst $delay [expr {$saving * $delay / $added}] $twin]
      } elseif {[dict exists $chosen [$inst getName]]} {
        lappend stages [list $inst $delay 1e9 ""]
      }
    }
    set covered 0.0
    foreach stage [lsort -real -decreasing -index 2 $stages] {
      if {$covered >= $deficit} break
      lassign $stage inst delay ratio twin
      set covered [expr {$covered + $saving * $delay}]
      if {$twin ne "" && ![dict exists $chosen [$inst getName]]} {
        dict set chosen [$inst getName] $twin
      }
    }
    if {$covered < $deficit} {
      incr stuck
    }
  }
  dict for {name twin} $chosen {
    set inst [[ord::get_db_block] findInst $name]
    dict set swapped $name "[[$inst getMaster] getName] [$twin getName]"
    $inst swapMaster $twin
  }
  say_round "pass $pass"
  puts "  [llength $ends] endpoints under $target ps, [dict size $chosen] cells swapped, $stuck paths without enough candidates"
  if {[dict size $chosen] == 0} break
}
set list [open $out/${result}_swaps.txt w]
dict for {name masters} $swapped {
  puts $list "$name $masters"
}
close $list
puts "[dict size $swapped] cells swapped to SLVT"

# Upsize what still misses the target
puts "[upsize_paths $target] cells upsized"
say_round "swapped"
puts "changes: [compare_cells $states [cell_states]]"

# Legalize and reroute the resized cells alone
set resized {}
foreach inst [changed_cells $before] {
  if {![dict exists $swapped [$inst getName]] || [dict get $swapped [$inst getName]] ne \
      "[dict get $before [$inst getName]] [[$inst getMaster] getName]"} {
    lappend resized $inst
  }
}
if {![llength $resized]} {
  puts "No cell resized: $result keeps every wire"
  write_db $out/$result.odb
  exit 0
}
legalize $resized
reroute $resized {} $result
