source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage
estimate_parasitics -placement

# slew, load and fanout, with a tree for scan_en too, which func holds at 0
repair_design -case_ports
detailed_placement

# setup at the slow corner in both modes
repair_timing -setup
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
check_supplies
report_stage [scan_enable_tree]
save_stage
