# Timing of the final layout at one corner: the figures of one mode, or the timing view

source $::env(TECH_TCL)
set corner $::env(HANDOFF_CORNER)
set libs [dict get [list SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}

# openroad cannot read the layout tool's database, so it reads the final DEF instead.
if {[info exists ::env(HANDOFF_DEF)]} {
  foreach lef [concat $tech_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
} else {
  read_db $::env(HANDOFF_DB)
}

# The parasitics go in ahead of the constraints, because the port budgets take their
# reference register from the clock arrival that the SDC measures when it is read.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Timing view
# The view's constraints have no set_driving_cell, which the model would count into every arc.
# Without drivers the ports switch with ideal edges, so this run reports no figures.
if {[info exists ::env(HANDOFF_LIB)]} {
  write_timing_model -library_name $::env(TOP)_$corner $::env(HANDOFF_LIB)
  exit
}

# Figures
# The mode's own constraints, drivers included, are read as sign-off reads them.
set prefix [file rootname $::env(HANDOFF_FIGURES)]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 2 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 2 > $prefix.hold.rpt

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures [format "%s %s: setup WNS %.2f ps, hold WNS %.2f ps" \
  $corner $::env(HANDOFF_MODE) [worst_slack -max] [worst_slack -min]]

# Reference register of each clock, with its early and late arrival in ps
# The port budgets count from this register's clock pin, which the stand-alone SDC names.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  with_output_to_variable text [list report_arrival -digits 4 $reference]
  if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $reference]"
  }
  puts $figures [format "arrival %s %.2f %.2f %s" $name $early $late [get_full_name $reference]]
}
close $figures
