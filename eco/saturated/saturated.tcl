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

}

# spare gates by the function that each can take: a NAND2 or NOR2 from an
# and-or gate with its first two inputs joined, an inverter from an inverter
set roles {
  nand {NAND2x1 {A B} OAI21x1 {{A1 A2} B}}
  nor  {NOR2x1 {A B} AOI21x1 {{A1 A2} B} AOI22x1 {{A1 A2} {B1 B2}}}
  inv  {INVx1 {A}}
  buf  {BUFx2 {A}}
  aoi  {AOI21x1 {A1 A2 B} AOI22x1 {A1 A2 {B1 B2}}}
  flop {SDFHx1 {D}}
}
set pool {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_} [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend pool $inst
  }
}
set used [dict create]

# where a net starts: its driver's pin, which for a tile's output lies on the
# tile's edge, far from the tile's centre
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_centre [$iterm getInst]]
  }
  list $x $y
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [pin_place $driver]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_pin {net place} {
  set best ""
  foreach iterm [$net getITerms] {
    set span [distance [pin_place $iterm] $place]
    if {$best eq "" || $span < $best} {
      set best $span
    }
  }
  return $best
}

# The change is planned before it is made. A gate of the plan has a role,
# inputs and a spare; an input is a net of the base ({net N}), the output of
# another gate of the plan ({gate ID}), or the reset at a level ({reset L}),
# which each gate takes from the copy nearest it. A flop's output is its QN.
set plan [dict create]
set cell [dict create]
set sinks [dict create]
set serial 0

