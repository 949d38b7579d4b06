# ECO on the routed layout, against extracted parasitics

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
read_db $::env(PNR_DIR)/8_route.odb
apply_tech_settings

# Repair options of the layout tool, if it names any
set hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so both corners read the same file.
read_spef -corner slow $::env(PNR_DIR)/8_route.spef
read_spef -corner fast $::env(PNR_DIR)/8_route.spef

# Slew is read with the scan enable free, because under case analysis its tree shows none.
proc slew_figures {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set figures [list [sta::max_slew_violation_count] [expr {100.0 * [sta::max_slew_check_slack_limit]}]]
  set_case_analysis 0 [get_ports $::scan_enable_port]
  return $figures
}

proc eco_line {label} {
  lassign [slew_figures] slew_violations slew_headroom
  return [format "%-8s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, slew %d (headroom %.0f%%), capacitance %d" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    $slew_violations $slew_headroom [sta::max_capacitance_violation_count]]
}

# Margins of the block's ECO
# The block may ask for rounds that run whether or not anything fails (eco_rounds_min).
set eco_rounds_min 0
source $::env(BLOCK_DIR)/eco.tcl

proc eco_failing {} {
  expr {[worst_slack -max] < 0 || [worst_slack -min] < $::hold_margin ||
    [lindex [slew_figures] 1] < $::slew_margin || [sta::max_capacitance_violation_count] > 0}
}

# One round: repair on the extracted wires, route what changed, and extract again
proc eco_round {} {
  global scan_enable_port slew_margin hold_margin repair_margin hold_buffer_cells dont_use_cells hold_repair_options
  global_route -start_incremental

  # Changes of the block's own go in after the router has started its record of changes.
  if {[info commands block_eco_round] ne ""} {
    block_eco_round $::round
  }

  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
  repair_timing -setup -setup_margin $repair_margin(drt)
  hold_slvt_cap

  set plain_buffers [get_lib_cells */BUF*]
  unset_case_analysis [get_ports $scan_enable_port]
  unset_dont_use $hold_buffer_cells
  set_dont_use $plain_buffers
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  unset_dont_use $plain_buffers
  set_dont_use $dont_use_cells
  set_case_analysis 0 [get_ports $scan_enable_port]
  hold_slvt_cap

  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(PNR_DIR)/9_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  write_def $::env(PNR_DIR)/9_eco.def

  # Each round writes the same report, so the check's line names the round.
  catch {exec python3 scripts/router_violations.py $::env(PNR_DIR)/9_eco.drc.rpt --stage 9_eco_round[expr {$::round + 1}]} router_check
  set router_check [lindex [split $router_check \n] 0]
  puts $router_check
  if {![string match "PASS *" $router_check]} {
    error $router_check
  }

  extract_as_signoff $::env(PNR_DIR)/9_eco.def $::env(PNR_DIR)/9_eco.spef
  read_spef -corner slow $::env(PNR_DIR)/9_eco.spef
  read_spef -corner fast $::env(PNR_DIR)/9_eco.spef
}

# Before
set before [eco_line before]
puts $before

# Rounds
# A round that leaves a miss on its new wires is followed by another, three rounds at most.
set rounds {}
set round 0
while {$round < 3 && ($round < $eco_rounds_min || [eco_failing])} {
  eco_round
  incr round
  lappend rounds [eco_line "round $round"]
  puts [lindex $rounds end]
}
write_db $::env(PNR_DIR)/9_eco.odb
if {$round == 0} {
  write_def $::env(PNR_DIR)/9_eco.def
  file copy -force $::env(PNR_DIR)/8_route.spef $::env(PNR_DIR)/9_eco.spef
  set after "after    nothing failed, so nothing was changed"
} else {
  set after [eco_line after]
}
puts $after

report_stage 9_eco none
set summary [open $::env(PNR_DIR)/9_eco.summary.txt a]
puts $summary ""
puts $summary "ECO on extracted parasitics, both corners"
puts $summary $before
foreach line $rounds {
  puts $summary $line
}
puts $summary $after
if {[info exists eco_clock_lines]} {
  foreach line $eco_clock_lines {
    puts $summary $line
  }
}
close $summary
