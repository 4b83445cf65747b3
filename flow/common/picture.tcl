source [file join [file dirname [info script]] stage.tcl]

read_lef [setting TECH_LEF]
foreach lef [setting SC_LEF] {
  read_lef $lef
}
read_def [setting STAGE_INPUT]

save_image -width 1200 [setting PICTURE]
