source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_top_stage

# every flop but the synchronizers and the core reset's copy in clk_reg
# becomes its scan twin, and every clock gate's test enable is on scan_en
scan_swap
global_connect
check_supplies 0

report_stage
save_stage
