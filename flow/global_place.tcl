# Global placement

source $::env(TECH_TCL)
source flow/reports.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/2_scan_swap.odb
apply_tech_settings
source $::env(BLOCK_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)

# Port buffers
# Every port that switches gets its own buffer, placed with the rest, so that no port pin
# meets logic directly. The scan enable is held by case analysis and is buffered as a tree
# in repair instead, and the clocks get their trees.
buffer_ports -inputs -outputs

# Later repairs removed three of these buffers in run 008, so they are kept as placed.
set_dont_touch [get_cells {input* output*}]

global_placement -timing_driven -density $placement_density
hold_slvt_cap

report_stage 3_global_place
write_db $::env(PNR_DIR)/3_global_place.odb
write_def $::env(PNR_DIR)/3_global_place.def
