source [file join [file dirname [info script]] setup.tcl]

# detailed routing starts only from a global route whose overflow is within
# ROUTE_OVERFLOW_LIMIT
set metrics [file join [setting REPORTS_DIR] [file tail [file rootname [setting STAGE_INPUT]]].metrics]
set stream [open $metrics]
set groute [read $stream]
close $stream
if {![regexp {\noverflow (\d+)} $groute -> overflow] || $overflow > [setting ROUTE_OVERFLOW_LIMIT]} {
  error "the global route in $metrics has more overflow than [setting ROUTE_OVERFLOW_LIMIT], or no figure of it"
}

open_top_stage {slow fast}
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set reports [setting REPORTS_DIR]/[file tail [setting STAGE_OUTPUT]]

detailed_route -output_drc $reports.drc.rpt -droute_end_iter [setting DETAILED_ROUTE_ITERATIONS] \
  -droute_time_limit [setting DETAILED_ROUTE_SECONDS] -verbose 1
set antennas [check_antennas -report_file $reports.antenna.rpt]
check_placement
global_connect
check_supplies

# the database is written before extraction, which drops the router's
# patches
save_stage
set_extraction_rules_file [setting RCX_RULES]
extract_parasitics -for_timing
reread_constraints
report_stage [dict merge [clock_metrics] [list antenna_violations $antennas]]
