source [file join [file dirname [info script]] setup.tcl]

open_top_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# notch from the floorplan
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set notch_x [microns [$box xMin]]
    set notch_y [microns [$box yMax]]
  }
}
if {![info exists notch_x]} {
  error "no notch blockage at the southeast corner"
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# drain on the notch's top edge
# The edge lies inside the rectangular die, so these pins are placed one by
# one on the vertical pin layer's tracks, just above the notch obstruction.
set drain_pins [concat [port_names {drain_tvalid drain_tready drain_tlast}] \
  [port_names drain_tdest*] [port_names drain_tdata*]]
set layer [[ord::get_db_tech] findLayer [setting IO_PLACER_V]]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_offset track_count track_pitch
set track_offset [microns $track_offset]
set track_pitch [microns $track_pitch]
set pin_width [microns [$layer getWidth]]
set pin_length [expr {8 * $pin_width}]
set margin 4.0
set span [expr {$die_width - $notch_x - 2 * $margin}]
set step [expr {floor($span / ([llength $drain_pins] - 1) / $track_pitch) * $track_pitch}]
set x [expr {ceil(($notch_x + $margin - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
foreach pin $drain_pins {
  place_pin -pin_name $pin -layer [$layer getName] -location [list $x [expr {$notch_y + $pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  set x [expr {$x + $step}]
}

# other edges
# The stream, scan, register port, clocks and resets stand where the pin
# placer put them in release 1.0, read from its LEF (flow/top/edge_pins.tcl),
# since the placer's choice follows the netlist and the pins are frozen with
# the outline. The register port lies over the west block, inside the west
# half.
source [file join [file dirname [info script]] edge_pins.tcl]

save_stage
