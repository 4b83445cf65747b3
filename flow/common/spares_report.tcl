source [file join [file dirname [info script]] stage.tcl]

# spare groups of a block: each group complete, in its cells' masters, and
# held in place; which spares a change has used; and the distance from every
# logic cell to its nearest group. Fails on a missing or changed spare.
read_db [setting STAGE_INPUT]
set block [ord::get_db_block]

set expected [dict create]
set counts [dict create]
foreach cell [setting SPARE_CELLS] {
  set kind [string tolower [lindex [split $cell _] 0]]
  dict incr counts $kind
  dict set expected ${kind}_[dict get $counts $kind] $cell
}
dict set expected tie [setting SPARE_TIE_CELL]
set groups 0
foreach entry [setting SPARE_GROUPS] {
  incr groups [lindex [split $entry :] 1]
}

set faults {}
set centres {}
set lines {}
set used_total 0
set cells_total 0
for {set group 0} {$group < $groups} {incr group} {
  set name [format spare_g%02d $group]
  set tie_net [$block findNet ${name}_tie_low]
  set used {}
  set free {}
  set sx 0
  set sy 0
  set n 0
  dict for {suffix cell} $expected {
    set inst [$block findInst ${name}_$suffix]
    if {$inst eq "NULL"} {
      lappend faults "$name: ${name}_$suffix is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
      lappend faults "$name: ${name}_$suffix is [[$inst getMaster] getName], not $cell"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name: ${name}_$suffix is [$inst getPlacementStatus], not FIRM"
    }
    set box [$inst getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    incr n
    incr cells_total
    if {$suffix eq "tie"} {
      continue
    }

    # a spare is used once an output reaches a load or a data input has left
    # the tie
    set in_use 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && $net ne "NULL" && $pin ne "QN"} {
        set in_use 1
      }
      if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && [[$iterm getMTerm] getSigType] eq "SIGNAL"
          && $net ne $tie_net} {
        set in_use 1
      }
    }
    if {$in_use} {
      lappend used $suffix
    } else {
      lappend free $suffix
    }
  }
  if {$n == 0} {
    continue
  }
  set centre [list [expr {$sx / $n}] [expr {$sy / $n}]]
  lappend centres $centre
  incr used_total [llength $used]
  lappend lines [format "%s %7.2f %7.2f %2d %2d %s" $name [ord::dbu_to_microns [lindex $centre 0]] \
    [ord::dbu_to_microns [lindex $centre 1]] [llength $used] [llength $free] [expr {[llength $used] ? [join $used ,] : "-"}]]
}

# distance from each logic cell to the nearest group, along x and y; the
# clock tree's buffers are left out, since a change in metal keeps the tree
set farthest 0
set farthest_cell ""
set sum 0.0
set logic 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(spare_|clkbuf|sram_clock)} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest -1
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  set sum [expr {$sum + $nearest}]
  incr logic
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}

set stream [open [setting SPARE_REPORT] w]
puts $stream "# group x_um y_um used free used_cells"
puts $stream [join $lines \n]
puts $stream [format "groups %d cells %d used %d" [llength $centres] $cells_total $used_total]
puts $stream [format "nearest_group_mean_um %.1f" [expr {$logic ? $sum / $logic / [ord::microns_to_dbu 1.0] : 0}]]
puts $stream [format "nearest_group_max_um %.1f at %s" [ord::dbu_to_microns $farthest] $farthest_cell]
foreach fault $faults {
  puts $stream "FAULT $fault"
}
close $stream
puts "spares: [llength $centres] groups, $cells_total cells, $used_total used, farthest logic cell\
  [format %.1f [ord::dbu_to_microns $farthest]] um from a group"
if {[llength $faults]} {
  error "spares: [llength $faults] faults, the first: [lindex $faults 0]"
}
