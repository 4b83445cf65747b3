source [file join [file dirname [info script]] .. setup.tcl]

# The bounding boxes of the wires that a metal change made: of every signal
# net on a pin of a spare that the change used, clock and scan enable aside,
# one line each, in um: NET x1 y1 x2 y2
read_db [setting STAGE_INPUT]
set block [ord::get_db_block]
set stream [open [setting SPARE_LIST]]
set used [lmap line [split [read $stream] \n] {expr {[llength $line] ? [lindex $line 0] : [continue]}}]
close $stream
set nets [dict create]
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "wire_boxes: no spare $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {CLK SE} || $net eq "NULL" || [$net isSpecial]
        || [string match *_tie_low [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
  }
}
set out [open [setting BOX_REPORT] w]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "wire_boxes: net $name has no wire"
  }
  set box [$wire getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $name [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
close $out
puts "wire_boxes: [dict size $nets] nets of [llength $used] spares"
