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
# It is read without the constraints' clock-path limit too, and the constraints are read
# again after. The layout tool holds every clock pin to that limit, so the clock tree alone
# kept the headroom under the margin and every ECO ran three rounds, though repair leaves
# the trees' cells alone. The clock tree has aims of its own below.
proc slew_figures {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set_max_transition 1000 -clock_path [all_clocks]
  set figures [list [sta::max_slew_violation_count] [expr {100.0 * [sta::max_slew_check_slack_limit]}]]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  return $figures
}

proc eco_line {label} {
  lassign [slew_figures] slew_violations slew_headroom
  return [format "%-8s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, slew %d (headroom %.0f%%), capacitance %d" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    $slew_violations $slew_headroom [sta::max_capacitance_violation_count]]
}

# Margins of the block's ECO
# The block may ask for rounds that run whether or not anything fails (eco_rounds_min), and
# may set its own aims for the clock tree below.
set eco_rounds_min 0
set clock_latency_aim 293.0
set clock_slew_aim 70.0
source $::env(BLOCK_DIR)/eco.tcl

# Clock tree on the extracted wires
# The clock stage sizes the tree and sets its skew on estimated wires, and routing then moves
# each branch by its own error, by up to 15 ps on 3.0's first routed layout. So the clock cells
# are sized again here where the extraction puts a sink later than clock_latency_aim or a
# clock pin over clock_slew_aim, both at the slow corner without derates, as the clock report
# reads them. Each cell tries the other sizes of its kind, in the order the tree is walked
# from the port, and keeps the one that cuts the lateness of its parent's branch most. A
# change must leave the branch no earlier than the clock's earliest sink (for a whole tree,
# its skew no larger) and the slew around the cell under the aim or no worse. The larger
# buffers are not always the faster ones: at SS a BUFx16f is slower than a BUFx12f on a
# 100 um trunk span, and a BUFx24 slower than both.
set clock_cell_sizes {
  {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
  {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}
set clock_passes 3
set clock_eco_lines {}

# A tree whose latest sink lies far over the aim is left as the clock stage built it. Sizing
# moves a branch by a few ps: on a tree 20 ps over the aim the step sized 791 cells in about
# 35 minutes for 0.7 ps (run 039), and on one 32 ps over it took 35 minutes for 6.5 ps in its
# first round (run 042). clock_reach bounds the lateness that the step takes on. Beyond it the
# cells are sized for the slew aim alone, which then alone holds the rounds.
set clock_reach 20.0

namespace eval clock_tree {}

# Tree of every clock from its source ports: each cell's parent, children, the sinks it drives,
# all sinks below it, and the first cell of its tree
proc clock_tree::walk {} {
  variable parent
  variable children
  variable sinks
  variable below
  variable top
  variable order
  set parent [dict create]
  set children [dict create]
  set sinks [dict create]
  set below [dict create]
  set top [dict create]
  set order {}
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set term [$block findBTerm [get_full_name $source]]
      if {$term ne "NULL"} {
        lappend nets [list [$term getNet] "" ""]
      }
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net driver first
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set name [$inst getName]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        set tree [expr {$first eq "" ? $name : $first}]
        lappend order $name
        dict set parent $name $driver
        dict set top $name $tree
        dict set children $name {}
        dict set sinks $name {}
        if {$driver ne ""} {
          dict lappend children $driver $name
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $name $tree]
          }
        }
      } elseif {$driver ne ""} {
        dict lappend sinks $driver [get_pins "$name/[[$term getMTerm] getName]"]
      }
    }
  }
  foreach name [lreverse $order] {
    set pins [dict get $sinks $name]
    foreach child [dict get $children $name] {
      lappend pins {*}[dict get $below $child]
    }
    dict set below $name $pins
  }
}

# Earliest and latest arrival of the pins, and their sum of lateness over the aim
proc clock_tree::spread {pins} {
  set early 1e30
  set late -1e30
  set over 0.0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    set early [expr {min($early, $time)}]
    set late [expr {max($late, $time)}]
    if {$time > $::clock_latency_aim} {
      set over [expr {$over + $time - $::clock_latency_aim}]
    }
  }
  list $early $late $over
}

