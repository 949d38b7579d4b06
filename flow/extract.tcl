# Extraction of a routed DEF as sign-off extracts it, run by openroad

source $::env(TECH_TCL)
foreach lef [concat $tech_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistance in ohms, and the rules' first model, as at sign-off
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
