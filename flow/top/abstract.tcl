source [file join [file dirname [info script]] setup.tcl]

read_db [setting STAGE_INPUT]

# Layers in use are blocked over the whole block, so the level above routes
# across it on the layers above and reaches only the pins. The notch then
# replaces each layer's one rectangle: the block's own L is blocked as two
# rectangles and the notch as a third, its own, so that chip integration can
# read the L from the abstract.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set notch $box
  }
}
if {![info exists notch]} {
  error "abstract: no notch blockage at the southeast corner"
}
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set notch_x [microns [$notch xMin]]
set notch_y [microns [$notch yMax]]

set output [setting ABSTRACT_LEF]
write_abstract_lef -bloat_occupied_layers $output.full
set stream [open $output.full]
set text [read $stream]
close $stream
file delete $output.full

set whole [format {RECT  0 0 %s %s ;} [format %g $width] [format %g $height]]
set parts [format "RECT  0 %g %g %g ;\n     RECT  0 0 %g %g ;\n     # notch\n     RECT  %g 0 %g %g ;" \
  $notch_y $width $height $notch_x $notch_y $notch_x $width $notch_y]
set count [regsub -all {RECT\s+0 0 [0-9.]+ [0-9.]+ ;} $text $parts text]
if {$count == 0} {
  error "abstract: no layer of the abstract is blocked over the whole die"
}

# every routing layer must carry the notch
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING" && ![regexp "LAYER $name ;\\s*RECT\[^;\]*;\\s*RECT\[^;\]*;\\s*# notch" $text]} {
    error "abstract: layer $name does not carry the notch"
  }
}
set stream [open $output w]
puts -nonewline $stream $text
close $stream
puts "abstract: notch on $count layers"
