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

# one scene per mode at the slow corner
proc read_timing {} {
  foreach mode [setting SDC_MODES] {
    read_constraints $mode [file join [setting SDC_DIR] $mode.sdc]
  }
  foreach mode [setting SDC_MODES] {
    define_scene $mode -mode $mode -liberty [concat [setting SLOW_LIB_FILES] [setting ADDITIONAL_LIBS]]
  }
  source [setting SET_RC_TCL]
  set_dont_use [concat [setting DONT_USE_CELLS] [setting NO_SCAN_TWIN]]
}

# after the clock tree the budgets follow the tree's mean arrival at the
# registers, so the constraints are read again with the tree marked built.
proc reread_constraints {} {
  set ::clock_tree_built 1
  foreach mode [setting SDC_MODES] {
    read_constraints $mode [file join [setting SDC_DIR] $mode.sdc]
  }
}

proc open_stage {} {
  set input [setting STAGE_INPUT]
  foreach lib [concat [setting SLOW_LIB_FILES] [setting ADDITIONAL_LIBS]] {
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
  read_timing
}

proc save_stage {} {
  set output [setting STAGE_OUTPUT]
  write_db $output.odb
  write_def $output.def
  write_verilog -remove_cells [setting PHYSICAL_CELLS] $output.v
}

# each mode has its own scene. Cells are the logic cells; utilization counts
# taps and macros too, as sign-off does, and no fill.
proc stage_metrics {} {
  set metrics {}
  foreach mode [setting SDC_MODES] {
    set setup [worst_slack -max -scene $mode]
    set hold [worst_slack -min -scene $mode]
    dict set metrics ${mode}_setup_wns_ps [format %.1f [expr {min(0.0, $setup)}]]
    dict set metrics ${mode}_setup_tns_ps [format %.1f [total_negative_slack -max -scene $mode]]
    dict set metrics ${mode}_hold_wns_ps [format %.1f [expr {min(0.0, $hold)}]]
    dict set metrics ${mode}_hold_tns_ps [format %.1f [total_negative_slack -min -scene $mode]]
    dict set metrics ${mode}_setup_slack_ps [format %.1f $setup]
    dict set metrics ${mode}_hold_slack_ps [format %.1f $hold]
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

# figures and worst paths of the stage at the slow corner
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

  foreach mode [setting SDC_MODES] {
    report_checks -scenes $mode -path_delay max -group_path_count 10 -fields {fanout slew cap} \
      -digits 1 > $reports/$name.$mode.setup.rpt
    report_checks -scenes $mode -path_delay min -group_path_count 10 -digits 1 \
      > $reports/$name.$mode.hold.rpt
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
