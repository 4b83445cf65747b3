# Spare cells for later changes in metal alone. Each group holds the gates of
# SPARE_CELLS and one SPARE_TIE_CELL that ties every data input of the group.
# SPARE_GROUPS lists PATTERN:COUNT:CLOCK entries: COUNT groups at the centres
# of a k-means clustering of the placed cells whose names match PATTERN, with
# the group's flops on the net of the port CLOCK.

proc spare_points {pattern} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed] || ![$inst isPlaced]
        || [string match spare_* [$inst getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    lappend points [inst_centre $inst]
  }
  return $points
}

# Lloyd's iterations from a start that is the same in every run: the points in
# bands of equal count, serpentine in x, and picks evenly spaced along them
proc spare_centres {points count} {
  if {[llength $points] < $count} {
    error "spares: [llength $points] cells for $count groups"
  }
  set step [expr {max(1, [llength $points] / 6000)}]
  set sample {}
  for {set i 0} {$i < [llength $points]} {incr i $step} {
    lappend sample [lindex $points $i]
  }
  set sample [lsort -integer -index 1 $sample]
  set bands [expr {max(1, int(round(sqrt($count))))}]
  set size [llength $sample]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set part [lrange $sample [expr {$band * $size / $bands}] [expr {($band + 1) * $size / $bands - 1}]]
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer $direction -index 0 $part]
  }
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $ordered [expr {int(($k + 0.5) * $size / $count)}]]
  }

  for {set iteration 0} {$iteration < 30} {incr iteration} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $ordered {
      lassign $point x y
      set best 0
      set best_distance -1
      set k 0
      foreach centre $centres {
        set dx [expr {$x - [lindex $centre 0]}]
        set dy [expr {$y - [lindex $centre 1]}]
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved 0
    set next {}
    foreach sum $sums centre $centres {
      lassign $sum sx sy n
      if {$n == 0} {
        lappend next $centre
        continue
      }
      set centre_new [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]]
      if {$centre_new ne $centre} {
        set moved 1
      }
      lappend next $centre_new
    }
    set centres $next
    if {!$moved} {
      break
    }
  }
  return $centres
}

# rows by level, each with its stretches, and the spans that fixed cells,
# macros with a micron around them and hard blockages take from each level
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set ::spare_height [[[lindex $rows 0] getSite] getHeight]
  set ::spare_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set ::spare_levels [dict create]
  set ::spare_stretches [dict create]
  set ::spare_taken [dict create]
  foreach row $rows {
    set box [$row getBBox]
    set level [expr {([$box yMin] - $::spare_bottom) / $::spare_height}]
    dict set ::spare_levels $level orient [$row getOrient]
    dict set ::spare_levels $level site [[$row getSite] getWidth]
    dict set ::spare_levels $level y [$box yMin]
    dict lappend ::spare_stretches $level [list [$box xMin] [$box xMax]]
    dict set ::spare_taken $level {}
  }

  set margin [ord::microns_to_dbu 1.0]
  foreach inst [$block getInsts] {
    set macro [string match BLOCK* [[$inst getMaster] getType]]
    if {$macro || [$inst isFixed]} {
      set box [$inst getBBox]
      set grow [expr {$macro ? $margin : 0}]
      spare_take [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc spare_take {x1 y1 x2 y2} {
  set first [expr {max(0, ($y1 - $::spare_bottom) / $::spare_height)}]
  set last [expr {($y2 - $::spare_bottom - 1) / $::spare_height}]
  for {set level $first} {$level <= $last} {incr level} {
    if {[dict exists $::spare_taken $level]} {
      dict lappend ::spare_taken $level [list $x1 $x2]
    }
  }
}

# the free place for a span of cells nearest the centre, along x and y
proc spare_fit {centre total} {
  lassign $centre cx cy
  set best {}
  set best_cost -1
  set order {}
  dict for {level row} $::spare_levels {
    lappend order [list [expr {abs([dict get $row y] + $::spare_height / 2 - $cy)}] $level]
  }
  foreach pair [lsort -integer -index 0 $order] {
    lassign $pair dy level
    if {$best_cost >= 0 && $dy >= $best_cost} {
      break
    }
    set row [dict get $::spare_levels $level]
    set site [dict get $row site]
    set taken [lsort -integer -index 0 [dict get $::spare_taken $level]]
    foreach stretch [dict get $::spare_stretches $level] {
      lassign $stretch x1 x2
      set free {}
      set from $x1
      foreach span $taken {
        lassign $span a b
        if {$b <= $from || $a >= $x2} {
          continue
        }
        if {$a > $from} {
          lappend free [list $from $a]
        }
        set from [expr {max($from, $b)}]
      }
      if {$from < $x2} {
        lappend free [list $from $x2]
      }
      foreach interval $free {
        lassign $interval a b
        set target [expr {max($a, $cx - $total / 2)}]
        set x [expr {$x1 + (($target - $x1 + $site - 1) / $site) * $site}]
        if {$x + $total > $b} {
          set x [expr {$x1 + (($b - $total - $x1) / $site) * $site}]
        }
        if {$x < $a} {
          continue
        }
        set cost [expr {abs($x + $total / 2 - $cx) + $dy}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_cost $cost
          set best [list $x [dict get $row y] [dict get $row orient] $level]
        }
      }
    }
  }
  if {$best_cost < 0} {
    error "spares: no room for a group near $centre"
  }
  lassign $best x y orient level
  dict lappend ::spare_taken $level [list $x [expr {$x + $total}]]
  return [list $x $y $orient]
}

proc spare_input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# one group: its cells in two rows, the tie's net on every data input, the
# flops on the clock and the scan enable, their scan inputs left to the chains
proc spare_group {index centre clock} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name [format spare_g%02d $index]
  set tie [odb::dbInst_create $block [$db findMaster [setting SPARE_TIE_CELL]] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_tie_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }

  set cells [list $tie]
  set counts [dict create]
  foreach cell [setting SPARE_CELLS] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    set kind [string tolower [lindex [split $cell _] 0]]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master ${name}_${kind}_[dict get $counts $kind]]
    foreach iterm [spare_input_pins $inst] {
      switch -- [[$iterm getMTerm] getName] {
        CLK {$iterm connect [port_net $block $clock]}
        SE {$iterm connect [port_net $block scan_en]}
        SI {}
        default {$iterm connect $low}
      }
    }
    lappend cells $inst
  }

  set half [expr {([llength $cells] + 1) / 2}]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] offset {0 1} {
    set widths [lmap inst $part {[$inst getMaster] getWidth}]
    lassign $centre cx cy
    lassign [spare_fit [list $cx [expr {$cy + $offset * $height}]] [tcl::mathop::+ {*}$widths]] x y orient
    foreach inst $part width $widths {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
    }
  }

  # repair and the recovery leave the gates and the tie alone; the flops stay
  # free for the chains and the tree, and are checked after the flow instead
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return [llength $cells]
}

proc spare_insert {} {
  spare_rows
  set index 0
  set total 0
  set stream [open [setting STAGE_OUTPUT].spares w]
  puts $stream "# group pattern clock x_um y_um"
  foreach entry [setting SPARE_GROUPS] {
    lassign [split $entry :] pattern count clock
    foreach centre [spare_centres [spare_points $pattern] $count] {
      incr total [spare_group $index $centre $clock]
      puts $stream [format "spare_g%02d %s %s %.2f %.2f" $index $pattern $clock \
        [ord::dbu_to_microns [lindex $centre 0]] [ord::dbu_to_microns [lindex $centre 1]]]
      incr index
    }
  }
  close $stream
  puts "spares: $index groups, $total cells"
}
