# Speed grade: leakage recovery

# Reads the closed database with its extraction at SS, TT and FF in the
# flow mode at 833.3 ps and swaps each SLVT cell back to its LVT twin where
# every path through the cell keeps at least 15 ps of setup slack at SS
# afterwards; otherwise the cell stays SLVT. Cells with the most slack go
# first, and each swap is timed before the next, with every delay found
# again: after a few swaps the incremental update left the session's worst
# slack at -1043.5 ps while the judgement of the same database read
# +5.1 ps (first run of this stage, run fast-1). The stepping's and the
# framing revision's SLVT cells are judged too. Leakage of the standard
# cells at TT and SS (the mean over each cell's Liberty states) is given
# before and after. A swap keeps the footprint and pins, so no wire
# changes; the result is extracted and judged again before the last stage.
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
set keep 15.0

source [file dirname [info script]]/leakage.tcl
set tables {}
foreach corner {TT SS} {
  dict set tables $corner [leakage_table $corner $flavours]
}

# Standard-cell leakage at a corner, in uW, and the SLVT count
proc leakage_uw {corner} {
  global tables
  set table [dict get $tables $corner]
  set sum 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $table $name]} {
      set sum [expr {$sum + [dict get $table $name]}]
    }
  }
  return [expr {$sum * 1e-6}]
}
proc slvt_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

open_routed $stage {SS TT FF}
say_round "closed"
set before_tt [leakage_uw TT]
set before_ss [leakage_uw SS]
set slvt [slvt_cells]
puts [format "before: %d SLVT cells, standard-cell leakage %.1f uW at TT, %.1f uW at SS" [llength $slvt] \
  $before_tt $before_ss]

# Worst setup slack through a cell, at its outputs, in ps
proc cell_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [timing_pin [$inst getName] [[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
source $flow_dir/clock_util.tcl

# Swap back, most slack first
set order [lsort -real -decreasing -index 1 [lmap inst $slvt {list $inst [cell_slack $inst]}]]
set recovered {}
foreach entry $order {
  lassign $entry inst slack
  if {$slack < $keep} continue
  set master [$inst getMaster]
  regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} lvt_name
  set lvt [[ord::get_db] findMaster $lvt_name]
  if {$lvt eq "NULL" || [$lvt getWidth] != [$master getWidth]} continue
  $inst swapMaster $lvt
  sta::delays_invalid
  set after [cell_slack $inst]
  if {$after < $keep} {
    $inst swapMaster $master
    sta::delays_invalid
    continue
  }
  lappend recovered [list [$inst getName] [$master getName] $lvt_name [format %.1f $slack] [format %.1f $after]]
}
set list [open $out/${result}_swaps.txt w]
foreach entry $recovered {
  puts $list $entry
}
close $list

say_round "recovered"
set after_tt [leakage_uw TT]
set after_ss [leakage_uw SS]
puts [format "after: %d SLVT cells (%d swapped back to LVT), standard-cell leakage %.1f uW at TT, %.1f uW at SS" \
  [llength [slvt_cells]] [llength $recovered] $after_tt $after_ss]
puts [format "leakage recovery: TT %.1f -> %.1f uW, SS %.1f -> %.1f uW" $before_tt $after_tt $before_ss $after_ss]
write_db $out/$result.odb
