# Five worst setup paths at SS and hold paths at FF of a routed DEF, for the release record, run by openroad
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
set label [expr {$check eq "max" ? "setup" : "hold"}]
foreach end [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  set path [$end path]
  set pins [$path pins]
  puts [format "%s %-60s %-60s %8s ps" $label [get_full_name [lindex $pins 0]] [get_full_name [$end pin]] \
    [sta::format_time [$end slack] 1]]
}
