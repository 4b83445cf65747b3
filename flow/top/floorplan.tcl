source [file join [file dirname [info script]] setup.tcl]

open_top_stage

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# macros and cell area
set tiles [instances_of $tile_master]
set banks [instances_of $bank_master]
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $staging_master]]
if {[llength $tiles] != 8 || [llength $banks] % 8 || [llength $staging] != 2} {
  error "expected 8 tiles, their grid banks and 2 staging buffers, found [llength $tiles], [llength $banks] and [llength $staging]"
}
set tiles [lsort -command {apply {{a b} {expr {[tile_number $a] - [tile_number $b]}}}} $tiles]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

set tile_width [microns [[$db findMaster $tile_master] getWidth]]
set tile_height [microns [[$db findMaster $tile_master] getHeight]]
set bank_width [microns [[$db findMaster $bank_master] getWidth]]
set bank_height [microns [[$db findMaster $bank_master] getHeight]]
set staging_width [microns [[$db findMaster $staging_master] getWidth]]
set staging_height [microns [[$db findMaster $staging_master] getHeight]]
puts [format "floorplan: tile %.3f x %.3f, bank %.3f x %.3f, staging %.3f x %.3f, cells %.0f um2" \
  $tile_width $tile_height $bank_width $bank_height $staging_width $staging_height $cell_area]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite [setting PLACE_SITE]]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# banks of each tile
