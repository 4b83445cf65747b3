source [file join [file dirname [info script]] stage.tcl]

# one corner a session, or the fast view would take the slow corner's clock
# to output.
set corner [setting VIEW_CORNER]
set libs [setting [string toupper $corner]_LIB_FILES]
foreach lib [concat $libs [setting ADDITIONAL_LIBS]] {
  read_liberty $lib
}
read_db [setting STAGE_INPUT]

# the functional constraints without their driving cells, which the timing
# model would count into every arc of the clock port and which name the slow
# library.
set source [open [file join [setting SDC_DIR] func.sdc]]
set text [read $source]
close $source
set filtered [file join [setting REPORTS_DIR] views_$corner.sdc]
set stream [open $filtered w]
puts $stream [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}] \n]
close $stream
read_sdc $filtered
source [setting SET_RC_TCL]
estimate_parasitics -placement

write_timing_model -library_name [setting DESIGN_NAME]_$corner -cell_name [setting DESIGN_NAME] \
  [file join [setting RESULTS_DIR] [setting DESIGN_NAME]_$corner.lib]
