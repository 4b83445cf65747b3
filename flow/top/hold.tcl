source [file join [file dirname [info script]] setup.tcl]

open_top_stage {slow fast}
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set reports [setting REPORTS_DIR]/[file tail [setting STAGE_OUTPUT]]
set block [ord::get_db_block]

# timing on the routed wires as sign-off extracts them, every corner from
# the one file
reread_constraints
foreach scene [flow_scenes] {
  read_spef -corner $scene [setting HOLD_SPEF]
}

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# hold repair to ROUTED_HOLD_MARGIN on sign-off's parasitics
global_route -start_incremental
repair_hold [setting ROUTED_HOLD_MARGIN] -skip_cell_moves
detailed_placement
check_placement

# wires of every net on an added, moved or resized cell
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold: $added cells added, $changed moved or resized, [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $reports.drc.rpt -droute_end_iter [setting DETAILED_ROUTE_ITERATIONS] \
  -droute_time_limit [setting DETAILED_ROUTE_SECONDS] -verbose 1
set antennas [check_antennas -report_file $reports.antenna.rpt]
check_placement
global_connect
check_supplies

# the router's own extraction of the new wires; the report on sign-off's
# extraction is made by the level's routed-timing target
save_stage
set_extraction_rules_file [setting RCX_RULES]
extract_parasitics -for_timing
reread_constraints
report_stage [dict merge [clock_metrics] [list antenna_violations $antennas hold_cells_added $added \
  hold_cells_changed $changed hold_nets_rerouted [dict size $touched]]]
