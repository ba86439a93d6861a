# Power grid of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)

read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Offsets count to the centre of the first strap, VDD first. The M8 pairs
# sit between M6 pairs and reach down to M5 through small stacks, so M7 has
# no straps and the M6 tracks under M8 stay mostly free.
set m6_width [dict get $m6_strap width]
set m6_spacing [dict get $m6_strap spacing]
set m6_pitch [dict get $m6_strap pitch]
set m6_offset [dict get $m6_strap offset]
set m8_offset [expr {$m6_offset + 2.712}]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
# The M8 pairs stand every other M6 gap. The M5 straps carry the current
# of their 5.4 um column from row to M8, so their drop grows with the square
# of the M8 pitch; at four M6 pitches (34.56 um) the clocked-every-cycle
# alignment registers of strip S2 saw 4.2% of drop in run route-1. M8 is a
# supply layer only, and the stacks down to M5 take a few M6 and M7 tracks.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 \
  -pitch [expr {2 * $m6_pitch}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts of the upper vias
# pdngen's default arrays break the V6 spacing rule and the V8 shapes of the
# kit, so these pitches are set by hand.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAM supply pins on M4 from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/3_pdn.odb
