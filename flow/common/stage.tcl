proc setting {name} {
  if {![info exists ::env($name)]} {
    error "setting $name is not given"
  }
  return $::env($name)
}

# a query in the constraints that finds nothing is an error, not a warning,
# so that a constraint never silently falls away. Queries with -quiet and
# those on objects (as in signoff's own procedures) are left alone.
proc read_constraints {mode file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {![llength $found] && ![string match *-quiet* $args] && ![string match *-of_objects* $args]} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  try {
    read_sdc -mode $mode $file
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::flow_$query ::$query
    }
  }
}

# one scene per mode and corner. The slow corner's scenes take the mode's
# name, the others add the corner's (func_fast).
proc read_timing {{corners slow}} {
  foreach mode [setting SDC_MODES] {
    read_constraints $mode [file join [setting SDC_DIR] $mode.sdc]
  }
  set ::flow_scenes {}
  foreach corner $corners {
    set libs [concat [setting [string toupper $corner]_LIB_FILES] [setting ADDITIONAL_LIBS]]
    foreach mode [setting SDC_MODES] {
      set scene [expr {$corner eq "slow" ? $mode : "${mode}_$corner"}]
      define_scene $scene -mode $mode -liberty $libs
      lappend ::flow_scenes $scene
    }
  }
  source [setting SET_RC_TCL]
  set_dont_use [concat [setting DONT_USE_CELLS] [setting NO_SCAN_TWIN]]
}

proc flow_scenes {} {
  if {[info exists ::flow_scenes]} {
    return $::flow_scenes
  }
  return [setting SDC_MODES]
}

# after the clock tree the budgets follow the tree's mean arrival at the
# registers, so the constraints are read again with the tree marked built.
proc reread_constraints {} {
  set ::clock_tree_built 1
  foreach mode [setting SDC_MODES] {
    read_constraints $mode [file join [setting SDC_DIR] $mode.sdc]
  }
}

proc open_stage {{corners slow}} {
  set input [setting STAGE_INPUT]
  foreach corner $corners {
    foreach lib [setting [string toupper $corner]_LIB_FILES] {
      read_liberty $lib
    }
  }
  foreach lib [setting ADDITIONAL_LIBS] {
    read_liberty $lib
  }
  if {[file extension $input] eq ".v"} {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
      read_lef $lef
    }
    read_verilog $input
    link_design [setting DESIGN_NAME]
  } else {
    read_db $input
  }
  read_timing $corners
}

proc save_stage {} {
  set output [setting STAGE_OUTPUT]
  write_db $output.odb
  write_def $output.def
  write_verilog -remove_cells [setting PHYSICAL_CELLS] $output.v
}

# figures of each scene. Cells are the logic cells; utilization counts
# taps and macros too, as sign-off does, and no fill.
proc stage_metrics {} {
  set metrics {}
  foreach scene [flow_scenes] {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    dict set metrics ${scene}_setup_wns_ps [format %.1f [expr {min(0.0, $setup)}]]
    dict set metrics ${scene}_setup_tns_ps [format %.1f [total_negative_slack -max -scene $scene]]
    dict set metrics ${scene}_hold_wns_ps [format %.1f [expr {min(0.0, $hold)}]]
    dict set metrics ${scene}_hold_tns_ps [format %.1f [total_negative_slack -min -scene $scene]]
    dict set metrics ${scene}_setup_slack_ps [format %.1f $setup]
    dict set metrics ${scene}_hold_slack_ps [format %.1f $hold]
  }
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set flavours [dict create R 0 L 0 SL 0]
  set physical 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      continue
    }
    if {[string match BLOCK* $type] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set physical [expr {$physical + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  dict set metrics cells $cells
  dict set metrics cell_area_um2 [format %.1f $area]
  dict set metrics core_area_um2 [format %.1f $core_area]
  dict set metrics utilization_pct [format %.2f [expr {100.0 * ($area + $physical) / $core_area}]]
  foreach flavour {R L SL} {
    dict set metrics ${flavour}vt_pct [format %.1f [expr {$cells ? 100.0 * [dict get $flavours $flavour] / $cells : 0.0}]]
  }
  return $metrics
}

# earliest and latest arrival at the register clock pins of each scene,
# derates included, and the clock reports
proc clock_metrics {} {
  set metrics {}
  set report [file join [setting REPORTS_DIR] [file tail [setting STAGE_OUTPUT]].clock.rpt]
  set stream [open $report w]
  foreach scene [flow_scenes] {
    with_output_to_variable latency {report_clock_latency -scenes $scene -digits 1}
    with_output_to_variable setup {report_clock_skew -scenes $scene -digits 1}
    with_output_to_variable hold {report_clock_skew -hold -scenes $scene -digits 1}
    puts $stream "scene $scene\n$latency\n$setup\n$hold"
    if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $latency -> early late skew]} {
      dict set metrics ${scene}_clock_latency_ps "$early:$late"
      dict set metrics ${scene}_clock_skew_ps $skew
    }
  }
  close $stream
  return $metrics
}

# figures and worst paths of the stage in each scene
proc report_stage {{extra {}}} {
  set output [setting STAGE_OUTPUT]
  set name [file tail $output]
  set reports [setting REPORTS_DIR]
  file mkdir $reports

  set metrics [dict merge [stage_metrics] $extra]
  set stream [open $reports/$name.metrics w]
  dict for {key value} $metrics {
    puts $stream "$key $value"
  }
  close $stream

  foreach scene [flow_scenes] {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {fanout slew cap} \
      -digits 1 > $reports/$name.$scene.setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1 \
      > $reports/$name.$scene.hold.rpt
  }
  report_cell_usage > $reports/$name.cells.rpt
  puts "$name: [join [lmap {key value} $metrics {string cat $key=$value}] { }]"
}

# a check of the run that fails stops the stage, and so the build.
proc check_constraints {} {
  foreach mode [setting SDC_MODES] {
    set_mode $mode
    set report [file join [setting REPORTS_DIR] [file tail [setting STAGE_OUTPUT]].$mode.check_setup.rpt]
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report]
    if {!$clean} {
      error "constraints of mode $mode leave endpoints untimed, see $report"
    }
  }
}

# macros inside the core, on the placement grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] {}]
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the placement grid"
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} {
        continue
      }
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# every supply pin on its net, and each net a connected grid; before the
# cells are legal on their rows only the grid itself is checked
proc check_supplies {{cells_legal 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
          lappend open [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on their net, such as [lrange $open 0 4]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$cells_legal ? {} : {-floorplanning}}]
      if {[catch {check_power_grid -net [$net getName] {*}$options} fault]} {
        error "supply [$net getName] is not one connected grid: $fault"
      }
    }
  }
}

# Hold repair may take the library's hold buffers, which the platform keeps
# from every other use. One of them holds a port or scan path where two or
# three of the smallest plain buffers did.
proc repair_hold {margin args} {
  set cells [setting HOLD_BUFFER_CELLS]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $cells
}
