source [file join [file dirname [info script]] setup.tcl]

# Timing of a routed stage on sign-off's extraction (STAGE_SPEF), every
# corner from the one file: the figures that the hold stage's margin and the
# recovery rest on. Reports go beside the stage's own, as NAME.rc.SCENE.
open_top_stage {slow fast}
reread_constraints
foreach scene [flow_scenes] {
  read_spef -corner $scene [setting STAGE_SPEF]
}
set name [file tail [setting STAGE_OUTPUT]].rc
set reports [setting REPORTS_DIR]
set stream [open $reports/$name.metrics w]
foreach scene [flow_scenes] {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts $stream "${scene}_setup_slack_ps [format %.1f $setup]"
  puts $stream "${scene}_hold_slack_ps [format %.1f $hold]"
  puts "$name $scene: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {fanout slew cap} \
    -digits 1 > $reports/$name.$scene.setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1 \
    > $reports/$name.$scene.hold.rpt
}
close $stream
