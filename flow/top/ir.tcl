source [file join [file dirname [info script]] setup.tcl]

open_top_stage
set reports [setting REPORTS_DIR]
set name [file tail [file rootname [setting STAGE_INPUT]]]

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# macro power
# Each SRAM counts the specification's figure on top of its clock pins,
# taken as clocked every other cycle on both pins (1.345 pJ an edge). Each
# tile counts the power that sign-off measured on the routed tile (9.91 mW,
# runs/tile-11-signoff.rst), rounded up.
set frequency 1.125e9
set edge_energy 1.345e-12
set clock_power [expr {2 * $edge_energy * $frequency}]
set tile_power 10e-3
foreach bank [instances_of $bank_master] {
  set_pdnsim_inst_power -inst [$bank getName] -power [expr {1.2e-3 + 2 * 0.5 * $clock_power}]
}
foreach buffer [instances_of $staging_master] {
  set_pdnsim_inst_power -inst [$buffer getName] -power [expr {0.9e-3 + 0.5 * $clock_power}]
}
foreach tile [instances_of $tile_master] {
  set_pdnsim_inst_power -inst [$tile getName] -power $tile_power
}

# feed points
# The chip's connection points for this block: 16 um pads on the M9 straps
# at about 40 um, one of each rail in every such square, spread evenly over
# the die and none over the notch.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set notch $box
  }
}
set pad 16.0
set supply 0.63
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set step_x [expr {$width / round($width / 40.0)}]
set step_y [expr {$height / round($height / 40.0)}]
set files [dict create VDD $reports/$name.vdd.vsrc VSS $reports/$name.vss.vsrc]
foreach net {VDD VSS} shift {0.25 0.75} volts [list $supply 0.0] {
  set stream [open [dict get $files $net] w]
  for {set x [expr {$shift * $step_x}]} {$x < $width} {set x [expr {$x + $step_x}]} {
    for {set y [expr {$shift * $step_y}]} {$y < $height} {set y [expr {$y + $step_y}]} {
      if {$x + $pad / 2 > [microns [$notch xMin]] && $y - $pad / 2 < [microns [$notch yMax]]} {
        continue
      }
      puts $stream [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad $volts]
    }
  }
  close $stream
}

# The same bumps as sign-off's feed points: a point on each M9 strap of the
# bump's rail that passes under the bump, at the bump's centre.
set stream [open $reports/$name.sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set points {}
  set source [open [dict get $files $net]]
  foreach line [split [read $source] \n] {
    if {[scan $line "%f, %f, %f" x y size] != 3} {
      continue
    }
    foreach strap $straps {
      if {abs($strap - $x) <= $size / 2} {
        lappend points [format {["M9", %.3f, %.3f]} $strap $y]
      }
    }
  }
  close $source
  puts $stream "sources.$net = \[[join $points {, }]\]"
  puts "ir: $net fed at [llength $points] points under its bumps"
}
close $stream

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [dict get $files $net] \
    -voltage_file $reports/$name.[string tolower $net].voltage.csv
}

# worst drop of each rail against the top's share
set limit [setting IR_LIMIT_PCT]
set failed 0
foreach net {VDD VSS} volts [list $supply 0.0] {
  set worst 0.0
  set stream [open $reports/$name.[string tolower $net].voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
      error "ir: unreadable line in the $net voltages: $line"
    }
    set worst [expr {max($worst, abs($voltage - $volts))}]
  }
  close $stream
  set percent [expr {100.0 * $worst / $supply}]
  if {$percent > $limit} {
    puts [format "ir: FAIL %s worst drop %.2f%% over %.2f%%" $net $percent $limit]
    set failed 1
  } else {
    puts [format "ir: pass %s worst drop %.2f%% within %.2f%%" $net $percent $limit]
  }
}
if {$failed} {
  exit 1
}
