source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage {slow fast}
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
estimate_parasitics -placement

# a buffer at every port, so that the top's wires load no register
buffer_ports -inputs -outputs -buffer_cell [setting PORT_BUFFER_CELL]
detailed_placement

# The skew is bounded, because the port budgets count from the mean arrival
# and the port registers must lie within 30 ps of it.
clock_tree_synthesis -buf_list [setting CTS_BUFFERS] -root_buf [setting CTS_ROOT_BUFFER] \
  -max_skew [setting CTS_MAX_SKEW] -max_slew [setting CTS_MAX_SLEW]
detailed_placement

# budgets follow the tree
estimate_parasitics -placement
reread_constraints
estimate_parasitics -placement

# slew and load, then setup and hold at both corners in both modes
repair_design
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
detailed_placement
estimate_parasitics -placement
repair_hold [setting HOLD_SLACK_MARGIN]
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
check_supplies
report_cts -out_file [setting REPORTS_DIR]/[file tail [setting STAGE_OUTPUT]].cts.rpt
report_stage [dict merge [clock_metrics] [scan_enable_tree]]
save_stage
