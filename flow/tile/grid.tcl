source [file join [file dirname [info script]] .. common stage.tcl]

open_stage

# taps, also at the row ends
tapcell -distance [setting TAPCELL_DISTANCE] -tapcell_master [setting TAP_CELL_NAME] \
  -endcap_master [setting TAP_CELL_NAME]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails along the rows, M5 straps up and M6 straps across. The M6
# straps are the tile's supply pins, which the top's M7 straps cross and
# join. Straps of both nets alternate at half the pitch.
define_pdn_grid -name tile -voltage_domains CORE -pins [setting PDN_PIN_LAYER]
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35

# The pattern can leave one net's last strap up to a pitch short of the east
# edge, where the bank ports' registers and buffers stand. There the rails
# alone carried the current, and the drop reached 0.53% with VDD 5.2 um
# short. That net gets one more strap near the edge.
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
set last [expr {int(floor(($core_width - 1.35 - 0.12) / 2.7))}]
foreach net {VSS VDD} parity {0 1} {
  set index [expr {$last % 2 == $parity ? $last : $last - 1}]
  if {$core_width - (1.35 + 2.7 * $index) > 2.7} {
    add_pdn_stripe -grid tile -layer M5 -width 0.12 -pitch 5.4 -offset [expr {$core_width - 1.35}] \
      -number_of_straps 1 -nets $net
  }
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_supplies 0
report_stage
save_stage
