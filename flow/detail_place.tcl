# Repair and detailed placement

source $::env(TECH_TCL)
source flow/reports.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/4_scan_stitch.odb
apply_tech_settings
read_sdc $::env(SDC_FILE)

# Electrical repair
# scan_en is held by case analysis in this mode, so its net is buffered only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
hold_slvt_cap

# Setup repair against the placement margin
repair_timing -setup -setup_margin $setup_margin(place)
hold_slvt_cap

# Legalization
detailed_placement
optimize_mirroring
check_placement

report_stage 5_detail_place
write_db $::env(PNR_DIR)/5_detail_place.odb
write_def $::env(PNR_DIR)/5_detail_place.def
