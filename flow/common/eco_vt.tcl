source [file join [file dirname [info script]] stage.tcl]
source [setting ECO_SOURCE]

[setting ECO_OPEN] {slow fast}
reread_constraints
foreach scene [flow_scenes] {
  read_spef -corner $scene [setting STAGE_SPEF]
}
set output [setting STAGE_OUTPUT]
file mkdir [file dirname $output] [setting REPORTS_DIR]
set report [open $output.vt.rpt w]

proc vt_mix {} {
  set mix [dict create cells 0 R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match BLOCK* $type] || [string match ENDCAP* $type]} {
      continue
    }
    dict incr mix cells
    if {[regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr mix $flavour
    }
  }
  return $mix
}

# leakage of the cells and of the macros, which the recovery leaves alone
proc leakage_uw {scene} {
  with_output_to_variable text {report_power -scene $scene -digits 4}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macros]} {
    error "no leakage in the power report of scene $scene"
  }
  return [list [expr {($total - $macros) * 1e6}] [expr {$macros * 1e6}]]
}

proc worst_slacks {} {
  set slacks {}
  foreach scene [flow_scenes] {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}

proc report_figures {stream label} {
  set mix [vt_mix]
  set cells [dict get $mix cells]
  puts $stream "$label: cells $cells"
  foreach flavour {R L SL} {
    set count [dict get $mix $flavour]
    puts $stream [format "  %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  foreach scene [flow_scenes] {
    lassign [dict get [worst_slacks] $scene] setup hold
    lassign [leakage_uw $scene] cells_uw macros_uw
    puts $stream [format "  %-12s setup %8.1f ps  hold %6.1f ps  leakage %8.2f uW, macros %8.2f uW" \
      $scene $setup $hold $cells_uw $macros_uw]
  }
  flush $stream
}

# worst slack through a cell or its drivers, over every scene
proc cell_slack {name side {pins all}} {
  set worst 1e30
  foreach pin [expr {$pins eq "own" ? $::own_pins($name) : $::cell_pins($name)}] {
    set slack [get_property $pin slack_$side]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc electrical_cells {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set cells {}
  foreach word [regexp -all -inline {\S+/\S+} $text] {
    set pin [get_pins -quiet $word]
    if {$pin eq ""} {
      continue
    }
    lappend cells [get_full_name [get_cells -of_objects $pin]]
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      lappend cells [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $cells]
}

report_figures $report before
set before [worst_slacks]
set setup_limit [setting ECO_SETUP_MARGIN]
set hold_limit [setting ECO_HOLD_MARGIN]
dict for {scene slacks} $before {
  set setup_limit [expr {min($setup_limit, [lindex $slacks 0])}]
  set hold_limit [expr {min($hold_limit, [lindex $slacks 1])}]
}
puts $report [format "limits: setup %.1f ps, hold %.1f ps" $setup_limit $hold_limit]
set electrical_before [llength [electrical_cells]]

# Candidates are the logic cells below the highest threshold, registers
# included. The clock tree's buffers, inverters and gates stay as they are,
# so that the tree keeps the arrivals that it was balanced for. A register's
# clock pin load differs by a few hundredths of a fF between flavours, which
# the guard below covers.
set up {SL L L R}
set physical [setting PHYSICAL_CELLS]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(SL|L)$} $master -> base flavour] || $master in $physical || [$inst isDoNotTouch]} {
    continue
  }
  if {![llength [get_lib_cells -quiet */${base}[dict get $up $flavour]]]} {
    continue
  }
  set register [expr {[get_property [get_cells $name] is_sequential] && ![get_property [get_cells $name] is_clock_gate]}]
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ([$iterm isOutputSignal] || !$register)} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }

  # the cell's pins and those of its data drivers, which see its input load
  set pins [get_pins -of_objects [get_cells $name]]
  set own_pins($name) $pins
  foreach pin $own_pins($name) {
    set net [get_nets -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "input" && $net ne ""
        && [[[ord::get_db_block] findNet [get_full_name $net]] getSigType] ne "CLOCK"} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  set cell_pins($name) $pins
  lappend candidates $name
}
puts $report "candidates: [llength $candidates] cells"

