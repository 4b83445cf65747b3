source [file join [file dirname [info script]] .. common stage.tcl]

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def [setting STAGE_INPUT]

# The picture is of cells and macros, and the display controls do not work
# without the window, so the grid's wires and pins leave this session's copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -resolution 0.25 [setting PICTURE]
