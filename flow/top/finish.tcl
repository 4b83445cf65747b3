source [file join [file dirname [info script]] setup.tcl]

open_top_stage {slow fast}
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

# slew at every clock input of the tree, its gates, the registers and the
# macros, at every corner
proc clock_pin_slew {} {
  set metrics {}
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  foreach scene [flow_scenes] {
    set_scene $scene
    set worst 0.0
    set where ""
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
    dict set metrics ${scene}_clock_pin_slew_ps [format %.1f $worst]
    puts "$scene: clock pin slew $worst ps at $where"
  }
  return $metrics
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_stage [dict merge [clock_metrics] [clock_pin_slew]]
