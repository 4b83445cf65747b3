source flow/common/stage.tcl

set corner [setting FLAT_CORNER]
set output [setting FLAT_OUTPUT]
file mkdir $output

# libraries of the one corner, then the SRAMs' typical views
foreach lib [concat [setting [string toupper $corner]_LIB_FILES] [setting SRAM_LIBS]] {
  read_liberty $lib
}

# both levels' routed netlists, linked from the top with their hierarchy
# kept, as the tile's parasitics are read into each instance. The shell must
# link from Liberty alone: reading abstracts makes it link into a database.
read_verilog [setting FLAT_TILE_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design [setting DESIGN_NAME]

# parasitics of the top, and of the tile once per instance. The tile has one
# extraction, which stands for both corners.
read_spef [setting FLAT_TOP_SPEF]
set tiles [lsort [get_cells u_tile*]]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [setting FLAT_TILE_SPEF]
}

# functional mode with the tree built
set ::clock_tree_built 1
read_constraints func [file join [setting SDC_DIR] func.sdc]
set_propagated_clock [all_clocks]

# extra margin, only to show that a failure is caught
set extra 0
if {[info exists ::env(FLAT_EXTRA_UNCERTAINTY)] && $::env(FLAT_EXTRA_UNCERTAINTY) ne ""} {
  set extra $::env(FLAT_EXTRA_UNCERTAINTY)
}
if {$extra != 0} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {27 + $extra}] $clock
  }
}

proc worst {delay args} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return {}
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# tile boundary and SRAM inputs
set boundary [get_pins -of_objects $tiles]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeregfile_* || ref_name =~ fakeram_*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]

set figures [dict create]
dict set figures hold_ps [worst min]
dict set figures hold_boundary_ps [worst min -through $boundary]
dict set figures hold_sram_ps [worst min -to $sram_inputs]
if {$corner eq "slow"} {
  dict set figures setup_ps [worst max]
  dict set figures setup_boundary_ps [worst max -through $boundary]
}

# reports
set report [file join $output report.txt]
with_output_to_variable text {
  puts "corner $corner, tiles [llength $tiles], SRAMs [llength $srams], extra setup uncertainty $extra ps"
  if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
      -format end -digits 1
    report_checks -path_delay max -through $boundary -fields {slew cap} -digits 1
  }
  report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1
  report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay min -to $sram_inputs -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay min -to $sram_inputs -fields {slew cap} -digits 1
  report_tns -digits 1
}
set handle [open $report w]
puts $handle $text
close $handle

# figures, then the verdict
set failed {}
set handle [open [file join $output figures.txt] w]
dict for {name value} $figures {
  if {$value eq ""} {
    set failed "$name has no path"
    puts "$name none"
    puts $handle "$name none"
    continue
  }
  puts [format "%s %.1f" $name $value]
  puts $handle [format "%s %.1f" $name $value]
  if {$value < 0} {
    lappend failed $name
  }
}
close $handle

if {[llength $failed]} {
  puts "flat timing at $corner: FAIL ($failed)"
  exit 1
}
puts "flat timing at $corner: PASS"
