# Stepping ECO round 1: SLVT swaps on the worst paths

source [file dirname [info script]]/common.tcl
read_step $::env(IME_ECO_IN) $::env(IME_ECO_SPEF)
report_step "base"
set before [cell_states]

# Swap the slowest cells of the worst paths to SLVT
# Each path below the target gets swaps until their estimated saving covers
# its deficit. An SLVT twin saves about 17% of an LVT cell's delay at SS.
# The estimate is taken high on purpose, and the passes repeat on fresh
# timing, so that no more cells are swapped than the paths need.
set target 5.0
set saving 0.25
set swapped {}

# Keep a quarter of the touched-instance limit for later rounds
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![physical_only [[$inst getMaster] getName]]} {
    incr cells
  }
}
set budget [expr {int(0.03 * $cells)}]
for {set pass 1} {$pass <= 30 && [dict size $swapped] < $budget} {incr pass} {
  set chosen {}
  set stuck 0
  set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $target]
  foreach path_end $ends {
    set deficit [expr {$target - [get_property $path_end slack]}]

    # Take each cell's delay from its input and output arrivals
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        lappend stages [list $inst [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }

    # Choose the slowest cells first
    set covered 0.0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      if {$covered >= $deficit} break
      lassign $stage inst delay
      set name [$inst getName]
      if {[dict exists $chosen $name]} {
        set covered [expr {$covered + $saving * $delay}]
        continue
      }
      if {![data_cell $inst]} continue
      set twin [slvt_twin [$inst getMaster]]
      if {$twin eq "" || [dict size $swapped] + [dict size $chosen] >= $budget} continue
      dict set chosen $name $twin
      set covered [expr {$covered + $saving * $delay}]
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
  report_step "pass $pass"
  puts "  [llength $ends] endpoints under $target ps, [dict size $chosen] cells swapped, $stuck paths without enough candidates"
  if {[dict size $chosen] == 0} break
}

# Report and write
set list [open [file rootname $::env(IME_ECO_OUT)]_swaps.txt w]
dict for {name masters} $swapped {
  puts $list "$name $masters"
}
close $list
set counts [count_changes $before]
puts "round 1 changes: $counts"
report_step "round 1"
write_step $::env(IME_ECO_OUT)
