source [file join [file dirname [info script]] stage.tcl]

read_db [setting STAGE_INPUT]

# layers in use are blocked over the whole block, so the top routes across
# it on the layers above and reaches only the pins.
write_abstract_lef -bloat_occupied_layers [setting ABSTRACT_LEF]
