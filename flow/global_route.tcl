# Global routing and repair on the global routes

source $::env(TECH_TCL)
source flow/reports.tcl
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(PNR_DIR)/6_cts.odb
apply_tech_settings
source $::env(BLOCK_DIR)/setup.tcl

# Repair options of the layout tool, if it names any
set hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Capacity
# A quarter of every signal layer is kept back for the detailed router's pin access and vias.
set_global_routing_layer_adjustment $signal_layers 0.25

# Global route
# Without -allow_congestion the route stops with an error if any overflow is left.
global_route -congestion_report_file $::env(PNR_DIR)/7_grt.congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing

# Repair on the global routes
# Slew is kept 15% under each limit, because sign-off's extraction gives slower edges than
# ours. The scan enable is free for this, as at placement.
global_route -start_incremental
set slew_margin 15
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $repair_margin(grt)
hold_slvt_cap

# Hold repair, with the scan enable free and the HB delay cells only, as after the tree
set plain_buffers [get_lib_cells */BUF*]
unset_case_analysis [get_ports $scan_enable_port]
unset_dont_use $hold_buffer_cells
set_dont_use $plain_buffers
repair_timing -hold -hold_margin 0 {*}$hold_repair_options
unset_dont_use $plain_buffers
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports $scan_enable_port]
hold_slvt_cap

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/7_grt.congestion.rpt

# Antennas
# The ASAP7 technology LEF states no antenna rules, so the check must come out empty and
# nothing is repaired.
set antenna_violations [check_antennas -report_file $::env(PNR_DIR)/7_grt.antenna.rpt]
puts "Antenna violations: $antenna_violations"

report_stage 7_grt global_routing
write_db $::env(PNR_DIR)/7_grt.odb