# Worst slew at the loads of the nets on the cell's clock input and output
proc clock_tree::slew_around {inst} {
  set worst 0.0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || !([$term isOutputSignal] || [[$term getMTerm] getName] in {A CLK})} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

proc clock_tree::swap {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

proc clock_tree::figures {} {
  variable below
  variable top
  walk
  set lines {}
  set late -1e30
  dict for {name first} $top {
    if {$name eq $first} {
      lassign [spread [dict get $below $name]] early latest
      lappend lines [format "%s %.1f to %.1f ps" $name $early $latest]
      set late [expr {max($late, $latest)}]
    }
  }
  set slew 0.0
  foreach name [dict keys $top] {
    set slew [expr {max($slew, [slew_around [[ord::get_db_block] findInst $name]])}]
  }
  list $late $slew [join $lines ", "]
}

# One pass over the cells for the latency, or for the slew where mode is slew
proc clock_tree::pass {mode} {
  variable parent
  variable below
  variable top
  variable order
  variable ranges
  set block [ord::get_db_block]
  set changes {}
  foreach name $order {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set sizes {}
    foreach group $::clock_cell_sizes {
      if {$master in $group} {
        set sizes $group
      }
    }
    if {![llength $sizes]} {
      continue
    }
    set slew [slew_around $inst]
    if {$mode eq "slew" ? $slew <= $::clock_slew_aim : [lindex [spread [dict get $below $name]] 2] == 0} {
      continue
    }
    set tree [dict get $top $name]
    set scope_cell [expr {[dict get $parent $name] eq "" ? $name : [dict get $parent $name]}]
    set scope [dict get $below $scope_cell]
    set whole [expr {[llength $scope] == [llength [dict get $below $tree]]}]
    set clock_early [lindex [dict get $ranges $tree] 0]
    lassign [spread $scope] early late over
    set best {}
    foreach other $sizes {
      if {$other eq $master} {
        continue
      }
      swap $inst $other
      lassign [spread $scope] new_early new_late new_over
      set new_slew [slew_around $inst]
      swap $inst $master
      if {$whole ? $new_late - $new_early > $late - $early + 0.1 : $new_early < min($early, $clock_early)} {
        continue
      }
      if {$mode eq "slew"} {
        set keep [expr {$new_slew < $slew - 0.5 && $new_late <= max($late, $::clock_latency_aim)}]
        set score $new_slew
      } else {
        set keep [expr {$new_over < $over - 0.5 && $new_slew <= max($slew, $::clock_slew_aim)}]
        set score $new_over
      }
      if {$keep && (![llength $best] || $score < [lindex $best 0])} {
        set best [list $score $other $new_late $new_slew]
      }
    }
    if {[llength $best]} {
      lassign $best score other new_late new_slew
      swap $inst $other
      lappend changes [format "%s %s -> %s: branch latest %.1f -> %.1f ps, slew %.1f -> %.1f ps" \
        $name $master $other $late $new_late $slew $new_slew]
      if {$whole} {
        dict set ranges $tree [spread [dict get $below $tree]]
      }
    }
  }
  return $changes
}

proc clock_tree::resize {} {
  variable below
  variable top
  variable ranges
  walk
  set ranges [dict create]
  dict for {name first} $top {
    if {$name eq $first} {
      dict set ranges $name [spread [dict get $below $name]]
    }
  }
  set changes {}
  for {set pass 1} {$::clock_sizing && $pass <= $::clock_passes} {incr pass} {
    set found [pass latency]
    lappend changes {*}$found
    if {![llength $found]} {
      break
    }
  }
  lappend changes {*}[pass slew]
  return $changes
}

# Output nets of the clock cells with a load over the slew aim
proc clock_tree::slow_nets {} {
  variable order
  set block [ord::get_db_block]
  set nets {}
  foreach name $order {
    foreach term [[$block findInst $name] getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if {![$load isOutputSignal] &&
            [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max] > $::clock_slew_aim} {
          lappend nets [$term getNet]
          break
        }
      }
    }
  }
  return $nets
}