set touched [dict create]
set joined {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# a pin moved to another net; a spare group's tie net is dont-touch, which
# odb holds against any change of its pins
proc move_pin {iterm net} {
  global joined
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
  if {![$net isDoNotTouch]} {
    lappend joined $iterm
  }
}

proc cell_type {inst} {
  lindex [split [[$inst getMaster] getName] _] 0
}

proc fits {role inst} {
  global roles
  set options [dict get $roles $role]
  expr {[dict exists $options [cell_type $inst]] && ($role ne "flop" || [clock_port $inst] eq "clk_core")}
}

# where an input stands, seen from a place: a base net at its pin nearest
# that place, since a new branch joins it there
proc input_place {input {from ""}} {
  global cell
  lassign $input kind value
  switch $kind {
    net {
      if {$from eq "" || [$value getFirstOutput] eq "NULL"} {
        return [net_place $value]
      }
      set best ""
      foreach iterm [$value getITerms] {
        set at [pin_place $iterm]
        if {$best eq "" || [distance $at $from] < [distance $best $from]} {
          set best $at
        }
      }
      return $best
    }
    gate {
      return [inst_centre [dict get $cell $value]]
    }
    reset {
      if {$from eq ""} {
        error "eco: the reset has no place of its own"
      }
      return [input_place [list net [reset_at $value $from]] $from]
    }
  }
}

proc centre_of {inputs} {
  set sx 0
  set sy 0
  set count 0
  foreach input $inputs {
    if {[lindex $input 0] eq "reset"} {
      continue
    }
    lassign [input_place $input] x y
    incr sx $x
    incr sy $y
    incr count
  }
  list [expr {$sx / $count}] [expr {$sy / $count}]
}

# A hop's cost is its length, and eight times what lies beyond 45 um, where
# an x1 spare's slew nears the limit (below).
proc hop {a b} {
  set span [distance $a $b]
  expr {$span + 8 * max(0, $span - [ord::microns_to_dbu 45.0])}
}

# the cost of a gate on a spare: its hops from its inputs and to the gates
# and pins that read it, and 60 um where the spare is not the role's first
# cell, so that plain gates go first and the and-or gates stay for the roles
# that need them
proc gate_cost {id inst} {
  global plan sinks roles cell
  lassign [dict get $plan $id] role inputs
  set at [inst_centre $inst]
  set cost 0
  foreach input $inputs {
    incr cost [hop [input_place $input $at] $at]
  }
  if {[dict exists $sinks $id]} {
    foreach sink [dict get $sinks $id] {
      lassign $sink kind value
      if {$kind eq "gate"} {
        set there [inst_centre [dict get $cell $value]]
      } else {
        set there $value
      }
      incr cost [hop $at $there]
    }
  }
  if {[cell_type $inst] ne [lindex [dict get $roles $role] 0]} {
    incr cost [ord::microns_to_dbu 60.0]
  }
  return $cost
}

# a gate planned on the free spare of its role that costs least
proc plan_gate {role inputs {name ""}} {
  global plan cell used pool sinks serial
  set id [incr serial]
  dict set plan $id [list $role $inputs $name]
  foreach input $inputs {
    if {[lindex $input 0] eq "gate"} {
      dict lappend sinks [lindex $input 1] [list gate $id]
    }
  }
  set best ""
  foreach inst $pool {
    if {[dict exists $used [$inst getName]] || ![fits $role $inst]} {
      continue
    }
    set cost [gate_cost $id $inst]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco: no free spare for $role"
  }
  dict set cell $id $best
  dict set used [$best getName] $id
  return [list gate $id]
}

# the gates' inputs and sinks cost together: a gate's and its partner's
# hops, once each
proc pair_cost {id other} {
  set cost [gate_cost $id [dict get $::cell $id]]
  if {$other ne ""} {
    incr cost [gate_cost $other [dict get $::cell $other]]
  }
  return $cost
}

# Improvement: each gate in turn moves to a free spare of its role, or swaps
# spares with another gate that both can take, where that costs less; until
# a round moves nothing.
proc improve_plan {} {
  global plan cell used pool
  for {set round 1} {$round <= 50} {incr round} {
    set moves 0
    dict for {id entry} $plan {
      set role [lindex $entry 0]
      set mine [dict get $cell $id]
      foreach inst $pool {
        if {$inst eq $mine || ![fits $role $inst]} {
          continue
        }
        set other ""
        if {[dict exists $used [$inst getName]]} {
          set other [dict get $used [$inst getName]]
          if {![string is integer $other] || ![fits [lindex [dict get $plan $other] 0] $mine]} {
            continue
          }
        }
        set before [pair_cost $id $other]
        dict set cell $id $inst
        if {$other ne ""} {
          dict set cell $other $mine
        }
        set after [pair_cost $id $other]
        if {$after < $before} {
          dict unset used [$mine getName]
          dict set used [$inst getName] $id
          if {$other ne ""} {
            dict set used [$mine getName] $other
          }
          set mine $inst
          incr moves
        } else {
          dict set cell $id $mine
          if {$other ne ""} {
            dict set cell $other $inst
          }
        }
      }
    }
    puts "eco: improvement round $round moved $moves gates"
    if {$moves == 0} {
      break
    }
  }
}

# OR of the 32 counts, a NOR2 and NAND2 tree whose pairs join the nearest
# nodes first. It reads the count bits ahead of the count registers into a
# spare flop of its own, since a count register's QN drives a tight path
# into its counter, and the count register's D net comes late through the
# reset and a hold buffer.
proc pair_nearest {inputs} {
  set pairs {}
  for {set i 0} {$i < [llength $inputs]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $inputs]} {incr j} {
      set span [distance [input_place [lindex $inputs $i]] [input_place [lindex $inputs $j]]]
      lappend pairs [list $span $i $j]
    }
  }
  set taken [dict create]
  set result {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair span i j
    if {![dict exists $taken $i] && ![dict exists $taken $j]} {
      dict set taken $i 1
      dict set taken $j 1
      lappend result [list [lindex $inputs $i] [lindex $inputs $j]]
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
      set inputs [lmap node [lsearch -all -inline -index 1 $nodes $polarity] {lindex $node 0}]
      if {[llength $inputs] % 2} {
        lappend odd [list [lindex $inputs end] $polarity]
        set inputs [lrange $inputs 0 end-1]
      }
      foreach pair [pair_nearest $inputs] {
        lappend next [list [plan_gate [expr {$polarity ? "nand" : "nor"}] $pair] [expr {!$polarity}]]
      }
    }
    if {[llength $odd] == 2} {
      lassign [lindex $odd 1] input polarity
      lset odd 1 [list [plan_gate inv [list $input]] [expr {!$polarity}]]
    }
    set nodes [concat $next $odd]
  }
  lassign [lindex $nodes 0] input polarity
  if {!$polarity} {
    set input [plan_gate inv [list $input]]
  }
  return $input
}