# Each bank is matched to its tile by the tile pins that drive its write
# data through the bank switch. Banks on the same pins are the copies of one
# lane. The tiles are not placed yet, so the pins' heights are those of the
# tile's own outline.
proc driving_tile_pins {iterm depth} {
  global tile_master
  set front [list $iterm]
  for {set level 0} {$level < $depth} {incr level} {
    set found {}
    set next {}
    foreach sink $front {
      set net [$sink getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $tile_master} {
          lappend found $driver
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    if {[llength $found] > 0} {
      return $found
    }
    set front $next
  }
  return {}
}

# Enables and copy bits reach every bit of a bank and are left out by count.
array set column {}
foreach bank $banks {
  set reach [dict create]
  foreach iterm [$bank getITerms] {
    if {[string match "wdata_in*" [[$iterm getMTerm] getName]]} {
      foreach pin [driving_tile_pins $iterm 4] {
        dict incr reach $pin
      }
    }
  }
  set owners [lsort -unique [lmap pin [dict keys $reach] {[$pin getInst] getName}]]
  set heights {}
  dict for {pin count} $reach {
    if {$count <= 2} {
      set box [$pin getBBox]
      lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $owners] != 1 || [llength $heights] == 0} {
    error "grid bank [$bank getName] takes its write data from [llength $owners] tiles"
  }
  set heights [lsort -integer $heights]
  lappend column([lindex $owners 0]) [list [lindex $heights [expr {[llength $heights] / 2}]] $bank]
}

# lanes of each tile from the bank edge's first pin upward, copies by name
array set lanes {}
foreach tile $tiles {
  set name [$tile getName]
  if {![info exists column($name)]} {
    error "tile $name drives no grid bank"
  }
  set entries [lsort -integer -index 0 [lsort -command {apply {{a b} {
    string compare [[lindex $a 1] getName] [[lindex $b 1] getName]
  }}} $column($name)]]
  set lanes($name) {}
  set height ""
  foreach entry $entries {
    if {[lindex $entry 0] ne $height} {
      lappend lanes($name) {}
      set height [lindex $entry 0]
    }
    lset lanes($name) end [concat [lindex $lanes($name) end] [list [lindex $entry 1]]]
  }
}
set lane_count [llength $lanes([[lindex $tiles 0] getName])]
set copy_count [llength [lindex $lanes([[lindex $tiles 0] getName]) 0]]
foreach tile $tiles {
  foreach lane $lanes([$tile getName]) {
    if {[llength $lanes([$tile getName])] != $lane_count || [llength $lane] != $copy_count} {
      error "tile [$tile getName] does not drive $lane_count lanes of $copy_count banks"
    }
  }
}

# sizes
# A slot is the tile and one bank column for each copy, each column behind a
# bank channel and holding one bank of every lane at the height of the lane's
# pins. The second column's pins face the back of the first, so its wires
# cross the first column on the layers above the SRAMs. The south row is the
# north row mirrored about x, so that every slot has the same wiring between
# tile and banks. The slot channel behind the last column meets no pins and
# is kept to what taps and the drain chain need.
set core_margin [setting CORE_MARGIN]
set edge_margin [setting EDGE_MARGIN]
set bank_channel [setting BANK_CHANNEL]
set slot_channel [setting SLOT_CHANNEL]
set row_gap [setting ROW_GAP]
set notch_gap $edge_margin
set macro_halo [setting MACRO_HALO]
set row_halo [setting ROW_HALO]

# Stacked banks keep their M4 pins on tracks and their origins on rows,
# which meet again only every few rows, so the stack steps by a little more
# than a bank's height. One such period is also left for each row to snap
# into.
set m4_pitch [[$tech findLayer M4] getPitch]
set rows [expr {int(ceil($bank_height / $row_height))}]
while {[ord::microns_to_dbu [expr {$rows * $row_height}]] % $m4_pitch} {
  incr rows
}
set bank_step [expr {$rows * $row_height}]
set snap [expr {8 * $row_height}]

set column_height [expr {($lane_count - 1) * $bank_step + $bank_height}]
set slot_width [expr {$tile_width + $copy_count * ($bank_channel + $bank_width)}]
set slot_height [expr {max($tile_height, $column_height)}]

# The west block holds the staging buffers with their pins toward the
# dispatcher. Its logic strip takes 0.4 of the cell area at 50% density
# over the slot height, and no less than 20 um.
set west_logic [expr {max(20.0, 0.4 * $cell_area / (0.5 * $slot_height))}]
set west_width [expr {$edge_margin + $staging_width + $west_logic}]

# Five slots set the north row. Three slots must clear the notch, which
# takes 40% of the width, so the width grows if they do not.
set north_width [expr {$west_width + 5 * $slot_width + 4 * $slot_channel + $edge_margin}]
set south_end [expr {$edge_margin + 3 * $slot_width + 2 * $slot_channel}]
set die_width [expr {max($north_width, ($south_end + $notch_gap) / 0.6)}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {2 * $edge_margin + 2 * ($slot_height + $snap) + $row_gap}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

set notch_x [expr {round(0.6 * $die_width / $site_width) * $site_width}]
set notch_y [expr {round(0.45 * $die_height / $row_height) * $row_height}]
set south_top [expr {$edge_margin + $slot_height}]
set north_bottom [expr {$south_top + $row_gap}]
set drain_strip [expr {$north_bottom - $notch_y}]
if {$drain_strip < 10.0} {
  error "drain strip above the notch would be only $drain_strip um"
}
puts [format "floorplan: %d lanes of %d banks a tile, die %.3f x %.3f, notch %.3f x %.3f at x %.3f, drain strip %.2f, west block %.2f" \
  $lane_count $copy_count $die_width $die_height [expr {$die_width - $notch_x}] $notch_y $notch_x $drain_strip $west_width]

# die, rows and tracks
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [setting MAKE_TRACKS]

# notch
# The die stays a rectangle. The transpose buffer's corner is closed to
# cells and to wires on every layer, so that the abstract can carry it as an
# obstruction.
set notch_box [list $notch_x 0 $die_width $notch_y]
# The drain pins stand on the notch's top edge, so the routing obstructions
# stop NOTCH_PIN_CLEARANCE below it, or each pin would touch one.
create_blockage -region $notch_box
set obstruction_box [list $notch_x 0 $die_width [expr {$notch_y - [setting NOTCH_PIN_CLEARANCE]}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $obstruction_box -layer [$layer getName]
  }
}
# Rows just above the notch are cut back with it, as beside a macro, so that
# no rail ends on the obstruction's edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $notch_y + $row_halo && [microns [$box xMax]] > $notch_x} {
    set name [$row getName]
    set origin [$row getOrigin]
    set sites [expr {round(($notch_x - [microns [lindex $origin 0]]) / $site_width)}]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# slots
# The south row is placed first, and the north row stands the row gap above
# the highest macro of the south row, whatever the snapping gave it. The
# north row's short pin edge faces down, and the south row is mirrored so
# that its own faces up. A mirrored tile turns its lane order over. The banks
# stay upright in both rows, because mirrored about x their pins miss the
# tracks wherever their origin lies on a row.
proc place_slot {tile x y orient} {
  global lanes copy_count column_height bank_channel
  place_on_grid $tile $x $y $orient
  set box [$tile getBBox]
  set x [expr {[microns [$box xMax]] + $bank_channel}]
  set top [microns [$box yMax]]
  for {set copy 0} {$copy < $copy_count} {incr copy} {
    set order [lmap lane $lanes([$tile getName]) {lindex $lane $copy}]
    if {$orient eq "R0"} {
      set y [microns [$box yMin]]
    } else {
      set y [expr {[microns [$box yMax]] - $column_height}]
      set order [lreverse $order]
    }
    set east $x
    foreach bank $order {
      place_on_grid $bank $x $y R0
      set y [microns [[$bank getBBox] yMax]]
      set east [expr {max($east, [microns [[$bank getBBox] xMax]])}]
      set top [expr {max($top, $y)}]
    }
    set x [expr {$east + $bank_channel}]
  }
  return $top
}

set south_row_top 0.0
foreach tile [lrange $tiles 5 7] k {0 1 2} {
  set x [expr {$edge_margin + $k * ($slot_width + $slot_channel)}]
  set top [place_slot $tile $x [expr {$south_top - $tile_height}] MX]
  set south_row_top [expr {max($south_row_top, $top)}]
}
set north_bottom [expr {$south_row_top + $row_gap}]
foreach tile [lrange $tiles 0 4] k {0 1 2 3 4} {
  place_slot $tile [expr {$west_width + $k * ($slot_width + $slot_channel)}] $north_bottom R0
}
set north_bottom [microns [[[lindex $tiles 0] getBBox] yMin]]
puts [format "floorplan: rows %.2f um apart, drain strip %.2f um" \
  [expr {$north_bottom - $south_row_top}] [expr {$north_bottom - $notch_y}]]

# staging buffers
set y $north_bottom
foreach buffer $staging {
  place_on_grid $buffer $edge_margin $y MY
  set y [expr {[microns [[$buffer getBBox] yMax]] + 2 * $macro_halo}]
}

# taps
# Rows stop farther from the macros' top and bottom edges than the macro
# grids reach, so that the last rail beside a macro still meets a strap.
tapcell -distance [setting TAPCELL_DISTANCE] \
  -tapcell_master [setting TAP_CELL_NAME] \
  -halo_width_x $macro_halo \
  -halo_width_y $row_halo

# write-mask ties
# Synthesis ties all 4,096 write-mask pins to one constant, and repair would
# give each pin a tie cell of its own. Each bank gets one tie cell instead,
# which placement puts beside its pins, and its net is kept whole.
set tie_master [$db findMaster TIEHIx1_ASAP7_75t_R]
foreach bank $banks {
  set tie [odb::dbInst_create $block $tie_master [$bank getName]_mask_tie]
  set net [odb::dbNet_create $block [$bank getName]_mask_high]
  [$tie findITerm H] connect $net
  foreach iterm [$bank getITerms] {
    if {[string match wmask_in* [[$iterm getMTerm] getName]]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  $net setDoNotTouch 1
}

check_macros
save_stage