# Nets that sizing leaves over the slew aim are routed afresh. The incremental global route
# keeps the route of a net whose pins stay where they were, so each such net is built again
# with the same name, pins and rule, and the trunk's layers where it has the trunk's rule.
# On 3.0's first routed layout the one such net had kept to M6 and M7 by a 52 um detour along
# the core's south edge and read 75 ps, where the placement estimate gave 46 ps. Built again
# alone, it took the direct way on M6.
proc clock_tree::reroute {nets} {
  set block [ord::get_db_block]
  set names {}
  set upper {}
  foreach net $nets {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    set terms [$net getITerms]
    set kept {}
    foreach term $terms {
      set inst [$term getInst]
      lappend kept $inst [$inst isDoNotTouch]
      $inst setDoNotTouch 0
    }
    set touched [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach term $terms {
      $term disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
      lappend upper $name
    }
    foreach term $terms {
      $term connect $net
    }
    foreach {inst value} $kept {
      $inst setDoNotTouch $value
    }
    $net setDoNotTouch $touched
    lappend names $name
  }
  if {[llength $upper] && [info commands route_nets_on] ne ""} {
    route_nets_on $upper $::clock_trunk_layers
  }
  return $names
}

# Runs the script on arrivals without the derates, then reads the constraints again.
proc without_derates {script} {
  unset_timing_derate
  set result [uplevel 1 $script]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  return $result
}

proc clock_line {label} {
  lassign [without_derates { clock_tree::figures }] late slew trees
  format "%-8s clock: latest sink %.1f ps (aim %.1f), worst clock slew %.1f ps (aim %.1f), %s" $label $late \
    $::clock_latency_aim $slew $::clock_slew_aim $trees
}

proc clock_missing {} {
  lassign [without_derates { clock_tree::figures }] late slew
  expr {($::clock_sizing && $late > $::clock_latency_aim) || $slew > $::clock_slew_aim}
}

proc eco_failing {} {
  expr {[worst_slack -max] < 0 || [worst_slack -min] < $::hold_margin ||
    [lindex [slew_figures] 1] < $::slew_margin || [sta::max_capacitance_violation_count] > 0 || [clock_missing]}
}

# One round: repair on the extracted wires, route what changed, and extract again
proc eco_round {} {
  global scan_enable_port slew_margin hold_margin repair_margin hold_buffer_cells dont_use_cells hold_repair_options
  global_route -start_incremental

  # Changes of the block's own go in after the router has started its record of changes.
  if {[info commands block_eco_round] ne ""} {
    block_eco_round $::round
  }

  # Clock cells
  # The tree is sized after the block's changes, so that it sees the macro trees' new chains.
  set changes [without_derates { clock_tree::resize }]
  foreach line $changes {
    puts "Clock cell: $line"
  }
  set rerouted [clock_tree::reroute [clock_tree::slow_nets]]
  foreach name $rerouted {
    puts "Clock net routed afresh: $name"
  }
  set line "round [expr {$::round + 1}]: [llength $changes] clock cells sized, [llength $rerouted] clock nets routed afresh"
  if {[llength $rerouted]} {
    append line " ([join $rerouted {, }])"
  }
  lappend ::clock_eco_lines $line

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
set clock_lines [list [clock_line before]]
puts [lindex $clock_lines end]
set clock_sizing [expr {[lindex [without_derates { clock_tree::figures }] 0] <= $clock_latency_aim + $clock_reach}]
if {!$clock_sizing} {
  lappend clock_lines [format "clock: the latest sink is more than %.1f ps over the aim, so the clock cells are sized for slew alone" $clock_reach]
  puts [lindex $clock_lines end]
}

# Rounds
# A round that leaves a miss on its new wires is followed by another, three rounds at most.
set rounds {}
set round 0
while {$round < 3 && ($round < $eco_rounds_min || [eco_failing])} {
  eco_round
  incr round
  lappend rounds [eco_line "round $round"]
  puts [lindex $rounds end]
  lappend clock_lines [clock_line "round $round"]
  puts [lindex $clock_lines end]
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
foreach line [concat $clock_lines $clock_eco_lines] {
  puts $summary $line
}
if {[info exists eco_clock_lines]} {
  foreach line $eco_clock_lines {
    puts $summary $line
  }
}
close $summary
