source [file join [file dirname [info script]] setup.tcl]

open_top_stage

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 rise on M5 straps to the M8 and M9 mesh, which is the
# grid's pin layer. M6 and M7 stay free for signals except over the tiles.
define_pdn_grid -name core -voltage_domains CORE -pins [setting PDN_PIN_LAYER]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The tool's own via arrays break the deck's V6 and V8 spacing. Seven rows
# of cuts at most keep the via stack's M6 and M7 metal under the deck's
# largest vertical width on M6 (0.64 um), where the full 2 um of an M8
# strap would not. Metal that short must not be an even multiple of the
# minimum width across, which cuts at 0.08 um give on M7 (0.192 um) and
# cuts at 0.09 um do not.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.09 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tile's grid ends in M6 straps. M7 straps cross them and meet the M8
# straps of the mesh.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo 0.5
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.09
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.08

# srams
# Their supply pins run across them on M4. M5 straps cross the pins and
# rise to the M8 straps. The via stacks up to M8 close the M6 tracks under
# the M8 straps whatever the straps' pitch, and M6 is the only layer on
# which the wires of the second bank column cross the first. The stacks are
# capped at seven rows of cuts, so the drop is set by their number: at
# 1.68 um the SRAMs at the die's east edge, farthest from a VDD bump, drop
# 1.12% where 3.36 um gave 1.51%.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $bank_master $staging_master] -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width 0.504 -spacing 0.336 -pitch 1.68 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.09 -max_rows 7

pdngen -failed_via_report [setting REPORTS_DIR]/[file tail [setting STAGE_OUTPUT]].failed_vias.rpt

check_supplies
save_stage
