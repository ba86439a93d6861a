# ASAP7 views and flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [info script]]
set lib_dir $platform_dir/lib/NLDM

# Select flavours and corner
# LVT carries the logic, flops and clock tree. RVT is read for the clock gate
# that the RTL wrapper instantiates. SLVT stays out until the stepping ECO.
set flavours {L R}
proc liberty_files {corner flavours} {
  global lib_dir
  set names {}
  foreach flavour $flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    lappend names \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $names
}
set sram_lib $lib_dir/fakeram7_64x256.lib
set sram_lef $platform_dir/lef/fakeram7_64x256.lef
set sram_master fakeram7_64x256

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the small xp cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M4-M7

# Copy a sequential view without the clock gates' falling-arc condition
# With the gate held open in shift mode, that condition leaves OpenSTA no
# rising edge behind the gate. Sign-off reads the views the same way, so
# those registers stay timed.
proc timing_view {lib} {
  if {![string match *_SEQ_* $lib]} {
    return $lib
  }
  set copies $::env(IME_OUT)/liberty
  file mkdir $copies
  set file [open $lib]
  set text [read $file]
  close $file
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $copies/[file tail $lib]
  set file [open $copy.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.[pid] $copy
  return $copy
}

# Read timing views of one corner
proc read_libraries {corner} {
  global flavours sram_lib
  foreach lib [liberty_files $corner $flavours] {
    read_liberty [timing_view $lib]
  }
  read_liberty $sram_lib
}

# Read timing views of setup and hold corners
# Setup is repaired at SS and hold at FF in one session, so that neither
# repair undoes the other.
proc read_corners {} {
  global flavours sram_lib
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [liberty_files $corner $flavours] {
      read_liberty -corner $corner [timing_view $lib]
    }
    read_liberty -corner $corner $sram_lib
  }
}

# Time the built tree in the flow mode
# Port budgets then count from the registers' mean clock arrival. The flow
# mode leaves scan_en and scan_mode free so that shift paths are repaired,
# but it would also time their own fanout trees (13,600 pins) at the core
# period. Both are constant in every sign-off mode, so paths from them are
# left untimed here.
proc time_built_tree {} {
  global platform_dir flow_dir
  set ::env(IME_MODE) flow
  set ::clock_tree_built 1
  read_sdc $flow_dir/ime.sdc
  set_propagated_clock [all_clocks]
  set_false_path -from [get_ports {scan_en scan_mode}]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Report setup slack at SS and hold slack at FF
proc say_slack {stage} {
  set slow [sta::find_scene SS]
  set fast [sta::find_scene FF]
  puts [format "%-10s setup SS %.1f ps (TNS %.1f), hold FF %.1f ps (TNS %.1f)" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}

# Read the physical views
proc read_physical {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
}

# Power grid straps shared by the grid and the pin placement
# M6 pairs every 8.64 um take about a tenth of the M6 tracks over the SRAMs.
set m6_strap {width 0.288 spacing 0.096 pitch 8.64 offset 2.7}
