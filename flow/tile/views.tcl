source [file join [file dirname [info script]] .. common stage.tcl]

# one corner a session, or the fast view would take the slow corner's clock
# to output
set corner [setting VIEW_CORNER]
foreach lib [concat [setting [string toupper $corner]_LIB_FILES] [setting ADDITIONAL_LIBS]] {
  read_liberty $lib
}
read_db [setting STAGE_INPUT]
source [setting SET_RC_TCL]
set_extraction_rules_file [setting RCX_RULES]
extract_parasitics -for_timing

# The functional constraints without their driving cells, which the model
# would count into every arc of the clock port and which name the slow
# library. The tree is built, so the clock is propagated.
set source [open [file join [setting SDC_DIR] func.sdc]]
set text [read $source]
close $source
set filtered [file join [setting REPORTS_DIR] final_views_$corner.sdc]
set stream [open $filtered w]
puts $stream [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}] \n]
close $stream
set ::clock_tree_built 1
read_sdc $filtered

# slew at every clock input of the tree, its gates and the registers
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
set stream [open [file join [setting REPORTS_DIR] final_views_$corner.clock_slew.rpt] w]
puts $stream "clock inputs [llength $slews]"
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 19] {
  puts $stream [format "%6.1f ps  %s" {*}$entry]
}
close $stream

report_clock_latency -digits 1
write_timing_model -library_name [setting DESIGN_NAME]_$corner -cell_name [setting DESIGN_NAME] \
  [setting VIEW_LIBRARY]
