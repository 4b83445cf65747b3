source [file join [file dirname [info script]] .. common stage.tcl]

open_stage
set block [ord::get_db_block]
set db [ord::get_db]

# cell area of the netlist, each flop counted at the size of its scan twin
# since the swap follows the floorplan
set twins [dict create]
foreach pair [setting SCAN_SWAP] {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^([^_]+)(_ASAP7_75t_.*)$} [$master getName] -> kind flavour] && [dict exists $twins $kind]} {
    set master [$db findMaster [dict get $twins $kind]$flavour]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The outline is frozen with the RTL. The core of CORE_SITES by CORE_ROWS,
# an even number so that a copy mirrored about x keeps the rows of the top
# in step, was sized for 58% of 1.0's cells and stays when the cells change.
set margin [setting CORE_MARGIN]
set sites [setting CORE_SITES]
set rows [setting CORE_ROWS]
initialize_floorplan -site [setting PLACE_SITE] -rows $rows -sites $sites -core_space $margin
source [setting MAKE_TRACKS]
align_tracks

# kept in the database for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# bank ports
# The bank column stands east of the tile, lane 0's banks to the south of
# lane 1's. Each lane's read and write issue and data run north in bit
# order, and the copy bits, which both lanes' switches take, lie between.
set lanes [llength [get_ports bank_rd_en*]]
set ordered {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set group {}
  foreach bus {bank_rd_en bank_rd_addr bank_rd_data bank_wr_en bank_wr_addr bank_wr_data} {
    set bits [expr {[llength [get_ports $bus*]] / $lanes}]
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend group "$bus\[[expr {$lane * $bits + $bit}]\]"
    }
  }
  if {$lane == $lanes / 2} {
    lappend ordered bank_rd_copy bank_wr_copy
  }
  lappend ordered {*}$group
}
if {[llength $ordered] != [llength [get_ports bank_*]]} {
  error "bank ports: [llength $ordered] ordered of [llength [get_ports bank_*]]"
}

# spread evenly over the east edge, on tracks of the horizontal pin layer
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer [setting IO_PLACER_H]]
set pitch [ord::dbu_to_microns [$layer getPitch]]
set offset [ord::dbu_to_microns [$layer getOffset]]
set low [expr {[ord::dbu_to_microns [$die yMin]] + [setting PIN_CORNER_AVOIDANCE]}]
set high [expr {[ord::dbu_to_microns [$die yMax]] - [setting PIN_CORNER_AVOIDANCE]}]
set step [expr {($high - $low) / [llength $ordered]}]
set east [ord::dbu_to_microns [$die xMax]]
set index 0
foreach port $ordered {
  set y [expr {$low + ($index + 0.5) * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $port -layer [setting IO_PLACER_H] -location [list $east $y] -force_to_die_boundary
  incr index
}

# scan pins under the strips of their chains, which are stitched by place:
# each chain enters its strip at the west and leaves it at the east
set layer [[ord::get_db_tech] findLayer [setting IO_PLACER_V]]
set pitch [ord::dbu_to_microns [$layer getPitch]]
set offset [ord::dbu_to_microns [$layer getOffset]]
set west [ord::dbu_to_microns [$die xMin]]
set width [ord::dbu_to_microns [$die dx]]
set bottom [ord::dbu_to_microns [$die yMin]]
set chains [setting SCAN_CHAINS]
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] share {0.25 0.75} {
    set x [expr {$west + $width * ($chain + $share) / $chains}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $port -layer [setting IO_PLACER_V] -location [list $x $bottom] -force_to_die_boundary
  }
}

# dispatch, configuration, drain handshake, status, clock, reset and scan
# on the south edge, toward the channel between the rows of tiles
set south [get_ports {clk_core rst_core_n scan_* disp_* cfg_* post_* free_* stat_* idle}]
if {[llength $south] + [llength $ordered] != [llength [get_ports *]]} {
  error "pins: [expr {[llength [get_ports *]] - [llength $south] - [llength $ordered]}] ports have no side"
}
# They stand where the pin placer put them in release 1.0, read from its
# LEF (flow/tile/south_pins.tcl), since the placer's choice follows the
# netlist and the pins are frozen with the outline.
source [file join [file dirname [info script]] south_pins.tcl]

report_stage
save_stage
