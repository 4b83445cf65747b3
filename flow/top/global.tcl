source [file join [file dirname [info script]] setup.tcl]

open_top_stage
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# The tiles and SRAMs stay fixed. The density is held low so that the bank
# switches spread along their channels instead of piling up at the tiles'
# pin edges.
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY] -pad_left 1 -pad_right 1

save_stage
estimate_parasitics -placement
report_stage
