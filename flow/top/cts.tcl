source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] chains.tcl]
source [file join [file dirname [info script]] clock.tcl]

open_top_stage {slow fast}
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set reports [setting REPORTS_DIR]/[file tail [setting STAGE_OUTPUT]]
estimate_parasitics -placement

# SRAM clock gates off the tree
# The tree builder would put the SRAMs on a tree of their own, apart from
# the registers. Their gates leave the clock net until the register tree
# stands. An SRAM clock pin takes 25 fF, which the smallest gate drives with
# some 200 ps of delay, so these gates are sized up first.
set gates [sram_clock_gates]
set gate_master [[ord::get_db] findMaster [setting SRAM_CLOCK_GATE_CELL]]
foreach entry $gates {
  set gate [lindex $entry 0]
  $gate swapMaster $gate_master
  [$gate findITerm CLK] disconnect
}
detailed_placement

# The tile pins are reached early by the tile's insertion delay, which the
# tree builder reads from the tile's view. The skew is bounded, because the
# port budgets count from the mean arrival. Clusters of sinks are kept small,
# so that no leaf reaches round a tile for a far sink.
clock_tree_synthesis -buf_list [setting CTS_BUFFERS] -root_buf [setting CTS_ROOT_BUFFER] \
  -max_skew [setting CTS_MAX_SKEW] -max_slew [setting CTS_MAX_SLEW] \
  -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER]
detailed_placement
estimate_parasitics -placement

# SRAM clock gates on the register tree
# Each slot's SRAM pins are due SRAM_CLOCK_LEAD ahead of the slot's tile
# port flops, since the SRAM view asks 50 ps of hold at every corner and the
# paths into the banks have setup to spare. Each bank column's gates get a
# branch of their own, hung on the nets that lead to its tile's clock pin,
# so that the tree's other branches keep their loads. The staging SRAMs are
# due the lead ahead of the top's own flops, from the nets that lead to the
# nearest flop on an ungated branch.
set lead [setting SRAM_CLOCK_LEAD]
lassign [sram_clock_targets $gates $lead] targets insertion top_mean
set groups [dict create]
foreach entry $gates target $targets {
  set gate [lindex $entry 0]
  if {[regexp {^u_bank(\d+)\..*g_copy\D*(\d)} [$gate getName] -> number copy]} {
    set group slot${number}_copy$copy
    dict set references $group slot$number
  } else {
    set group staging
  }
  dict lappend groups $group $entry
  dict set due $group $target
}
foreach tile [instances_of $tile_master] {
  set tile_nets(slot[tile_number $tile]) [[$tile findITerm clk_core] getNet]
}
dict for {group slot} $references {
  dict set references $group $tile_nets($slot)
}
set staging_gates [lmap entry [dict get $groups staging] {lindex $entry 0}]
lassign [centre_of $staging_gates] x y
set nearest ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [clock_port $inst] ne "clk_core"} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || [repeater_inverts [[[$driver getInst] getMaster] getName]] != 0} {
    continue
  }
  lassign [inst_centre $inst] fx fy
  set distance [expr {abs($fx - $x) + abs($fy - $y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
dict set references staging [[$nearest findITerm CLK] getNet]

# A second round corrects what the later branches added to the earlier.
set state [dict create]
foreach round {1 2} {
  dict for {group members} $groups {
    lassign [expr {[dict exists $state $group] ? [dict get $state $group] : {0 0 1}}] error level count
    dict set state $group [sram_branch sram_clock_$group $members [dict get $due $group] \
      [dict get $references $group] [setting SRAM_CLOCK_TOLERANCE] $level $count]
  }
}
detailed_placement

# budgets follow the tree
estimate_parasitics -placement
reread_constraints
estimate_parasitics -placement

# slew and load, then setup and hold at both corners in both modes
repair_design
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
detailed_placement
estimate_parasitics -placement
repair_hold [setting HOLD_SLACK_MARGIN]
detailed_placement
check_placement
global_connect

# the SRAM clock schedule against its targets
estimate_parasitics -placement
set stream [open $reports.sram_clocks.rpt w]
puts $stream [format "tile insertion %.1f ps, top flops' mean arrival %.1f ps, lead %s ps" $insertion $top_mean $lead]
puts $stream [format "%-60s %8s %8s %8s" pin arrival target error]
set errors {}
foreach entry $gates target $targets {
  set pin [lindex $entry 1]
  set error [expr {[arrival $pin] - $target}]
  lappend errors $error
  puts $stream [format "%-60s %8.1f %8.1f %8.1f" [iterm_name $pin] [arrival $pin] $target $error]
}
close $stream
set sram_metrics [list sram_clock_error_ps [format %.1f:%.1f [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]]

check_supplies
report_cts -out_file $reports.cts.rpt
report_stage [dict merge [clock_metrics] [scan_enable_tree] $sram_metrics]
save_stage
