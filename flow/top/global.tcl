source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] chains.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

open_top_stage
set hook [file join [setting TOOL_HOOKS] top_global.tcl]
if {[file exists $hook]} {
  source $hook
}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
foreach {layers adjustment} [setting ROUTING_LAYER_ADJUSTMENT] {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The tiles and SRAMs stay fixed. The density is held low so that the bank
# switches spread along their channels instead of piling up at the tiles'
# pin edges.
set density [setting PLACE_DENSITY]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# a first placement gives the flops their places for the chains, and the
# logic its places for the spare groups
spare_insert
set tiles [lsort -command {apply {{a b} {expr {[tile_number $a] - [tile_number $b]}}}} [instances_of $tile_master]]
top_scan_stitch $tiles [setting STAGE_OUTPUT].chains
global_placement -incremental -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
check_constraints
check_macros
check_supplies 0
report_stage [scan_enable_tree]
save_stage
