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
set rows {}
foreach end [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1] {
  set pins [[$end path] pins]
  lappend rows [list [$end slack] [get_full_name [lindex $pins end]] [get_full_name [$end pin]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
  lassign $row slack start end
  puts [format "%s %-60s %-60s %8s ps" $label $start $end [sta::format_time $slack 1]]
}
