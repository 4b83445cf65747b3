source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. .. common scan.tcl]
source [file join [file dirname [info script]] .. chains.tcl]

# STATUS.SATURATED in metal alone, on the recovered top: a spare flop holds
# the bit, spare gates form the OR of the saturation counts and the bit's way
# into the STATUS read. No cell is added, removed, moved or resized.
open_top_stage {slow}
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set block [ord::get_db_block]
set reports [setting REPORTS_DIR]/[file tail [setting STAGE_OUTPUT]]

# names as the RTL gives them, without the database's escapes
proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

proc register {pattern} {
  set found [registers $pattern]
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output net"
}

# the net behind a chain of buffers and inverters, with the inversions on the
# way
proc net_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inverts [repeater_inverts [[[$driver getInst] getMaster] getName]]
    if {$inverts < 0} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set inversions [expr {$inversions ^ $inverts}]
    set net [$input getNet]
  }
  list $net $inversions
}

proc cone_nets {net depth} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    return $nets
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[cone_nets [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $nets
}

proc cone_depths {net depth {level 0}} {
  set depths [list $level]
  if {$depth == 0} {
    return $depths
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    return $depths
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend depths {*}[cone_depths [$iterm getNet] [expr {$depth - 1}] [expr {$level + 1}]]
    }
  }
  return $depths
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the value that a net's driver pin takes under case analysis gives the
# value of a D pin, or "" where that is not decided
proc decided {net value dpin {other ""} {other_value ""}} {
  set probe [get_pins [pin_name [$net getFirstOutput]]]
  set_case_analysis $value $probe
  if {$other ne ""} {
    set other_probe [get_pins [pin_name [$other getFirstOutput]]]
    set_case_analysis $other_value $other_probe
  }
  set result [sta::pin_sim_logic_value [get_pins [pin_name $dpin]]]
  unset_case_analysis $probe
  if {$other ne ""} {
    unset_case_analysis $other_probe
  }
  return [expr {$result in {0 1} ? $result : ""}]
}

# the one root that the next-state cones of some registers share, as the
# net in the first register's cone, with the level that clears that register
proc common_clear {flops depth} {
  set roots {}
  foreach flop $flops {
    set found [dict create]
    foreach net [cone_nets [[$flop findITerm D] getNet] $depth] {
      lassign [net_root $net] root inversions
      dict set found [$root getName] $net
    }
    lappend roots $found
  }
  set common {}
  dict for {name net} [lindex $roots 0] {
    set everywhere 1
    foreach found [lrange $roots 1 end] {
      if {![dict exists $found $name]} {
        set everywhere 0
      }
    }
    if {$everywhere} {
      lappend common $net
    }
  }
  if {[llength $common] != 1} {
    error "eco: [llength $common] nets common to the cones of [[lindex $flops 0] getName] and the others"
  }
  set net [lindex $common 0]
  set d [[lindex $flops 0] findITerm D]
  foreach value {1 0} {
    if {[decided $net $value $d] eq "0"} {
      return [list $net $value]
    }
  }
  error "eco: the net [$net getName] does not clear [[lindex $flops 0] getName]"
}

# the logic that the change joins
set counts [registers {u_reg_core.sat_q*}]
set status [register {u_reg_core.register_value_q\[3\]*}]
set word0 [register {u_reg_core.access_word\[0\]*}]
set word1 [register {u_reg_core.access_word\[1\]*}]
if {[llength $counts] != 32} {
  error "eco: [llength $counts] saturation count registers, not 32"
}
puts "eco: joins [llength $counts] saturation count registers, [$status getName], [$word0 getName] and [$word1 getName]"

# The counters' clear (the core reset or CLEAR_COUNTS) has no name in the
# netlist. It is the one root that the next-state cones of counters in
# different tiles and kinds share, and its polarity is read from case
# analysis at one counter's D pin.
set counters [lmap pattern {{u_reg_core.counter\[0\]\[3\]\[0\]*} {u_reg_core.counter\[5\]\[1\]\[17\]*} {u_reg_core.counter\[7\]\[2\]\[31\]*}} {register $pattern}]
lassign [common_clear $counters 4] clear clear_active
puts "eco: the counters' clear is [$clear getName], active [expr {$clear_active ? "high" : "low"}]"

# The counts' inputs: each count register's D cone holds the core reset,
# common to all 32, and the count bit from its slot, which the OR reads as
# far upstream as it still decides D, past the hold buffers.
lassign [common_clear $counts 6] reset reset_active
puts "eco: the counts' reset is [$reset getName], active [expr {$reset_active ? "high" : "low"}]"
# Each bit is read as far upstream as it still decides D, ahead of the reset
# and the hold buffers, in whichever polarity the cone has it there.
set leaves [dict create]
set slot_resets [dict create]
foreach flop $counts {
  set d [$flop findITerm D]
  set best ""
  set best_depth -1
  foreach net [cone_nets [$d getNet] 6] depth [cone_depths [$d getNet] 6] {
    if {$depth <= $best_depth || [lindex [net_root $net] 0] eq [lindex [net_root $reset] 0]} {
      continue
    }
    set high [decided $net 1 $d $reset [expr {!$reset_active}]]
    set low [decided $net 0 $d $reset [expr {!$reset_active}]]
    if {$high eq "" || $low eq "" || $high eq $low} {
      continue
    }
    set best $net
    set best_depth $depth
    set best_inverted [expr {$high eq "0"}]
  }
  if {$best eq ""} {
    error "eco: no count bit decides [$flop getName]"
  }
  puts "eco: [$flop getName] reads [$best getName], [expr {$best_inverted ? "inverted" : "true"}], $best_depth deep"
  regexp {sat_q\\?\[(\d+)\\?\]} [$flop getName] -> bit
  dict lappend leaves [expr {$bit / 4}] [list $best $best_inverted]

  # the reset as this slot's count registers see it
  if {![dict exists $slot_resets [expr {$bit / 4}]]} {
    foreach net [cone_nets [$d getNet] 6] {
      if {[lindex [net_root $net] 0] eq [lindex [net_root $reset] 0]} {
        foreach value {1 0} {
          if {[decided $net $value $d] eq "0"} {
            dict set slot_resets [expr {$bit / 4}] [list $net $value]
            break
          }
        }
        break
      }
    }
  }
}

# spare gates by the function that each can take: a NAND2 or NOR2 from an
# and-or gate with its first two inputs joined, an inverter from an inverter
set roles {
  nand {NAND2x1 {A B} OAI21x1 {{A1 A2} B}}
  nor  {NOR2x1 {A B} AOI21x1 {{A1 A2} B} AOI22x1 {{A1 A2} {B1 B2}}}
  inv  {INVx1 {A}}
  aoi  {AOI21x1 {A1 A2 B}}
  flop {SDFHx1 {D}}
}
set pool {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_} [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend pool $inst
  }
}
set used [dict create]

proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [inst_centre [$driver getInst]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of_nets {nets} {
  set sx 0
  set sy 0
  foreach net $nets {
    lassign [net_place $net] x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $nets]}] [expr {$sy / [llength $nets]}]
}

# the free spare of a role nearest a place; an and-or gate in a two-input
# role counts 2 um farther, so that plain gates go first
proc take_spare {role place} {
  global pool used roles
  lassign $place px py
  set best ""
  foreach inst $pool {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    set cell [lindex [split [[$inst getMaster] getName] _] 0]
    set options [dict get $roles $role]
    if {![dict exists $options $cell] || ($role eq "flop" && [clock_port $inst] ne "clk_core")} {
      continue
    }
    lassign [inst_centre $inst] x y
    set cost [expr {abs($x - $px) + abs($y - $py)}]
    if {$cell ne [lindex $options 0]} {
      incr cost [ord::microns_to_dbu 2.0]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
      set best_pins [dict get $options $cell]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare for $role"
  }
  dict set used [$best getName] $role
  list $best $best_pins
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# a pin moved to another net; a spare group's tie net is dont-touch, which
# odb holds against any change of its pins
proc move_pin {iterm net} {
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  } else {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# a spare in a role, its inputs moved from the tie to the given nets and its
# output on a new net
set serial 0
proc gate {role inputs} {
  global block serial
  lassign [take_spare $role [centre_of_nets $inputs]] inst pins
  $inst setDoNotTouch 0
  foreach group $pins net $inputs {
    foreach pin $group {
      move_pin [$inst findITerm $pin] $net
    }
  }
  set output [$inst findITerm Y]
  set net [odb::dbNet_create $block eco_saturated_[incr serial]]
  $output connect $net
  touch $net
  puts "eco: $role [$inst getName] ([[$inst getMaster] getName]) on [lmap input $inputs {$input getName}], output [$net getName]"
  return $net
}

# OR of the 32 counts, a NOR2 and NAND2 tree whose pairs join the nearest
# nodes first. It reads the count bits ahead of the count registers into a
# spare flop of its own, since a count register's QN drives a tight path
# into its counter, and the count register's D net comes late through the
# reset and a hold buffer.
proc pair_nearest {nets} {
  set pairs {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $nets]} {incr j} {
      lassign [net_place [lindex $nets $i]] x1 y1
      lassign [net_place [lindex $nets $j]] x2 y2
      lappend pairs [list [expr {abs($x1 - $x2) + abs($y1 - $y2)}] $i $j]
    }
  }
  set taken [dict create]
  set result {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance i j
    if {![dict exists $taken $i] && ![dict exists $taken $j]} {
      dict set taken $i 1
      dict set taken $j 1
      lappend result [list [lindex $nets $i] [lindex $nets $j]]
    }
  }
  return $result
}

# A node is the OR of its bits, or inverted their NOR. Two ORs give a NOR
# through a NOR2, two NORs an OR through a NAND2, and a node left over goes on
# to the next level, or through an inverter where it is the last of its kind.
# The result is the NOR of all.
proc nor_tree {nodes} {
  while {[llength $nodes] > 1} {
    set next {}
    set odd {}
    foreach polarity {0 1} {
      set nets [lmap node [lsearch -all -inline -index 1 $nodes $polarity] {lindex $node 0}]
      if {[llength $nets] % 2} {
        lappend odd [list [lindex $nets end] $polarity]
        set nets [lrange $nets 0 end-1]
      }
      foreach pair [pair_nearest $nets] {
        lappend next [list [gate [expr {$polarity ? "nand" : "nor"}] $pair] [expr {!$polarity}]]
      }
    }
    if {[llength $odd] == 2} {
      lassign [lindex $odd 1] net polarity
      lset odd 1 [list [gate inv [list $net]] [expr {!$polarity}]]
    }
    set nodes [concat $next $odd]
  }
  lassign [lindex $nodes 0] net polarity
  if {!$polarity} {
    set net [gate inv [list $net]]
  }
  return $net
}

# Each slot's four bits are registered in a spare flop of their own, near
# them, cleared by the reset as the counts are. The OR of the eight slots
# then comes from flops alone.
set slot_flags {}
dict for {slot nodes} $leaves {
  lassign [dict get $slot_resets $slot] slot_reset active
  set reset_high [expr {$active ? $slot_reset : [gate inv [list $slot_reset]]}]
  set next [gate nor [list [nor_tree $nodes] $reset_high]]
  set flag [lindex [take_spare flop [centre_of_nets [list $next]]] 0]
  move_pin [$flag findITerm D] $next
  set flag_n [[$flag findITerm QN] getNet]
  touch $flag_n
  lappend slot_flags [list $flag_n 1]
  puts "eco: slot $slot's counts are registered in [$flag getName]"
}
set none [nor_tree $slot_flags]

# the bit: set by any count, held, and cleared by the counters' clear. The
# flop's QN is the inverted bit, which the chain already carries.
set flop [lindex [take_spare flop [centre_of_nets [list $none [[$status findITerm QN] getNet]]]] 0]
set saturated_n [[$flop findITerm QN] getNet]
if {$clear_active} {
  set clear_high $clear
} else {
  set clear_high [gate inv [list $clear]]
}
set next [gate aoi [list $saturated_n $none $clear_high]]
move_pin [$flop findITerm D] $next
touch $saturated_n
puts "eco: SATURATED is [$flop getName], clocked by [[[$flop findITerm CLK] getNet] getName]"

# STATUS bit 3 at word 2: saturated, access_word[1] and not access_word[0]
set both [gate nor [list $saturated_n [[$word1 findITerm QN] getNet]]]
set read [gate inv [list [gate nand [list $both [[$word0 findITerm QN] getNet]]]]]
move_pin [$status findITerm D] $read

# the touched nets routed again, on the signal layers
global_route -start_incremental
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports.drc.rpt -droute_end_iter [setting DETAILED_ROUTE_ITERATIONS] \
  -droute_time_limit [setting DETAILED_ROUTE_SECONDS] -verbose 1
set antennas [check_antennas -report_file $reports.antenna.rpt]
check_placement
global_connect
check_supplies

set stream [open $reports.spares.txt w]
dict for {name role} $used {
  puts $stream "$name $role"
}
close $stream
puts "eco: [dict size $used] spares used, [dict size $touched] nets routed again, $antennas antenna violations"
save_stage
