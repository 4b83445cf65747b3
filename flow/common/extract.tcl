# Parasitics of a routed layout by the open extractor that sign-off runs, so
# that the flow's timing of a routed stage reads what sign-off reads. The
# router's own extraction puts about 8% less load on the long clock nets of
# the top and about 6 ps more hold at the fast corner into the SRAMs
# (runs/top-15-hold-correlation.rst). One file serves every corner.
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "setting $name is not given"
  }
  return $::env($name)
}

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def [setting STAGE_DEF]

# the libraries give the units of the platform's resistances
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty $lib
}
source [setting SET_RC_TCL]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [setting SPEF_OUTPUT]