# Each round takes the candidates with more setup slack than its step, most
# slack first, and moves each up one threshold. A swap that leaves a path
# through the cell or its drivers short of a limit is undone at once, and
# that cell stays where it is from then on. A swap also shifts the paths of
# its drivers' other loads by a tenth of a ps or so, which this check does
# not see, so a swap is kept only with 1 ps beyond each limit.
set held [dict create]
set guard 1.0
foreach step [setting ECO_SLACK_STEPS] {
  set picks {}
  foreach name $candidates {
    if {![dict exists $held $name] && [regexp {_(SL|L)$} [get_property [get_cells $name] ref_name]]} {
      set slack [cell_slack $name max own]
      if {$slack > $step} {
        lappend picks [list $name $slack]
      }
    }
  }
  set swaps {}
  set tried 0
  foreach pick [lsort -real -decreasing -index 1 $picks] {
    set name [lindex $pick 0]
    if {[cell_slack $name max own] <= $step} {
      continue
    }
    set old [get_property [get_cells $name] ref_name]
    regexp {^(.*_)(SL|L)$} $old -> base flavour
    set new ${base}[dict get $up $flavour]
    replace_cell $name $new
    incr tried
    if {[cell_slack $name max] < $setup_limit + $guard || [cell_slack $name min] < $hold_limit + $guard} {
      replace_cell $name $old
      dict set held $name 1
    } else {
      lappend swaps [list $name $old $new]
    }
  }

  # every scene and the electrical limits after the round; swaps on paths
  # that still miss are undone
  set swapped $swaps
  while {[llength $swapped]} {
    set faults {}
    dict for {scene slacks} [worst_slacks] {
      lassign $slacks setup hold
      if {$setup < $setup_limit || $hold < $hold_limit} {
        lappend faults $scene
      }
    }
    set electrical [electrical_cells]
    if {![llength $faults] && [llength $electrical] <= $electrical_before} {
      break
    }
    set undo {}
    set kept {}
    foreach pick $swapped {
      set name [lindex $pick 0]
      if {[cell_slack $name max] < $setup_limit || [cell_slack $name min] < $hold_limit || $name in $electrical} {
        lappend undo $pick
      } else {
        lappend kept $pick
      }
    }
    # a miss that no swapped cell lies on, such as a driver slowed by a
    # swapped load, takes back the later half of the round
    if {![llength $undo]} {
      set half [expr {[llength $kept] / 2}]
      set undo [lrange $kept $half end]
      set kept [lrange $kept 0 [expr {$half - 1}]]
    }
    puts $report "  misses in [concat $faults [expr {[llength $electrical] > $electrical_before ? {electrical} : {}}]]: [llength $undo] swaps undone"
    foreach pick $undo {
      lassign $pick name old new
      replace_cell $name $old
      dict set held $name 1
    }
    set swapped $kept
  }

  set slacks [worst_slacks]
  set setup [tcl::mathfunc::min {*}[lmap {scene pair} $slacks {lindex $pair 0}]]
  set hold [tcl::mathfunc::min {*}[lmap {scene pair} $slacks {lindex $pair 1}]]
  puts $report [format "round at %5.1f ps: %5d swapped, %5d kept, worst setup %.1f ps, hold %.1f ps" \
    $step $tried [llength $swapped] $setup $hold]
  flush $report
}

# the swaps keep every wire, so the parasitics that the rounds read are
# those of the result too; a new extraction by another extractor would judge
# the result on other figures than its rounds
save_stage
file copy -force [setting STAGE_SPEF] $output.spef
report_figures $report after
report_stage

# a negative slack in any scene, a new electrical fault or a missed mix
# fails the stage
set faults {}
dict for {scene slacks} [worst_slacks] {
  lassign $slacks setup hold
  if {$setup < 0 || $hold < 0} {
    lappend faults [format "%s setup %.1f ps, hold %.1f ps" $scene $setup $hold]
  }
}
if {[llength [electrical_cells]] > $electrical_before} {
  lappend faults "slew, capacitance or fanout faults on [llength [electrical_cells]] cells, against $electrical_before before"
}
set mix [vt_mix]
set slvt [expr {100.0 * [dict get $mix SL] / [dict get $mix cells]}]
set rvt [expr {100.0 * [dict get $mix R] / [dict get $mix cells]}]
if {$slvt > [setting ECO_SLVT_MAX_PCT]} {
  lappend faults [format "SLVT %.1f%% of cells, above %s%%" $slvt [setting ECO_SLVT_MAX_PCT]]
}
if {$rvt < [setting ECO_RVT_MIN_PCT]} {
  lappend faults [format "RVT %.1f%% of cells, below %s%%" $rvt [setting ECO_RVT_MIN_PCT]]
}
foreach fault $faults {
  puts $report "fault: $fault"
}
close $report
if {[llength $faults]} {
  error "leakage recovery: [join $faults {; }]"
}
