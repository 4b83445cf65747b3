# clock port behind a register's clock pin, through buffers and clock gates
proc clock_port {inst} {
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port behind [$inst getName]"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest neighbour walk from a start point
proc walk_order {start flops} {
  set order {}
  set here $start
  set left $flops
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $left {
      set d [distance $here [lrange $flop 1 2]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order [lindex $flop 0]
    set here [lrange $flop 1 2]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The top's nine chains. Chain k below 8 enters tile k at scan_in[k], runs
# through the tile's four chains, which the RTL joins, and goes on from the
# tile's last scan output through the top's clk_core flops of slot k. The
# clk_core flops go to the nearest slot, each slot taking at most a fifth
# over the mean, so that no chain is much longer than the others. A slot
# counts with its bank columns, so that no chain crosses a tile, where the
# top has no horizontal layer. Chain 8 holds the clk_reg flops. Each chain
# is a nearest-neighbour walk from its start and leaves through a buffer to
# its scan_out port. The chain file gives each top flop's parity from the
# chain's start at the top.
proc top_scan_stitch {tiles file} {
  global bank_master
  set block [ord::get_db_block]

  # a slot is its tile and the bank columns beside it
  set slots {}
  foreach tile $tiles {
    set number [tile_number $tile]
    set box [$tile getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    foreach bank [instances_of $bank_master] {
      if {[string match "u_bank$number.*" [$bank getName]]} {
        set bank_box [$bank getBBox]
        set x1 [expr {min($x1, [$bank_box xMin])}]
        set y1 [expr {min($y1, [$bank_box yMin])}]
        set x2 [expr {max($x2, [$bank_box xMax])}]
        set y2 [expr {max($y2, [$bank_box yMax])}]
      }
    }
    lappend slots [list $number [list $x1 $y1 $x2 $y2]]
  }

  set core_flops {}
  set reg_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL" || [scan_excluded [$inst getName]]} {
      continue
    }
    set entry [list $inst {*}[inst_centre $inst]]
    switch -- [clock_port $inst] {
      clk_core {lappend core_flops $entry}
      clk_reg {lappend reg_flops $entry}
      default {error "scan: [$inst getName] is on no known clock"}
    }
  }

  # slot of each clk_core flop, by distance to the tile and its banks
  set pairs {}
  foreach flop $core_flops {
    lassign $flop inst x y
    foreach slot $slots {
      lassign $slot number box
      lassign $box x1 y1 x2 y2
      set dx [expr {max(0, max($x1 - $x, $x - $x2))}]
      set dy [expr {max(0, max($y1 - $y, $y - $y2))}]
      lappend pairs [list [expr {$dx + $dy}] $number $inst]
    }
  }
  set capacity [expr {int(ceil(1.2 * [llength $core_flops] / [llength $slots]))}]
  array set members {}
  array set taken {}
  foreach slot $slots {
    set members([lindex $slot 0]) {}
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair d number inst
    if {[info exists taken($inst)] || [llength $members($number)] >= $capacity} {
      continue
    }
    set taken($inst) 1
    lappend members($number) $inst
  }

  set stream [open $file w]
  puts $stream "# chain position instance parity"
  set chains {}
  foreach tile $tiles {
    set number [tile_number $tile]
    set tile_out [$tile findITerm "scan_out\[3\]"]
    set start [$tile_out getNet]
    if {$start eq "NULL"} {
      set start [odb::dbNet_create $block [$tile getName]_scan_out]
      $tile_out connect $start
    }
    set flops [lmap inst $members($number) {list $inst {*}[inst_centre $inst]}]
    lappend chains [list $number $start [pin_centre $tile_out] $flops]
  }
  lappend chains [list 8 [port_net $block "scan_in\[8\]"] [port_centre $block "scan_in\[8\]"] $reg_flops]

  foreach chain $chains {
    lassign $chain number previous start flops
    set order [walk_order $start $flops]
    set parity 0
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $previous
      }
      puts $stream "$number $position [$inst getName] $parity"
      set parity [expr {1 - $parity}]
      incr position
    }

    # scan_out leaves through a buffer of its own, which replaces the
    # RTL's constant
    set port [port_net $block "scan_out\[$number\]"]
    foreach iterm [$port getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_if_unloaded $driver
      }
    }
    set master [[ord::get_db] findMaster [setting BUFFER_CELL]]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$number]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port
    if {[llength $order]} {
      lassign [inst_centre [lindex $order end]] x y
    } else {
      lassign $start x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $stream "$number $position scan_out\[$number\] $parity"
    puts "scan: chain $number holds [llength $order] top flops"
  }
  close $stream
}
