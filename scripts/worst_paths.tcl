# Five worst setup paths at SS or hold paths at FF of a routed DEF in each path group, for the release record,
# run by openroad
# WORST_DEF, WORST_SPEF (extracted as sign-off extracts), WORST_CORNER (slow or fast), WORST_SDC

source $::env(TECH_TCL)
foreach lef [concat $tech_lefs $macro_lefs] {
  read_lef $lef
}
set libs [expr {$::env(WORST_CORNER) eq "slow" ? $slow_libs : $fast_libs}]
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(WORST_DEF)
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WORST_SPEF)

set check [expr {$::env(WORST_CORNER) eq "slow" ? "max" : "min"}]
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -format summary
