# Timing view of the final layout at one corner

source $::env(TECH_TCL)
set corner $::env(HANDOFF_CORNER)
set libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/10_final.odb

# The parasitics go in ahead of the constraints, because the port budgets take their
# reference register from the clock arrival that the SDC measures when it is read.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name $::env(TOP)_$corner $::env(HANDOFF_DIR)/$::env(TOP)_$corner.lib
