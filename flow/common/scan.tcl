# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc repeater_inverts {master} {
  foreach pattern [setting BUFFER_PATTERN] {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  foreach pattern [setting INVERTER_PATTERN] {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return -1
}

proc scan_excluded {name} {
  foreach pattern [setting SCAN_EXCLUDE] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a tie cell whose loads have all gone is removed
proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# the twin has more pins, which odb's swapMaster refuses, so the flop is
# made anew under its own name and takes over the connections.
proc replace_master {block inst master} {
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master ${name}_scan_twin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set pin [[$iterm getMTerm] getName]
      set target [$twin findITerm $pin]
      if {$target eq "NULL"} {
        error "scan: [$master getName] has no pin $pin"
      }
      $iterm disconnect
      $target connect $net
    }
  }
  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

# swap each plain flop for its scan twin, which has the same D, CLK and QN,
# and put every scan enable on scan_en: the new flops' and those of clock
# gates that synthesis tied low. Scan data pins stay open until the chains
# are stitched.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block scan_en]
  set twins [dict create]
  foreach pair [setting SCAN_SWAP] {
    lassign [split $pair :] plain scan
    dict set twins $plain $scan
  }

  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([^_]+)(_ASAP7_75t_.*)$} [$master getName] -> kind flavour]} {
      continue
    }
    if {![dict exists $twins $kind]} {
      continue
    }
    if {[scan_excluded [$inst getName]]} {
      incr skipped
      continue
    }
    set twin [$db findMaster [dict get $twins $kind]$flavour]
    if {$twin eq "NULL"} {
      error "scan: no [dict get $twins $kind]$flavour for [$inst getName]"
    }
    set scan [replace_master $block $inst $twin]
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  set gates 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match [setting CLOCK_GATE_PATTERN] [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} {
      continue
    }
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend ties [$driver getInst]
        }
      }
    }
    $pin connect $enable
    incr gates
  }
  foreach tie [lsort -unique $ties] {
    remove_if_unloaded $tie
  }

  set unscanned 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match [setting CLOCK_GATE_PATTERN] [[$inst getMaster] getName]]
        && [$inst findITerm SI] eq "NULL" && ![scan_excluded [$inst getName]]} {
      incr unscanned
      puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  if {$unscanned} {
    error "scan: $unscanned flops have no scan twin"
  }
  puts "scan: $swapped flops swapped, $skipped left plain, $gates clock gates put on scan_en"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# stitch the scan flops into chains by where they stand. The die is cut into
# one strip per chain with equal counts of flops, ordered by x. Each chain
# climbs the west half of its strip and comes down the east half, in bands
# of about ten rows, so that both ends lie on the south edge with the scan
# pins. SDFH gives only QN, so a chain inverts at every flop. The chain file
# gives each flop's parity from the chain's input.
proc scan_stitch {chains file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL" && ![scan_excluded [$inst getName]]} {
      lappend flops [list $inst {*}[inst_centre $inst]]
    }
  }
  if {[llength $flops] < $chains} {
    error "scan: [llength $flops] flops for $chains chains"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {10 * $row_height}]
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]

  set stream [open $file w]
  puts $stream "# chain position instance parity"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach side [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {-increasing -decreasing} {
      # Within a band the flops of one clock net follow each other, in the
      # order of their mean x, so that a chain crosses from one gated branch
      # to another as seldom as it can. Neighbours on different branches see
      # the skew between them as hold on the scan input.
      set sums [dict create]
      set sizes [dict create]
      foreach flop $side {
        lassign $flop inst x y
        set group "[expr {$y / $band}] [[[$inst findITerm CLK] getNet] getName]"
        dict incr sums $group $x
        dict incr sizes $group
      }
      set keyed {}
      foreach flop $side {
        lassign $flop inst x y
        set level [expr {$y / $band}]
        set group "$level [[[$inst findITerm CLK] getNet] getName]"
        set sign [expr {$level % 2 ? -1 : 1}]
        set mean [expr {[dict get $sums $group] / [dict get $sizes $group]}]
        lappend keyed [list $inst $level [expr {$sign * $mean}] [expr {$sign * $x}]]
      }
      set keyed [lsort -integer $direction -index 3 $keyed]
      set keyed [lsort -integer $direction -index 2 $keyed]
      foreach flop [lsort -integer $direction -index 1 $keyed] {
        lappend order [lindex $flop 0]
      }
    }

    set previous [port_net $block "scan_in\[$chain\]"]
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
      puts $stream "$chain $position [$inst getName] $parity"
      set parity [expr {1 - $parity}]
      incr position
    }

    # scan_out leaves through a buffer of its own, so that the port's wire
    # does not load the last flop's functional net
    set port [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$port getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        remove_if_unloaded $tie
      }
    }
    set master [[ord::get_db] findMaster [setting BUFFER_CELL]]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port
    lassign [inst_centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $stream "$chain $position scan_out\[$chain\] $parity"
    puts "scan: chain $chain holds [llength $order] flops"
  }
  close $stream
}

# figures of the tree behind scan_en
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_en] getNet]
  set repeaters 0
  set levels 0
  set fanout 0
  set pins 0
  set front [list $net]
  while {[llength $front]} {
    incr levels
    set next {}
    foreach net $front {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SE"} {
          incr pins
        } elseif {[repeater_inverts $name] >= 0} {
          incr repeaters
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set fanout [expr {max($fanout, $loads)}]
    }
    set front $next
  }
  dict create scan_en_repeaters $repeaters scan_en_levels [expr {$levels - 1}] scan_en_max_fanout $fanout scan_en_pins $pins
}
