# Stage reports: timing in functional mode, cell classes and utilization

# Parasitics are estimated from the placement unless the stage names global_routing,
# or none where it has read extracted ones.
proc report_stage {stage {parasitics placement}} {
  set out $::env(PNR_DIR)/$stage
  set block [ord::get_db_block]

  # Timing
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out.setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out.hold.rpt
  set request_inputs {}
  foreach master $::request_masters {
    lappend request_inputs {*}[get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"]
  }
  if {[llength $request_inputs]} {
    report_checks -path_delay max -to $request_inputs -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out.request.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.limits.rpt

  # Cell classes
  set classes [dict create logic 0 hold 0 repeater 0 tree 0 scan_flops 0 slvt 0 physical 0 macro 0]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr classes macro
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr classes physical
      continue
    }
    if {[string match *_SL $name]} {
      dict incr classes slvt
    }
    if {[string match HB* $name] || [string match hold* [$inst getName]]} {
      dict incr classes hold
      continue
    }
    if {[string match SDFH* $name]} {
      dict incr classes scan_flops
    }
    if {![regexp {^(BUF|INV|CKINV)} $name]} {
      dict incr classes logic
      continue
    }
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict incr classes tree
    } elseif {[$inst getSourceType] eq "TIMING"} {
      dict incr classes repeater
    } else {
      dict incr classes logic
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set placed [expr {[dict get $classes logic] + [dict get $classes hold] + [dict get $classes repeater] + [dict get $classes tree]}]

  # Summary
  set summary [open $out.summary.txt w]
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set corners [expr {$built ? "slow and fast corners" : "slow corner"}]
  puts $summary "Stage $stage, $corners, functional mode, 5% OCV and 28 ps setup uncertainty"
  puts $summary [format "worst setup slack  %8.1f ps" [worst_slack -max]]
  puts $summary [format "total negative     %8.1f ps" [total_negative_slack -max]]
  puts $summary [format "worst hold slack   %8.1f ps (%s)" [worst_slack -min] [expr {$built ? "propagated clocks" : "slow corner, before the tree"}]]
  puts $summary [format "placed cells       %8d (logic %d, hold buffers %d, repeaters %d, tree %d)" $placed \
    [dict get $classes logic] [dict get $classes hold] [dict get $classes repeater] [dict get $classes tree]]
  puts $summary [format "scan flops         %8d" [dict get $classes scan_flops]]
  puts $summary [format "SLVT cells         %8d (%.1f%%)" [dict get $classes slvt] [expr {100.0 * [dict get $classes slvt] / max($placed, 1)}]]
  puts $summary [format "taps and fill      %8d" [dict get $classes physical]]
  puts $summary [format "cell area          %8.1f um2" $cell_area]
  puts $summary [format "macro area         %8.1f um2 (%d macros)" $macro_area [dict get $classes macro]]
  puts $summary [format "core area          %8.1f um2" $core_area]
  puts $summary [format "utilization        %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $summary
}

# The layout tool's own extraction reads about 8% more wire capacitance than sign-off's on
# the same routed DEF (run 010: median 1.078, p10 1.011, p90 1.131), which hid 5 ps of hold.
# Routed stages therefore extract with openroad, exactly as sign-off does.
proc extract_as_signoff {def spef} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -threads $::env(THREADS) -no_init -no_splash -exit flow/extract.tcl > $spef.log 2>@1
}
