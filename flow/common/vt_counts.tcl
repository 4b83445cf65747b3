source [file join [file dirname [info script]] stage.tcl]
source [setting ECO_SOURCE]

# cells of each threshold flavour in the recovered block, their shares and
# the cells' leakage at the slow corner; the macros' leakage is left out
[setting ECO_OPEN] {slow}
reread_constraints
set counts [dict create cells 0 R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match BLOCK* $type] || [string match ENDCAP* $type]} {
    continue
  }
  dict incr counts cells
  if {![regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
    error "vt: [$inst getName] is a [$master getName], of no known threshold flavour"
  }
  dict incr counts $flavour
}

with_output_to_variable text {report_power -scene [lindex [flow_scenes] 0] -digits 4}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macros]} {
  error "vt: no leakage in the power report"
}
set leakage [expr {($total - $macros) * 1e6}]

set cells [dict get $counts cells]
set stream [open [setting VT_REPORT] w]
puts $stream "flavour cells share_pct"
foreach flavour {R L SL} {
  set count [dict get $counts $flavour]
  dict set shares $flavour [expr {100.0 * $count / $cells}]
  puts $stream [format "%s %d %.1f" $flavour $count [dict get $shares $flavour]]
}
puts $stream "total $cells 100.0"
puts $stream [format "leakage_ss_uw %.2f" $leakage]
close $stream
puts "vt: [setting DESIGN_NAME] [join [lmap f {R L SL} {format "%s %.1f%%" $f [dict get $shares $f]}] {, }], leakage at SS [format %.2f $leakage] uW"

# the specification's mix: at most ECO_SLVT_MAX_PCT of SLVT, at least
# ECO_RVT_MIN_PCT of RVT
set faults {}
if {[dict get $shares SL] > [setting ECO_SLVT_MAX_PCT]} {
  lappend faults "SLVT [format %.1f [dict get $shares SL]]% is above [setting ECO_SLVT_MAX_PCT]%"
}
if {[dict get $shares R] < [setting ECO_RVT_MIN_PCT]} {
  lappend faults "RVT [format %.1f [dict get $shares R]]% is below [setting ECO_RVT_MIN_PCT]%"
}
if {[llength $faults]} {
  error "vt: [join $faults {; }]"
}
