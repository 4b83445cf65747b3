# clock gates whose only load is an SRAM clock pin, each with that pin
proc sram_clock_gates {} {
  global bank_master staging_master
  set gates {}
  foreach macro [concat [instances_of $bank_master] [instances_of $staging_master]] {
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getName] ni {rclk wclk clk}} {
        continue
      }
      set gate [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match [setting CLOCK_GATE_PATTERN] [[$gate getMaster] getName]]} {
        error "clock: [$macro getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], not a clock gate"
      }
      lappend gates [list $gate $iterm]
    }
  }
  return $gates
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  get_property [get_pins [iterm_name $iterm]] arrival_max_rise
}

# the tile's insertion delay at the slow corner, from the middle of its
# view's table
proc tile_insertion_delay {} {
  set stream [open [setting TILE_SLOW_LIB]]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]+)"\)} $text -> values]} {
    error "clock: no max_clock_tree_path in [setting TILE_SLOW_LIB]"
  }
  set values [split $values ,]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Each SRAM clock is due the lead ahead of the tile port flops of its slot,
# which the tile's pin reaches after the tile's insertion delay. The staging
# SRAMs are due the lead ahead of the top's own flops.
proc sram_clock_targets {gates lead} {
  global tile_master
  set insertion [tile_insertion_delay]
  set tiles [dict create]
  foreach tile [instances_of $tile_master] {
    dict set tiles [tile_number $tile] [expr {[arrival [$tile findITerm clk_core]] + $insertion}]
  }
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [clock_port $inst] eq "clk_core"} {
      lappend flops [arrival [$inst findITerm CLK]]
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set targets {}
  foreach entry $gates {
    lassign $entry gate pin
    if {[regexp {^u_bank(\d+)\.} [$gate getName] -> number]} {
      lappend targets [expr {[dict get $tiles $number] - $lead}]
    } else {
      lappend targets [expr {$top_mean - $lead}]
    }
  }
  return [list $targets $insertion $top_mean]
}

# nets from a clock pin's net up to the tree's root buffer. The port's own
# net is left out: its driver is the port's model, which a new load slows
# for the whole tree.
proc nets_to_root {net} {
  set path {}
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lappend path $net
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# A branch of the register tree for a group of SRAM gates: a head buffer
# beside the tree's driver, so that the tree's net gains no long wire, then a
# chain of buffers spaced from the head to the gates, as repeaters on the
# way. The head is a large buffer where the way is long. Each call builds the
# branch anew and returns the mean error of the SRAM pins against the target.
proc build_branch {name gates target net count} {
  global branch_chain branch_builds
  set block [ord::get_db_block]
  set old_nets {}
  if {[info exists branch_chain($name)]} {
    foreach inst $branch_chain($name) {
      lappend old_nets [[$inst findITerm Y] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
    }
  }
  set branch_chain($name) {}
  incr branch_builds($name)
  lassign [centre_of [lmap entry $gates {lindex $entry 0}]] x y
  set driver [$net getFirstOutput]
  lassign [inst_centre [$driver getInst]] head_x head_y
  set way [microns [expr {abs($x - $head_x) + abs($y - $head_y)}]]
  set head_cell [expr {$way > [setting SRAM_CLOCK_LONG_WAY] ? [setting SRAM_CLOCK_BUFFER] : [setting SRAM_CLOCK_HEAD]}]
  for {set k 0} {$k <= $count} {incr k} {
    set tag b$branch_builds($name)
    set master [[ord::get_db] findMaster [expr {$k ? [setting SRAM_CLOCK_BUFFER] : $head_cell}]]
    set buffer [odb::dbInst_create $block $master ${name}_${tag}_$k]
    $buffer setLocation [expr {round($head_x + ($x - $head_x) * $k / double($count))}] \
      [expr {round($head_y + ($y - $head_y) * $k / double($count))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${tag}_${k}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend branch_chain($name) $buffer
  }
  foreach entry $gates {
    set clock [[lindex $entry 0] findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect $net
  }
  foreach old $old_nets {
    odb::dbNet_destroy $old
  }
  estimate_parasitics -placement
  set error 0.0
  foreach entry $gates {
    set error [expr {$error + [arrival [lindex $entry 1]] - $target}]
  }
  return [expr {$error / [llength $gates]}]
}

# The branch hangs on one of the nets that lead to the group's reference
# pin. Its chain is lengthened while the pins come early, shortened or hung
# one level higher while they come late, and at the highest level it gets one
# more repeater to try. The best branch found stays. Returns the error, the
# level and the chain's length.
proc sram_branch {name gates target reference tolerance {level 0} {count 1}} {
  set ladder [nets_to_root $reference]
  set best {}
  set tried {}
  for {set trial 0} {$trial < 12} {incr trial} {
    lappend tried "$level:$count"
    set error [build_branch $name $gates $target [lindex $ladder $level] $count]
    if {$best eq "" || abs($error) < abs([lindex $best 0])} {
      set best [list $error $level $count]
    }
    if {abs($error) <= $tolerance} {
      break
    }
    if {$error < 0} {
      incr count
    } elseif {$count > 1 && "$level:[expr {$count - 1}]" ni $tried} {
      incr count -1
    } elseif {$level + 1 < [llength $ladder]} {
      incr level
      set count 1
    } elseif {"$level:[expr {$count + 1}]" ni $tried} {
      incr count
    } else {
      break
    }
  }
  lassign $best error level count
  if {"$level:$count" ne [lindex $tried end]} {
    set error [build_branch $name $gates $target [lindex $ladder $level] $count]
  }
  puts [format "clock: %s hangs 1 + %d buffers %d levels above its reference, %.1f ps from its target" \
    $name $count $level $error]
  return [list $error $level $count]
}
