source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

open_stage
set hook [file join [setting TOOL_HOOKS] tile_global.tcl]
if {[file exists $hook]} {
  source $hook
}

# a first placement gives the flops their places for the chains. Placement
# keeps no buffers or sizes of its own, which the repairs after the clock
# tree redo on the tree's timing.
global_placement -timing_driven -keep_resize_below_overflow 0 -density [setting PLACE_DENSITY]

# spare groups where the first placement put the logic, held in place, and
# their flops on the chains
spare_insert
scan_stitch [setting SCAN_CHAINS] [setting STAGE_OUTPUT].chains
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density [setting PLACE_DENSITY]
global_connect

estimate_parasitics -placement
check_constraints
check_macros
check_supplies 0
report_stage [scan_enable_tree]
save_stage
