source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] scan.tcl]

# targets of the specification, by level. The settings of the flow and the
# placed design are both held to them.
set targets {
  tile {
    outline_um {59.994 119.88}
    aspect_ratio 2
    top_layer M6
    pin_layers {M4 M5}
    supply_pin_layer M6
    chains 4
    sides {bank_* right * bottom}
  }
}

set level [setting LEVEL]
if {![dict exists $targets $level]} {
  error "no floorplan targets for level $level"
}
set target [dict get $targets $level]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "pass $text"
}

read_db [setting STAGE_INPUT]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  ord::dbu_to_microns $value
}

# settings
foreach {name key} {MAX_ROUTING_LAYER top_layer PDN_PIN_LAYER supply_pin_layer SCAN_CHAINS chains} {
  if {[setting $name] != [dict get $target $key]} {
    fault "setting $name is [setting $name], the target [dict get $target $key]"
  } else {
    pass "setting $name [setting $name]"
  }
}

# outline, the frozen one, 2:1 with the long edge vertical
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [dict get $target outline_um] width height
if {abs([um [$die dx]] - $width) > 0.001 || abs([um [$die dy]] - $height) > 0.001} {
  fault [format "outline %.3f by %.3f um, not the frozen %.3f by %.3f um" [um [$die dx]] [um [$die dy]] $width $height]
} else {
  pass [format "outline %.3f by %.3f um, the frozen one" [um [$die dx]] [um [$die dy]]]
}
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - [dict get $target aspect_ratio]) > 0.01 * [dict get $target aspect_ratio]} {
  fault [format "outline %.3f by %.3f um, height over width %.3f" [um [$die dx]] [um [$die dy]] $ratio]
} else {
  pass [format "outline %.3f by %.3f um, height over width %.3f" [um [$die dx]] [um [$die dy]] $ratio]
}
set site [[lindex [$block getRows] 0] getSite]
if {[$core dx] % [$site getWidth] || [$core dy] % (2 * [$site getHeight])} {
  fault "core is off the placement grid or has an odd number of rows"
}

# utilization of the synthesized cells in the frozen core
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
  fault "the database keeps no floorplan cell area"
} else {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * [$property getValue] / $core_area}]
  pass [format "floorplan utilization %.2f%% of a %.1f um2 core" $utilization $core_area]
}

# keep-outs: the margin between core and die stays free of cells, and no
# pin stands within the corner keep-out
set margin [ord::microns_to_dbu [setting CORE_MARGIN]]
foreach {edge gap} [list west [expr {[$core xMin] - [$die xMin]}] east [expr {[$die xMax] - [$core xMax]}] \
                         south [expr {[$core yMin] - [$die yMin]}] north [expr {[$die yMax] - [$core yMax]}]] {
  if {abs($gap - $margin) > [$site getWidth]} {
    fault "core margin on the $edge is [um $gap] um"
  }
}
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
if {$unplaced || $outside} {
  fault "$unplaced cells unplaced and $outside outside the core"
} else {
  pass "every cell placed inside the core"
}

# pin sides and layers
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}
proc pin_side {die box} {
  lassign $box x0 y0 x1 y1
  if {$x1 >= [$die xMax]} { return right }
  if {$x0 <= [$die xMin]} { return left }
  if {$y0 <= [$die yMin]} { return bottom }
  if {$y1 >= [$die yMax]} { return top }
  return inside
}
set avoid [ord::microns_to_dbu [setting PIN_CORNER_AVOIDANCE]]
set wrong 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq {}} {
    fault "pin $name is not placed"
    incr wrong
    continue
  }
  foreach {pattern side} [dict get $target sides] {
    if {[string match $pattern $name]} {
      break
    }
  }
  set actual [pin_side $die $box]
  lassign $box x0 y0 x1 y1 layer
  if {$actual ne $side} {
    fault "pin $name on the $actual edge, not $side"
    incr wrong
  } elseif {$layer ni [dict get $target pin_layers]} {
    fault "pin $name on $layer"
    incr wrong
  } elseif {min($x0 - [$die xMin], [$die xMax] - $x1) < $avoid && min($y0 - [$die yMin], [$die yMax] - $y1) < $avoid} {
    fault "pin $name in a corner keep-out"
    incr wrong
  }
}
if {!$wrong} {
  pass "$signal_pins signal pins on their edges and layers"
}

