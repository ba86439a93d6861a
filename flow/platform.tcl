# ASAP7 views and flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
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

# Read timing views of one corner
# The clock gates' falling arc carries a condition that, with the gate held
# open in shift mode, leaves OpenSTA no rising edge behind the gate. A copy of
# each sequential view without that condition is read instead, as sign-off
# does, so that those registers stay timed.
proc read_libraries {corner} {
  global flavours sram_lib
  set copies $::env(IME_OUT)/liberty
  file mkdir $copies
  foreach lib [liberty_files $corner $flavours] {
    if {[string match *_SEQ_* $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set lib $copies/[file tail $lib]
      set file [open $lib.[pid] w]
      puts -nonewline $file $text
      close $file
      file rename -force $lib.[pid] $lib
    }
    read_liberty $lib
  }
  read_liberty $sram_lib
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
