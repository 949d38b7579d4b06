# Repair and detailed placement

source $::env(TECH_TCL)
source flow/reports.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/4_spares.odb
apply_tech_settings
source $::env(BLOCK_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)

# Electrical repair
# Under case analysis the timer gives the scan enable's tree no slew at all, where sign-off
# read up to 389 ps on it in run 006. The enable is therefore left free while repair runs.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
hold_slvt_cap

# Setup repair against the placement margin
repair_timing -setup -setup_margin $repair_margin(place)
hold_slvt_cap

# Legalization
detailed_placement
optimize_mirroring
check_placement

report_stage 5_detail_place
write_db $::env(PNR_DIR)/5_detail_place.odb
write_def $::env(PNR_DIR)/5_detail_place.def
