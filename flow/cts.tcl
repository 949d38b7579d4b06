# Clock trees, repair after the tree and legalization

source $::env(TECH_TCL)
source flow/reports.tcl
source $::env(BLOCK_DIR)/setup.tcl
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(PNR_DIR)/5_detail_place.odb
apply_tech_settings

# Repair options of the layout tool, if it names any
set hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
read_sdc $::env(SDC_FILE)

# Trunk, trees and macro branches of the block
source $::env(BLOCK_DIR)/clock.tcl

# Timing with the built tree
# Port budgets follow the tree's mean arrival, so the constraints are read once more.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Electrical repair, with the scan enable free as at placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
hold_slvt_cap

# Setup repair
repair_timing -setup -setup_margin $repair_margin(cts)
hold_slvt_cap

# Hold repair
# The scan enable is left free for this step, so that the chains' SI paths are repaired
# for the shift mode along with the functional paths. Those take most of the delay cells.
# The kit's HB delay cells are freed for hold repair alone, and the plain buffers are
# barred meanwhile, because an HB cell gives several times the delay of a BUFx2 in the
# same rows. The margin is 0 on top of the 8 ps hold uncertainty, and the ECO stage mends
# what extraction moves.
set hold_margin 0
set plain_buffers [get_lib_cells */BUF*]
unset_case_analysis [get_ports $scan_enable_port]
unset_dont_use $hold_buffer_cells
set_dont_use $plain_buffers
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
unset_dont_use $plain_buffers
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports $scan_enable_port]
hold_slvt_cap

# Legalization
detailed_placement
optimize_mirroring
check_placement

report_stage 6_cts
write_db $::env(PNR_DIR)/6_cts.odb
write_def $::env(PNR_DIR)/6_cts.def
