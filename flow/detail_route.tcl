# Detailed routing and extraction

source $::env(TECH_TCL)
source flow/reports.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/7_grt.odb
apply_tech_settings

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route
detailed_route -output_drc $::env(PNR_DIR)/8_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $::env(PNR_DIR)/8_route.odb
write_def $::env(PNR_DIR)/8_route.def

# Violations left
# The check exits 1 on a violation, so its line comes back as the error text.
catch {exec python3 scripts/router_violations.py $::env(PNR_DIR)/8_route.drc.rpt} router_check
set router_check [lindex [split $router_check \n] 0]
set violations -
regexp {(\d+) violations} $router_check -> violations
set wire_length 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set wire_length [expr {$wire_length + [$wire getLength]}]
  }
}
set summary [open $::env(PNR_DIR)/8_route.drc.txt w]
puts $summary "router violations  $violations"
puts $summary [format "signal wire        %.0f um" [ord::dbu_to_microns $wire_length]]
close $summary
puts $router_check
if {![string match "PASS *" $router_check]} {
  error $router_check
}

# Extraction for the ECO stage
extract_as_signoff $::env(PNR_DIR)/8_route.def $::env(PNR_DIR)/8_route.spef
