# -----------------------------------------------------------------------------
# extract_nominal.tcl : nominal extraction of a routed layout
# -----------------------------------------------------------------------------
# Run in OpenROAD, whose extraction sign-off also uses.
source flow/scripts/rc_values.tcl

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

dict for {layer ohms} $::rc_cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
