source $::env(TOP_FLOW)/load.tcl
load_design

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $pdn_rail_width_um -pitch $pdn_rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $pdn_rail_width_um -pitch $pdn_rail_pitch_um -offset 0 -followpins
# the vertical straps are counted from the east edge, so that they keep their places against the macro column,
# whose rows draw the most current between few straps: counted from the west edge, a narrower bank row moves them
# against the column, and 1.3 um took the top's drop from 1.7% to 2.1% beside the patch queue's register file
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach layer {M5 M7 M9} {
  set strap [set pdn_[string tolower $layer]]
  dict set strap offset [format %.3f [expr {fmod($die_width - [dict get $strap east_offset], [dict get $strap pitch])}]]
  set pdn_[string tolower $layer] [dict remove $strap east_offset]
}

foreach layer {M5 M6 M7 M8 M9} {
  set strap [set pdn_[string tolower $layer]]
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default via arrays between M6 and M7, and M8 and M9, break the cut spacing of the kit
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# the banks bring their grid up to M6 pins, which the M7 straps take over
set bank_master [[[ord::get_db_block] findInst [lindex $fp_bank_instances 0]] getMaster]
define_pdn_grid -macro -cells [$bank_master getName] -name banks -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7

# the srams have M4 supply pins under the M5 straps
define_pdn_grid -macro -cells $top_macros -name srams -voltage_domains CORE \
  -halo [lrepeat 4 $tap_halo_um]
add_pdn_stripe -grid srams -layer M5 -width [dict get $pdn_sram_m5 width] -spacing [dict get $pdn_sram_m5 spacing] \
  -pitch [dict get $pdn_sram_m5 pitch] -offset [dict get $pdn_sram_m5 offset]
add_pdn_stripe -grid srams -layer M6 -width [dict get $pdn_sram_m6 width] -spacing [dict get $pdn_sram_m6 spacing] \
  -pitch [dict get $pdn_sram_m6 pitch] -offset [dict get $pdn_sram_m6 offset]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
