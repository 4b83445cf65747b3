source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage
scan_swap
global_connect

report_stage
save_stage
