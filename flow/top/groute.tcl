source [file join [file dirname [info script]] setup.tcl]

open_top_stage {slow fast}
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
foreach {layers adjustment} [setting ROUTING_LAYER_ADJUSTMENT] {
  set_global_routing_layer_adjustment $layers $adjustment
}
set reports [setting REPORTS_DIR]/[file tail [setting STAGE_OUTPUT]]

# Congestion is reported and counted, not fatal here, so that a trial can be
# judged from its routes. The detailed route refuses a route with overflow.
global_route -allow_congestion -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
reread_constraints
estimate_parasitics -global_routing

# Setup and hold repair on the routes' parasitics, then the changed cells
# are legalized and their nets routed again. Slew and load were repaired
# behind the tree. Repair of them here would buffer the nets into and over
# the tiles for sharper edges than their views ask, some 11,000 buffers that
# the channels between the rows cannot hold.
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
repair_hold [setting HOLD_SLACK_MARGIN]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion_incremental.rpt
check_placement
global_connect

# antennas, by the technology's rules
set antennas [check_antennas -report_file $reports.antenna.rpt]
if {$antennas} {
  repair_antennas
  global_connect
  set antennas [check_antennas -report_file $reports.antenna.rpt]
}

# overflow of the last route, from its congestion report
proc overflow {report} {
  set total 0
  set gcells 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr total [expr {$usage - $capacity}]
        incr gcells
      }
    }
    close $stream
  }
  return [list $total $gcells]
}
lassign [overflow $reports.congestion_incremental.rpt] total gcells

estimate_parasitics -global_routing
check_supplies
report_stage [dict merge [clock_metrics] [list antenna_violations $antennas overflow $total overflow_gcells $gcells]]
save_stage
