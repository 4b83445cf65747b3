source [file join [file dirname [info script]] setup.tcl]

# one corner a session, or the fast view would take the slow corner's clock
# to output
set corner [setting VIEW_CORNER]
set upper [string toupper $corner]
set tile_lib [expr {$corner eq "typical" ? [setting TILE_TYPICAL_LIB] : [setting TILE_${upper}_LIB]}]
foreach lib [concat [setting ${upper}_LIB_FILES] [setting SRAM_LIBS] $tile_lib] {
  read_liberty $lib
}
read_db [setting STAGE_INPUT]
source [setting SET_RC_TCL]
read_spef [setting VIEW_SPEF]

# The functional constraints without their driving cells, which the model
# would count into every arc of the clock ports and which name the slow
# library. The tree is built, so the clocks are propagated.
set source [open [file join [setting SDC_DIR] func.sdc]]
set text [read $source]
close $source
set filtered [file join [setting REPORTS_DIR] handoff_views_$corner.sdc]
set stream [open $filtered w]
puts $stream [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}] \n]
close $stream
set ::clock_tree_built 1
read_sdc $filtered

report_clock_latency -digits 1
write_timing_model -library_name [setting DESIGN_NAME]_$corner -cell_name [setting DESIGN_NAME] \
  [setting VIEW_LIBRARY]
