source [file join [file dirname [info script]] .. common stage.tcl]

open_stage {slow fast}
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  [setting ROUTING_LAYER_ADJUSTMENT]
set reports [setting REPORTS_DIR]/[file tail [setting STAGE_OUTPUT]]

global_route -verbose -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
reread_constraints
estimate_parasitics -global_routing

# repair on the routes' parasitics, then the changed cells are legalized
# and their nets routed again
repair_design
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
repair_hold [setting HOLD_SLACK_MARGIN]
global_route -start_incremental
detailed_placement
global_route -verbose -end_incremental -congestion_report_file $reports.congestion_incremental.rpt
check_placement
global_connect

# antennas, by the technology's rules
set antennas [check_antennas -report_file $reports.antenna.rpt]
if {$antennas} {
  repair_antennas
  global_connect
  set antennas [check_antennas -report_file $reports.antenna.rpt]
}

estimate_parasitics -global_routing
check_supplies
report_stage [dict merge [clock_metrics] [list antenna_violations $antennas]]
save_stage
