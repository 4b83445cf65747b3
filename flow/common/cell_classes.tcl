source [file join [file dirname [info script]] .. common stage.tcl]

# cells of a block by the step that made them, from instance names
# and masters; taps, fill and macros are left out, as in the stage figures
read_db [setting STAGE_INPUT]
set order {spares flops logic clock_gates clock_buffers port_buffers repeaters restructured hold_buffers scan_buffers ties}
set counts [dict create]
foreach class $order {
  dict set counts $class 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match BLOCK* $type]} {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if {[string match spare_* $name]} {
    set class spares
  } elseif {[string match TIE* $cell]} {
    set class ties
  } elseif {[string match ICG* $cell]} {
    set class clock_gates
  } elseif {[regexp {^(clkbuf|sram_clock)} $name]} {
    set class clock_buffers
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    set class port_buffers
  } elseif {[regexp {^(rebuffer|load_slew|max_length|split|wire)[0-9]} $name]} {
    set class repeaters
  } elseif {[regexp {^remap[0-9]} $name]} {
    set class restructured
  } elseif {[regexp {^hold[0-9]} $name]} {
    set class hold_buffers
  } elseif {[string match scan_* $name]} {
    set class scan_buffers
  } elseif {[$master isSequential]} {
    set class flops
  } else {
    set class logic
  }
  dict incr counts $class
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set stream [open [setting CLASS_REPORT] w]
puts $stream "class cells share_pct"
foreach class $order {
  puts $stream [format "%s %d %.1f" $class [dict get $counts $class] [expr {100.0 * [dict get $counts $class] / $total}]]
}
puts $stream "total $total 100.0"
close $stream
puts "cell classes of [setting STAGE_INPUT]: [join [lmap class $order {string cat $class=[dict get $counts $class]}] { }] total=$total"