# The reset reaches the count registers through a tree of buffers and
# inverters from one register. Each gate that takes the reset takes the copy
# of the level that it needs nearest it, so that no spare inverts it.
proc reset_copies {net level} {
  set copies [list [list $net $level]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inverts [repeater_inverts [[[$iterm getInst] getMaster] getName]]
    if {$inverts < 0} {
      continue
    }
    set output [output_net [$iterm getInst]]
    if {$output ne "NULL"} {
      lappend copies {*}[reset_copies $output [expr {$level ^ $inverts}]]
    }
  }
  return $copies
}
lassign [net_root $reset] reset_root inversions
set copies [reset_copies $reset_root [expr {$reset_active ^ $inversions}]]
puts "eco: the reset has [llength $copies] copies from [$reset_root getName]"

# the copy active at a level nearest a place
proc reset_at {level place} {
  global copies
  set best ""
  foreach copy $copies {
    lassign $copy net active
    if {$active != $level} {
      continue
    }
    set span [nearest_pin $net $place]
    if {$best eq "" || $span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "eco: no copy of the reset is active [expr {$level ? "high" : "low"}]"
  }
  return $best
}

# Each slot's four bits are registered in a spare flop of their own, near
# them, cleared by the reset as the counts are. The OR of the eight slots
# then comes from flops alone. A slot whose bits come true takes them in
# pairs by NOR2 and the pairs with the reset by one AOI21: any and not reset.
# A slot whose bits come inverted goes through the NOR tree and a NOR2 with
# the reset.
set slot_flags {}
set slot_flops [dict create]
foreach slot [lsort -integer [dict keys $leaves]] {
  set nodes [lmap node [dict get $leaves $slot] {list [list net [lindex $node 0]] [lindex $node 1]}]
  set polarities [lsort -unique [lmap node $nodes {lindex $node 1}]]
  if {$polarities eq "0" && [llength $nodes] == 4} {
    set pairs [lmap pair [pair_nearest [lmap node $nodes {lindex $node 0}]] {plan_gate nor $pair}]
    set next [plan_gate aoi [concat $pairs {{reset 1}}]]
  } else {
    set next [plan_gate nor [list [nor_tree $nodes] {reset 1}]]
  }
  set flag [plan_gate flop [list $next]]
  dict set slot_flops $slot [lindex $flag 1]
  lappend slot_flags [list $flag 1]
}
set none [nor_tree $slot_flags]

# the bit: set by any count, held, and cleared by the counters' clear. The
# flop's QN is the inverted bit, which the chain already carries. The flop
# is planned first, on its own output as a stand-in, and its input set after.
set saturated [plan_gate flop [list $none]]
set saturated_id [lindex $saturated 1]
if {$clear_active} {
  set clear_high [list net $clear]
} else {
  set clear_high [plan_gate inv [list [list net $clear]]]
}
set next [plan_gate aoi [list $saturated $none $clear_high]]
dict set plan $saturated_id [list flop [list $next] ""]
dict set sinks [lindex $next 1] [list $saturated]
dict set sinks [lindex $none 1] [lsearch -all -inline -not [dict get $sinks [lindex $none 1]] $saturated]

# STATUS bit 3 at word 2: saturated, access_word[1] and not access_word[0]
set both [plan_gate nor [list $saturated [list net [[$word1 findITerm QN] getNet]]]]
set read [plan_gate inv [list [plan_gate nand [list $both [list net [[$word0 findITerm QN] getNet]]]]]]
dict set sinks [lindex $read 1] [list [list pin [pin_place [$status findITerm D]]]]
improve_plan

# The plan made: each gate's output on a new net (a flop's on its QN), then
# its inputs moved from the tie to the nets that the plan gives.
set outputs [dict create]
dict for {id entry} $plan {
  set inst [dict get $cell $id]
  $inst setDoNotTouch 0
  dict set used [$inst getName] [lindex $entry 0]
  if {[lindex $entry 0] eq "flop"} {
    set net [[$inst findITerm QN] getNet]
  } else {
    set net [odb::dbNet_create $block eco_saturated_$id]
    [$inst findITerm Y] connect $net
  }
  touch $net
  dict set outputs $id $net
}
dict for {id entry} $plan {
  lassign $entry role inputs
  set inst [dict get $cell $id]
  set pins [dict get [dict get $roles $role] [cell_type $inst]]
  set names {}
  foreach group $pins input $inputs {
    lassign $input kind value
    switch $kind {
      net {set net $value}
      gate {set net [dict get $outputs $value]}
      reset {set net [reset_at $value [inst_centre $inst]]}
    }
    foreach pin $group {
      move_pin [$inst findITerm $pin] $net
    }
    lappend names [$net getName]
  }
  puts "eco: $role [$inst getName] ([[$inst getMaster] getName]) on $names, output [[dict get $outputs $id] getName]"
}
dict for {slot id} $slot_flops {
  puts "eco: slot $slot's counts are registered in [[dict get $cell $id] getName]"
}
set flop [dict get $cell $saturated_id]
puts "eco: SATURATED is [$flop getName], clocked by [[[$flop findITerm CLK] getNet] getName]"
move_pin [$status findITerm D] [dict get $outputs [lindex $read 1]]

# An x1 spare at SS gave 2.5 to 2.9 ps of slew per um of routed wire, and
# the router took up to twice the Manhattan distance round the placed logic
# (attempt 3: 0.46 ns over 161 um from 106 um apart, against the limit of
# 0.32 ns). The slew at the far pin was within 3% of that at the driver, so
# the driver's strength sets it; a BUFx2, of twice the drive, should about
# halve it. Each pin that the change joins therefore lies within 50 um of
# its driver, or 90 um of a BUFx2 of the groups. Where it lies farther, a free BUFx2 within its
# driver's reach drives it: one that reaches the pin, with the least detour,
# or else the one nearest the pin, and so on. A pin up to a fifth of a reach
# farther, with no free buffer to take, stays as it is.
set reach [ord::microns_to_dbu 50.0]
set buffer_reach [ord::microns_to_dbu 90.0]

proc reach_of {net} {
  global reach buffer_reach
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUFx2_* [[[$driver getInst] getMaster] getName]]} {
    return $buffer_reach
  }
  return $reach
}