# bank ports in lane order along the east edge: every bit of a lane south
# of the next lane's, and the bits of each bus rising with the edge
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
proc port_count {pattern} {
  llength [lsearch -all -glob $::port_names $pattern]
}
set lanes [port_count {bank_rd_en*}]
if {$lanes > 1} {
  set order_faults 0
  set lane_top [lrepeat $lanes -1]
  set lane_bottom [lrepeat $lanes 1e12]
  foreach bus {bank_rd_en bank_rd_addr bank_rd_data bank_wr_en bank_wr_addr bank_wr_data} {
    set width [expr {[port_count $bus*] / $lanes}]
    set last -1
    for {set bit 0} {$bit < $width * $lanes} {incr bit} {
      set y [lindex [pin_box [$block findBTerm "$bus\[$bit\]"]] 1]
      set lane [expr {$bit / $width}]
      if {$y <= $last && $bit % $width} {
        incr order_faults
      }
      set last $y
      lset lane_top $lane [expr {max([lindex $lane_top $lane], $y)}]
      lset lane_bottom $lane [expr {min([lindex $lane_bottom $lane], $y)}]
    }
  }
  for {set lane 1} {$lane < $lanes} {incr lane} {
    if {[lindex $lane_bottom $lane] <= [lindex $lane_top [expr {$lane - 1}]]} {
      incr order_faults
    }
  }
  if {$order_faults} {
    fault "bank ports out of lane order ($order_faults)"
  } else {
    pass "bank ports in lane order"
  }
}

# routing layers: nothing above the top layer, supply pins on their layer
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
set stored [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$stored ne [dict get $target top_layer]} {
  fault "the database routes signals up to $stored"
} else {
  pass "the database routes signals up to $stored"
}
if {$high} {
  fault "$high supply shapes above [dict get $target top_layer]"
} else {
  pass "no shape above [dict get $target top_layer]"
}
foreach net [list VDD VSS] {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [dict get $target supply_pin_layer]} {
    fault "supply $net has pins on {$layers}"
  } else {
    pass "supply $net has pins on $layers"
  }
}

# scan chains: each scan_in[k] reaches scan_out[k] through SI and QN of its
# flops, every scan flop lies on one chain and the chains are even. Repair
# puts buffers and inverter pairs between the flops, which the walk passes
# through, counting inversions: the SI pin must see QN itself.
proc repeater_output {inst} {
  set inverts [repeater_inverts [[$inst getMaster] getName]]
  if {$inverts < 0} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getNet] $inverts]
    }
  }
  return {}
}
proc reached_loads {net {parity 0}} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set through [repeater_output [$iterm getInst]]
    if {$through ne {}} {
      lassign $through next inverts
      lappend loads {*}[reached_loads $next [expr {$parity ^ $inverts}]]
    } else {
      lappend loads [list $iterm $parity pin]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm $parity port]
  }
  return $loads
}
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$start eq "NULL" || $end eq "NULL"} {
    fault "chain $chain has no scan ports"
    continue
  }
  set net [$start getNet]
  set length 0
  set closed 0
  while {1} {
    set next {}
    foreach load [reached_loads $net] {
      lassign $load term parity kind
      if {$kind eq "port"} {
        if {$term eq $end && !$parity} {
          set closed 1
        }
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {$closed || [llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] term parity
    set flop [$term getInst]
    if {$parity} {
      fault "flop [$flop getName] sees its predecessor inverted"
    }
    if {[dict exists $chained [$flop getName]]} {
      fault "flop [$flop getName] lies on two chains"
      break
    }
    dict set chained [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$closed} {
    fault "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![string match [setting CLOCK_GATE_PATTERN] [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $chained] != $scan_flops} {
  fault "[dict size $chained] of $scan_flops scan flops lie on chains"
} elseif {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chains of uneven length: $lengths"
} elseif {[llength $lengths] == [dict get $target chains]} {
  pass "[llength $lengths] chains of $lengths flops hold all $scan_flops scan flops"
}

# scan_en reaches every scan enable through a tree of repeaters
set tree [scan_enable_tree]
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    incr enables
  }
}
set direct 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal] && [repeater_inverts [[[$iterm getInst] getMaster] getName]] < 0} {
    incr direct
  }
}
if {[dict get $tree scan_en_pins] != $enables || $direct} {
  fault "scan_en reaches [dict get $tree scan_en_pins] of $enables enable pins, $direct of them straight from the port"
} else {
  pass "scan_en reaches all $enables enable pins through [dict get $tree scan_en_repeaters] repeaters in [dict get $tree scan_en_levels] levels, fanout at most [dict get $tree scan_en_max_fanout]"
}

if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: pass"
