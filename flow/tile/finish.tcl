source [file join [file dirname [info script]] .. common stage.tcl]

open_stage {slow fast typical}
set output [setting STAGE_OUTPUT]
set reports [setting REPORTS_DIR]/[file tail $output]

# every gap in the rows filled, the taps kept
filler_placement [setting FILL_CELLS]
global_connect
check_placement
check_supplies

save_stage
set_extraction_rules_file [setting RCX_RULES]
extract_parasitics -for_timing
write_spef $output.spef
reread_constraints

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_stage [clock_metrics]