proc repeat {iterm} {
  global pool used block serial buffer_reach
  set net [$iterm getNet]
  set to [pin_place $iterm]
  # a new sink on a net that the change did not make joins its nearest pin
  set from [net_place $net]
  if {![string match eco_saturated_* [$net getName]]} {
    foreach other [$net getITerms] {
      if {$other ne $iterm && [distance [pin_place $other] $to] < [distance $from $to]} {
        set from [pin_place $other]
      }
    }
  }
  set span [distance $from $to]
  set limit [reach_of $net]
  if {$span <= $limit} {
    return
  }
  # a buffer within the driver's reach that reaches the pin, the one with the
  # least detour; else the one that comes nearest the pin
  set best ""
  foreach final {1 0} {
    foreach inst $pool {
      if {[dict exists $used [$inst getName]] || ![string match BUFx2_* [[$inst getMaster] getName]]} {
        continue
      }
      set at [inst_centre $inst]
      set first [distance $from $at]
      set second [distance $at $to]
      if {$first > $limit} {
        continue
      }
      if {$final && $second <= $buffer_reach} {
        set cost [expr {$first + $second}]
      } elseif {!$final && $second < $span - $limit / 4} {
        set cost $second
      } else {
        continue
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq "" && $span <= $limit * 6 / 5} {
    puts "eco: no free buffer shortens the [microns $span] um from [$net getName] to [pin_name $iterm]; left as it is"
    return
  }
  if {$best eq ""} {
    error "eco: no free buffer shortens the [microns $span] um from [$net getName] to [pin_name $iterm]"
  }
  dict set used [$best getName] buf
  $best setDoNotTouch 0
  move_pin [$best findITerm A] $net
  set output [odb::dbNet_create $block eco_saturated_[incr serial]]
  [$best findITerm Y] connect $output
  touch $output
  # an and-or gate's joined inputs go together
  foreach sibling [[$iterm getInst] getITerms] {
    if {[$sibling getNet] eq $net && [$sibling isInputSignal]} {
      move_pin $sibling $output
    }
  }
  puts "eco: buf [$best getName] repeats [$net getName] to [pin_name $iterm] over [microns $span] um, output [$output getName]"
  repeat $iterm
}

foreach iterm $joined {
  repeat $iterm
}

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
