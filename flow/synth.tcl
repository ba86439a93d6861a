# Synthesis of ime

yosys -import
source [file dirname [info script]]/platform.tcl

set out $::env(IME_OUT)
set reports $out/reports
file mkdir $reports
set rtl_files $::env(IME_RTL)

# Map against the slow corner
set synth_libs [liberty_files SS L]
set dff_lib [lindex $synth_libs end]
set map_lib_args {}
foreach lib $synth_libs {
  lappend map_lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Read cells and SRAM as black boxes
foreach lib [liberty_files SS $flavours] {
  read_liberty -lib $lib
}
read_liberty -lib $sram_lib
set stat_lib_args [list -liberty $sram_lib]
foreach lib [liberty_files SS $flavours] {
  lappend stat_lib_args -liberty $lib
}

# Read RTL
foreach file $rtl_files {
  read_verilog -defer -sv $file
}
hierarchy -check -top ime

# Drop immediate assertions
chformal -remove

# Run coarse synthesis on the hierarchy
synth -top ime -run :fine
opt_clean -purge
design -save coarse

# Count cells by unit
# Each unit is mapped alone for the count only. The netlist below is mapped flat.
if {$::env(IME_UNIT_STAT) == 1} {
  synth -top ime -run fine:check -extra-map +/choices/kogge-stone.v
  dfflibmap {*}$dont_use_args -liberty $dff_lib
  abc {*}$map_lib_args \
    {*}$dont_use_args
  opt_clean -purge
  tee -o $reports/synth_units.txt stat -top ime {*}$stat_lib_args
  design -load coarse
}

# Flatten and map
# Carries use Yosys's Kogge-Stone prefix network, which took 22 ps off the
# worst unplaced path against the ripple map for 0.1% more area.
flatten
synth -top ime -run fine:check -extra-map +/choices/kogge-stone.v
opt -purge

# Keep register names from the RTL
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to cells with a scan twin
dfflibmap {*}$dont_use_args -liberty $dff_lib
opt

# Map logic for the stepping period
set abc_constr $out/abc.constr
set f [open $abc_constr w]
puts $f "set_driving_cell BUFx2_ASAP7_75t_L"
puts $f "set_load 3.9"
close $f
setundef -zero

# The stock script leaves adders as MAJ ripple chains and a 49-load register
# unbuffered. Rounds of SOP balancing with buffering and sizing took the merge
# unit's worst unplaced path from -602 to +9 ps at 857.6 ps.
abc -D $::env(IME_ABC_PERIOD) -constr $abc_constr \
  -script [file dirname [info script]]/abc_speed.script \
  {*}$map_lib_args \
  {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat -top ime {*}$stat_lib_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
