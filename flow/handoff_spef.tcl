# Parasitics of the final layout at one corner

source $::env(TECH_TCL)
read_db $::env(PNR_DIR)/10_final.odb
apply_tech_settings

set extraction_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}

# The kit's rules hold a single model, so every corner is extracted with model 0 and the
# SS and FF files carry the same parasitics.
set corner $::env(HANDOFF_CORNER)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
write_spef $::env(HANDOFF_DIR)/$::env(TOP)_$corner.spef
