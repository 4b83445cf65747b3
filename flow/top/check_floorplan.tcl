source [file join [file dirname [info script]] setup.tcl]

read_db [setting STAGE_INPUT]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set max_channel 12.0
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  expr {$ox1 <= $ix1 + 1e-6 && $oy1 <= $iy1 + 1e-6 && $ox2 >= $ix2 - 1e-6 && $oy2 >= $iy2 - 1e-6}
}

# routing layers from the specification's limits
set limits_file [file join [file dirname [info script]] .. .. signoff [setting DESIGN_NAME].limits.toml]
set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  error "no routing layers in $limits_file"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

# notch: 40% of the width and 45% of the height at the southeast corner
set notch [list [expr {0.6 * $width + $site_width}] 0 $width [expr {0.45 * $height - $row_height}]]
set notch_y [expr {0.45 * $height}]
set notch_x [expr {0.6 * $width}]
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[covers $box $notch] && ![$blockage isSoft]} {
    set placement_blocked 1
    set notch_x [lindex $box 0]
    set notch_y [lindex $box 3]
  }
}
if {!$placement_blocked} {
  fault "notch: no placement blockage covers [format {%.1f %.1f %.1f %.1f} {*}$notch]"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers [box_um $box] $notch]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fault "notch: no routing obstruction on [$layer getName]"
  }
}
foreach inst [$block getInsts] {
  set box [box_um [$inst getBBox]]
  if {[lindex $box 0] < [lindex $notch 2] && [lindex $box 2] > [lindex $notch 0] + 1e-6 &&
      [lindex $box 1] < [lindex $notch 3] - 1e-6 && [lindex $box 3] > [lindex $notch 1]} {
    fault "notch: [$inst getName] lies in it"
  }
}

# tiles: five in the north row upright, three in the south row mirrored
set tiles [instances_of $tile_master]
set north {}
set south {}
foreach tile $tiles {
  set box [box_um [$tile getBBox]]
  if {[lindex $box 1] > $height / 2} {
    lappend north [list [lindex $box 0] $tile]
    set want R0
  } else {
    lappend south [list [lindex $box 0] $tile]
    set want MX
  }
  if {[$tile getOrient] ne $want} {
    fault "orientation: [$tile getName] is [$tile getOrient], not $want"
  }
  if {[$tile getPlacementStatus] ni {FIRM LOCKED}} {
    fault "placement: [$tile getName] is not fixed"
  }
}
if {[llength $north] != 5 || [llength $south] != 3} {
  fault "rows: [llength $north] tiles in the north row and [llength $south] in the south"
}
set north [lmap entry [lsort -real -index 0 $north] {lindex $entry 1}]
set south [lmap entry [lsort -real -index 0 $south] {lindex $entry 1}]
foreach row [list $north $south] numbers {{0 1 2 3 4} {5 6 7}} {
  set found [lmap tile $row {tile_number $tile}]
  if {$found ne $numbers} {
    fault "order: tiles $found stand west to east where $numbers belong"
  }
}

# bank columns beside their tiles, pins facing west toward the tile
set banks [instances_of $bank_master]
set per_tile [expr {[llength $banks] / [llength $tiles]}]
set channels {}
foreach tile $tiles {
  set tile_box [box_um [$tile getBBox]]
  set next_west $width
  foreach other $tiles {
    set other_box [box_um [$other getBBox]]
    if {([lindex $other_box 1] > $height / 2) == ([lindex $tile_box 1] > $height / 2) &&
        [lindex $other_box 0] > [lindex $tile_box 0]} {
      set next_west [expr {min($next_west, [lindex $other_box 0])}]
    }
  }
  set columns [dict create]
  foreach bank $banks {
    set box [box_um [$bank getBBox]]
    if {([lindex $box 1] > $height / 2) == ([lindex $tile_box 1] > $height / 2) &&
        [lindex $box 0] >= [lindex $tile_box 2] && [lindex $box 2] <= $next_west} {
      dict lappend columns [lindex $box 0] $box
      if {[$bank getOrient] ni {R0 MX}} {
        fault "orientation: [$bank getName] is [$bank getOrient], its pins do not face west"
      }
    }
  }
  set count [llength [concat {*}[dict values $columns]]]
  if {$count != $per_tile} {
    fault "banks: [$tile getName] has $count grid banks between it and the next tile, not $per_tile"
    continue
  }
  set east [lindex $tile_box 2]
  foreach x [lsort -real [dict keys $columns]] {
    lappend channels [list bank [$tile getName] [expr {$x - $east}]]
    set east [tcl::mathfunc::max {*}[lmap box [dict get $columns $x] {lindex $box 2}]]
  }
}

