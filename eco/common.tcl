# Shared steps of the stepping ECO rounds

source [file dirname [info script]]/../flow/platform.tcl
source [file dirname [info script]]/changes.tcl
set step_flavours {L R SL}
set sl_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Read a routed database with its extraction at every corner
# The SLVT cells join the database as a library of their own on the first
# round. Timing is the flow mode's, so that shift paths keep their hold
# margin, at the period that IME_CLK_PERIOD gives.
proc read_step {database spef} {
  global step_flavours sram_lib sl_lef
  if {![info exists ::env(IME_CLK_PERIOD)] || $::env(IME_CLK_PERIOD) != 857.6} {
    puts "ECO ERROR: IME_CLK_PERIOD must be 857.6"
    exit 1
  }
  read_db $database
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $sl_lef
  }
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach lib [liberty_files $corner $step_flavours] {
      read_liberty -corner $corner [timing_view $lib]
    }
    read_liberty -corner $corner $sram_lib
  }

  # Read the extraction ahead of the constraints
  # The port budgets count from the register nearest the mean clock arrival,
  # which the constraints choose when they are read.
  foreach corner {SS TT FF} {
    read_spef -corner $corner $spef
  }
  time_built_tree
}

# Report setup at SS and hold at every corner
proc report_step {label} {
  set slow [sta::find_scene SS]
  set failing [llength [find_timing_paths -path_delay max -scenes SS \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "%-10s setup SS %.1f ps (TNS %.1f, %d endpoints), hold SS %.1f TT %.1f FF %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] $failing \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene TT] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]]
}

# Note each cell's master and place
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Count the cells that differ from a noted state by kind
# Taps, fill and decap are left out, as in the touched-instance check.
proc count_changes {before} {
  set base [dict filter $before script {name state} {expr {![physical_only [lindex $state 0]]}}]
  set now [dict filter [cell_states] script {name state} {expr {![physical_only [lindex $state 0]]}}]
  return [compare_cells $base $now]
}

proc physical_only {master_name} {
  return [regexp {^(TAPCELL|DECAP|FILLER)} $master_name]
}

# Find the SLVT twin of an LVT cell
# Both flavours share the footprint and pins, so a swap leaves the
# placement and the routing as they are.
proc slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
    return ""
  }
  return $other
}

# Cells of the data path that a round may change
# Flops, clock gates, the clock network, ties and the hold delay cells stay
# as they are.
proc data_cell {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(ICG|TIE|HB|DECAP|FILLER|TAPCELL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Write the round's database, DEF and netlist
proc write_step {database} {
  set base [file rootname $database]
  write_db $base.odb.new
  file rename -force $base.odb.new $base.odb
  write_def $base.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[physical_only [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $base.v
}
