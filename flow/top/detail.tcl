source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_top_stage
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set output [setting STAGE_OUTPUT]
set reports [setting REPORTS_DIR]

# bank inputs from their own pin edge
# A gate that drives one SRAM input alone is moved in front of that SRAM's
# pin edge, BANK_GATE_SETBACK away, where placement left it beyond the SRAM.
# Else the copies of one write bit sit together behind the first bank
# column, and the bit for the first column crosses it twice on M6, the only
# layer that crosses a column.
set block [ord::get_db_block]
set moved 0
foreach bank [instances_of $bank_master] {
  set edge [[$bank getBBox] xMin]
  foreach iterm [$bank getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} {
      continue
    }
    set gate [$driver getInst]
    if {[[$gate getMaster] isBlock] || [$gate isFixed]} {
      continue
    }
    set box [$gate getBBox]
    if {[$box xMin] > $edge} {
      set pin [$iterm getBBox]
      $gate setLocation [expr {$edge - [$box getDX] - [ord::microns_to_dbu [setting BANK_GATE_SETBACK]]}] [$pin yMin]
      incr moved
    }
  }
}
puts "detail: $moved bank input gates moved to their pin edge"
detailed_placement

# a buffer at every port, so that the outside loads no register or gate
buffer_ports -inputs -outputs -buffer_cell [setting PORT_BUFFER_CELL]
detailed_placement

# repair and legalization, with a tree for scan_en too, which func holds
# at 0
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
save_stage

estimate_parasitics -placement
report_stage [scan_enable_tree]

# worst paths with the distance each spans
# The distance tells which paths need a register stage in the RTL rather
# than stronger cells.
proc pin_location {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL"} {
    set box [[$db_pin getInst] getBBox]
  } else {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  }
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach mode [setting SDC_MODES] {
  set stream [open $reports/[file tail $output].$mode.distances.rpt w]
  puts $stream [format "%8s %7s %7s %7s  %-58s %s" slack_ps dx_um dy_um x_um startpoint endpoint]
  foreach path [find_timing_paths -scenes $mode -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [pin_location $start] x1 y1
    lassign [pin_location $end] x2 y2
    puts $stream [format "%8.1f %7.1f %7.1f %7.1f  %-58s %s" [get_property $path slack] \
      [expr {abs($x2 - $x1)}] [expr {abs($y2 - $y1)}] $x1 [get_full_name $start] [get_full_name $end]]
  }
  close $stream
}

# routability, by the capacity that the global route will have
foreach {layers adjustment} [setting ROUTING_LAYER_ADJUSTMENT] {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/[file tail $output].congestion.rpt