# staging buffers in the west block, pins toward the dispatcher
foreach buffer [instances_of $staging_master] {
  if {[$buffer getOrient] ne "MY"} {
    fault "orientation: [$buffer getName] is [$buffer getOrient], not MY"
  }
  if {[microns [[$buffer getBBox] xMax]] > [microns [[[lindex $north 0] getBBox] xMin]]} {
    fault "staging: [$buffer getName] is not west of the north row"
  }
}

# channels between slots and between the rows
foreach row [list $north $south] {
  for {set k 0} {$k < [llength $row] - 1} {incr k} {
    set left [lindex $row $k]
    set right [lindex $row [expr {$k + 1}]]
    set east [microns [[$left getBBox] xMax]]
    foreach bank $banks {
      set box [box_um [$bank getBBox]]
      if {[lindex $box 0] > $east && [lindex $box 2] < [microns [[$right getBBox] xMin]]} {
        set east [expr {max($east, [lindex $box 2])}]
      }
    }
    set gap [expr {[microns [[$right getBBox] xMin]] - $east}]
    lappend channels [list slot "[$left getName] [$right getName]" $gap]
  }
}
set south_top 0
foreach inst [concat $south [lsearch -all -inline -not [lmap bank $banks {
  expr {[microns [[$bank getBBox] yMax]] < $height / 2 ? $bank : ""}
}] {}]] {
  set south_top [expr {max($south_top, [microns [[$inst getBBox] yMax]])}]
}
set north_bottom $height
foreach tile $north {
  set north_bottom [expr {min($north_bottom, [microns [[$tile getBBox] yMin]])}]
}
lappend channels [list rows "north south" [expr {$north_bottom - $south_top}]]
foreach channel $channels {
  lassign $channel kind between gap
  if {$gap > $max_channel || $gap < 0} {
    fault [format "channel: %s channel at %s is %.2f um" $kind $between $gap]
  }
}

# macros on the manufacturing grid, signal pins on their tracks
set grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "grid: [$inst getName] is off the manufacturing grid"
  }
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [track_offset $iterm]} {
      incr off
    }
  }
  if {$off} {
    fault "tracks: $off signal pins of [$inst getName] are off their tracks"
  }
}

# ports by edge
proc port_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  return inside
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fault "pins: $name is not placed"
    continue
  }
  set side [port_side $bterm]
  set box [box_um [[lindex [$bterm getBPins] 0] getBBox]]
  switch -glob -- $name {
    vis_* - scan_* {set ok [expr {$side eq "west"}]}
    reg_* {set ok [expr {$side eq "north" && [lindex $box 2] <= $width / 2}]}
    clk_* - rst_* {set ok [expr {$side eq "north"}]}
    drain_* {
      set ok [expr {$side eq "inside" && abs([lindex $box 1] - $notch_y) < 1e-3 &&
                    [lindex $box 0] >= $notch_x && [lindex $box 2] <= $width}]
    }
    default {set ok 0}
  }
  if {!$ok} {
    fault [format "pins: %s is on the %s side at (%.2f %.2f)" $name $side [lindex $box 0] [lindex $box 1]]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "layers: pin $name is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# routing layers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $supply_level} {
        fault "layers: [$net getName] has a strap on [$layer getName], above $top_supply_layer"
        break
      }
    }
  }
}
foreach {name limit} [list MAX_ROUTING_LAYER $top_layer PDN_PIN_LAYER $top_supply_layer] {
  if {[setting $name] ne $limit} {
    fault "layers: setting $name is [setting $name], the limit $limit"
  }
}
foreach name {BANK_CHANNEL SLOT_CHANNEL ROW_GAP} {
  if {[setting $name] > $max_channel} {
    fault "channel: setting $name is [setting $name] um"
  }
}
set tile_master_db [[ord::get_db] findMaster $tile_master]
foreach mterm [$tile_master_db getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getRoutingLevel] >= $top_level} {
        fault "layers: tile pin [$mterm getName] is on [[$box getTechLayer] getName], which the top's wires over the tiles need"
      }
    }
  }
}

# figures
set core [$block getCoreArea]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set area [expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  if {[[$inst getMaster] isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set notch_area [expr {($width - $notch_x) * $notch_y}]
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macros - $notch_area}]
puts [format "floorplan check: die %.2f x %.2f, notch %.2f x %.2f, cells %.0f um2 in %.0f um2 of free core (%.1f%%)" \
  $width $height [expr {$width - $notch_x}] $notch_y $cells $free [expr {100.0 * $cells / $free}]]
foreach channel [lsort -index 2 -real -decreasing $channels] {
  lassign $channel kind between gap
  puts [format "  %-5s %-40s %6.2f um" $kind $between $gap]
}

if {[llength $faults]} {
  foreach text $faults {
    puts "FAIL $text"
  }
  error "floorplan check: [llength $faults] faults"
}
puts "floorplan check: pass"
