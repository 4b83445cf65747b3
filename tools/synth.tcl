proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting DESIGN_NAME]
set results [setting RESULTS_DIR]
set reports [setting REPORTS_DIR $results]
file mkdir $results $reports

set_thread_count [setting THREADS 1]

# libraries, the macros' views last since the first sets the units
foreach lib [concat [setting SLOW_LIB_FILES] [setting ADDITIONAL_LIBS]] {
  read_liberty $lib
}
set_dont_use [concat [setting DONT_USE_CELLS] [setting NO_SCAN_TWIN] [setting SCAN_CELLS]]

# design
set options [list -top $top]
foreach parameter [setting VERILOG_TOP_PARAMS] {
  lappend options -parameter $parameter
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}[setting VERILOG_FILES]

# registers pair by name with the RTL and store its values, never their
# complements, so that sign-off's register-by-register checks follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# registers that share an enable go behind one gate up to CLOCK_GATE_MAX_BITS,
# where the gate's drive alone would split them into groups of six
set gating [list -cells [setting CLOCK_GATE_CELL]]
if {[setting CLOCK_GATE_MAX_BITS] ne ""} {
  lappend gating -max_bits [setting CLOCK_GATE_MAX_BITS]
}
set_clock_gating {*}$gating

read_sdc -read_dir /opt/signoff -read_dir [file dirname [setting SDC_FILE]] [setting SDC_FILE]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $results/1_synth.stages
write_hints $results/1_synth.stages

report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_stat.txt
write_netlist $results/1_synth.v
file copy -force [setting SDC_FILE] $results/1_synth.sdc

# threshold mix, against the specification's cap on SLVT
set counts [dict create R 0 L 0 SL 0]
set cells [get_cells *]
foreach cell $cells {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [llength $cells]
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
set report [open $reports/synth_vt.txt w]
puts $report [format "cells %d" $total]
foreach flavour {R L SL} {
  puts $report [format "%-3s %6d %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
close $report

set cap [setting SYNTH_SLVT_MAX_PCT 100]
if {$slvt_pct > $cap} {
  puts stderr [format "SLVT holds %.1f%% of the cells, over the cap of %s%%" $slvt_pct $cap]
  exit 1
}
