# ECO 1: the table error log, added to release 1.0's final layout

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
read_db $::env(ECO1_START_DB)
apply_tech_settings

set hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set out_dir $::env(ECO1_PNR_DIR)

# Margins, as in 1.0's own ECO
set slew_margin 15
set hold_margin 2

# Release 1.0 as it stands
set fillers_all_vt {}
foreach cell $filler_cells {
  foreach suffix {L R SL} {
    lappend fillers_all_vt [regsub {_L$} $cell _$suffix]
  }
}
set start_places [dict create]
set saved_fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fillers_all_vt $master] >= 0} {
    lappend saved_fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    continue
  }
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "Start: [dict size $start_places] cells, [llength $saved_fillers] fillers taken out"

read_spef -corner slow $::env(ECO1_START_SPEF)
read_spef -corner fast $::env(ECO1_START_SPEF)

proc slew_figures {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set figures [list [sta::max_slew_violation_count] [expr {100.0 * [sta::max_slew_check_slack_limit]}]]
  set_case_analysis 0 [get_ports $::scan_enable_port]
  return $figures
}

proc eco_line {label} {
  lassign [slew_figures] slew_violations slew_headroom
  return [format "%-9s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, slew %d (headroom %.0f%%), capacitance %d" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    $slew_violations $slew_headroom [sta::max_capacitance_violation_count]]
}

set before [eco_line "1.0"]
puts $before

# The patch
global_route -start_incremental

set eco_cells {}
set deferred {}
set touched [dict create]

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# A reference names a new net, the net on a pin of 1.0, or the net that an input port drives
# inside the block (past its input buffer).
proc eco_ref_net {ref} {
  lassign $ref kind first second
  switch $kind {
    new {
      return [eco_net $first]
    }
    pin {
      set term [[eco_inst $first] findITerm $second]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "ECO: $first/$second has no net"
      }
      return [$term getNet]
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "ECO: no port $first"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "ECO: unknown reference $ref"
}

proc eco_cell {name master kind} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "ECO: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO: $name is already in the layout"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::eco_cells [list $inst $kind]
}

proc eco_connect {name pin ref} {
  set term [[eco_inst $name] findITerm $pin]
  if {$term eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  if {[lindex $ref 0] in {clock_leaf scan_enable}} {
    lappend ::deferred [list $name $pin [lindex $ref 0]]
    return
  }
  set net [eco_ref_net $ref]
  if {[dict exists $::start_nets [$net getName]]} {
    dict set ::touched [$net getName] 1
  }
  $term connect $net
}

# A gate of the rewiring that must stand at the register it feeds
set near [dict create]
proc eco_near {name register} {
  dict set ::near $name $register
}

proc eco_rewire {name pin net_name} {
  set term [[eco_inst $name] findITerm $pin]
  set old [$term getNet]
  dict set ::touched [$old getName] 1
  $term disconnect
  $term connect [eco_net $net_name]
}

source $::env(ECO1_CELLS)
puts "Patch: [llength $eco_cells] cells, [dict size $touched] nets of 1.0 touched"

# Placement
# Each new cell starts at the mean of the pins that its nets join, 1.0's where they are and
# the new ones where they stand, and moves there a few times over. Large nets (clocks, the
# scan enable) would pull every cell to the middle, so they are left out.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set position [dict create]
set new_names [dict create]
foreach item $eco_cells {
  dict set new_names [[lindex $item 0] getName] 1
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
dict for {name register} $near {
  dict set position $name [center [eco_inst $register]]
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach item $eco_cells {
    set inst [lindex $item 0]
    if {[dict exists $near [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set name [$other_inst getName]
        if {[dict exists $new_names $name]} {
          if {![dict exists $position $name]} {
            continue
          }
          lassign [dict get $position $name] x y
        } else {
          lassign [center $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } elseif {$pass == 39} {
      dict set position [$inst getName] $middle
    }
  }
}

# The log's own cells are drawn together, to a quarter of their spread about their mean, so
# that mostly the taps from the tables run across the block. Spread along their pulls, the
# selection's levels alternated across it and took 1.1 ns at SS; packed onto one point, they
# took the detailed router 13 minutes.
set cluster_x 0.0
set cluster_y 0.0
set cluster {}
foreach item $eco_cells {
  set inst [lindex $item 0]
  if {[string match *u_error_log* [$inst getName]]} {
    lappend cluster $inst
    lassign [dict get $position [$inst getName]] x y
    set cluster_x [expr {$cluster_x + $x}]
    set cluster_y [expr {$cluster_y + $y}]
  }
}
set cluster_x [expr {$cluster_x / [llength $cluster]}]
set cluster_y [expr {$cluster_y / [llength $cluster]}]
foreach inst $cluster {
  lassign [dict get $position [$inst getName]] x y
  dict set position [$inst getName] [list [expr {$cluster_x + 0.25 * ($x - $cluster_x)}] [expr {$cluster_y + 0.25 * ($y - $cluster_y)}]]
}

foreach item $eco_cells {
  set inst [lindex $item 0]
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# 1.0's cells are locked while the new ones are legalized, so that only the new ones move.
proc lock_start {lock} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name]} {
      continue
    }
    if {$lock} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [lindex [dict get $::start_places $name] 3]
    }
  }
}

proc legalize {} {
  lock_start 1
  detailed_placement
  lock_start 0
  check_placement
}
legalize

# Clock, scan enable and chains of the new cells, from their neighbours once placed
proc nearest {inst filter} {
  lassign [center $inst] x y
  set best NULL
  set best_distance 0
  foreach other [$::block getInsts] {
    if {[dict exists $::new_names [$other getName]] || ![{*}$filter $other]} {
      continue
    }
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no neighbour of [$inst getName] for $filter"
  }
  return $best
}

proc is_feed_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  expr {$clock ne "NULL" && [string match *feed_clock* [$clock getName]]}
}

proc next_link {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return $term
    }
  }
  return NULL
}

proc is_feed_link {inst} {
  if {![string match SDFH* [[$inst getMaster] getName]] || [next_link $inst] eq "NULL"} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  expr {![string match *fabric* [$clock getName]]}
}

# The chain of a flop, followed to its scan output. Repair may have put buffers or inverter
# pairs between a flop and the next one's SI, so the search goes through repeaters.
proc scan_successor {net} {
  set nets [list $net]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next_nets {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "A" && [string match scan_out_buffer* [$inst getName]])} {
          return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return NULL
}

proc chain_of {flop} {
  for {set hop 0} {$hop < 5000} {incr hop} {
    set next [scan_successor [[$flop findITerm QN] getNet]]
    if {$next eq "NULL"} {
      error "ECO: the chain of [$flop getName] ends nowhere"
    }
    if {[string match scan_out_buffer* [$next getName]]} {
      foreach bterm [[[$next findITerm Y] getNet] getBTerms] {
        if {[regexp {scan_out\[(\d+)\]} [$bterm getName] -> bit]} {
          return $bit
        }
      }
      error "ECO: [$next getName] drives no scan output"
    }
    set flop $next
  }
  error "ECO: the chain of [$flop getName] does not end"
}

# A log's clock gate drives its 16 flops directly, one buffer level less than 1.0's gated
# registers have, so the leaf it hangs on sets their arrival. Of the leaves that clock the
# 24 nearest gates of 1.0, the one that brings the flops closest to the registers' median
# arrival at SS is taken; the nearest alone put them 11 ps past 1.0's latest register.
proc pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc sta_pin {term} {
  set name [[$term getInst] getName]
  get_pins "[string map {\\ {}} $name]/[[$term getMTerm] getName]"
}

proc nearest_list {inst filter count} {
  lassign [center $inst] x y
  set found {}
  foreach other [$::block getInsts] {
    if {[dict exists $::new_names [$other getName]] || ![{*}$filter $other]} {
      continue
    }
    lassign [center $other] ox oy
    lappend found [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  lmap item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $item 1}
}

proc register_median {} {
  set times {}
  set count 0
  foreach inst [$::block getInsts] {
    if {[incr count] % 7 || ![string match SDFH* [[$inst getMaster] getName]] || [dict exists $::new_names [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [string match *fabric* [$clock getName]]} {
      continue
    }
    lappend times [pin_arrival [sta_pin [$inst findITerm CLK]]]
  }
  set times [lsort -real $times]
  lindex $times [expr {[llength $times] / 2}]
}

proc hang_gate {gate aim} {
  set clock_term [$gate findITerm CLK]
  set sinks {}
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "CLK"} {
      lappend sinks [sta_pin $term]
    }
  }
  set best NULL
  set best_error 0
  set nets [dict create]
  foreach neighbour [nearest_list $gate is_feed_gate 24] {
    set net [[$neighbour findITerm CLK] getNet]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    $clock_term connect $net
    set latest [tcl::mathfunc::max {*}[lmap pin $sinks {pin_arrival $pin}]]
    set error [expr {abs($latest - $aim)}]
    if {$best eq "NULL" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_latest $latest
    }
    $clock_term disconnect
  }
  $clock_term connect $best
  lappend ::clock_lines [format "%s on %s, latest flop at %.1f ps against the median %.1f ps (SS, before routing)" \
    [$gate getName] [$best getName] $best_latest $aim]
  return $best
}

set clock_lines {}
set chain_added [dict create]
set hung {}
foreach item $deferred {
  lassign $item name pin kind
  set inst [eco_inst $name]
  switch $kind {
    clock_leaf {
      lappend hung $inst
      continue
    }
    scan_enable {
      set net [[[nearest $inst is_feed_gate] findITerm SE] getNet]
    }
  }
  dict set touched [$net getName] 1
  [$inst findITerm $pin] connect $net
}
if {[llength $hung]} {
  set aim [register_median]
  foreach gate $hung {
    dict set touched [[hang_gate $gate $aim] getName] 1
  }
}
foreach item $eco_cells {
  lassign $item inst kind
  if {$kind ne "flop"} {
    continue
  }
  set neighbour [nearest $inst is_feed_link]
  set enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched [$enable getName] 1

  # The new flop goes in after its neighbour.
  set link [next_link $neighbour]
  set net [$link getNet]
  $link disconnect
  [$inst findITerm SI] connect $net
  $link connect [[$inst findITerm QN] getNet]
  dict set touched [$net getName] 1
  dict incr chain_added [chain_of $neighbour]
}
global_connect

# Routing of what changed
# Touched nets of 1.0 lose their wires and are routed again whole.
proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc route_changes {label} {
  global_route -end_incremental
  detailed_route -output_drc $::out_dir/$label.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  write_def $::out_dir/$label.def
  extract_as_signoff $::out_dir/$label.def $::out_dir/$label.spef
  read_spef -corner slow $::out_dir/$label.spef
  read_spef -corner fast $::out_dir/$label.spef
}

destroy_wires [dict keys $touched]
route_changes 11_eco1_route
set routed [eco_line "routed"]
puts $routed
write_db $out_dir/11_eco1_route.odb

# Repair where the change reaches
# 1.0's cells are held, so that repair sizes and buffers only the new cells and the nets of
# failing paths.
proc keep_start {keep} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_places [$inst getName]]} {
      $inst setDoNotTouch $keep
    }
  }
}

# 1.0's read data register had 50 ps of setup slack, which the merge gate in front of it
# takes. Cells of 1.0 on paths that still miss go to the fast flavour of the same footprint,
# which keeps their place and their wires.
set swapped_cells {}
proc swap_failing_paths {} {
  for {set pass 0} {$pass < 20} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0]
    if {![llength $ends]} {
      return
    }
    set changed 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set name [get_full_name [$pin instance]]
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL" || ![dict exists $::start_places [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|ICG|DFF)} $master] || [regexp {^(clkbuf|feed_clock|macro_clock)} $name]} {
          continue
        }
        if {![regexp {^(.*)_(L|R)$} $master -> base]} {
          continue
        }
        set fast [$::db findMaster ${base}_SL]
        if {$fast eq "NULL"} {
          continue
        }
        $inst swapMaster $fast
        lappend ::swapped_cells [$inst getName]
        incr changed
      }
    }
    if {!$changed} {
      return
    }
  }
}

proc eco_failing {} {
  expr {[worst_slack -max] < 0 || [worst_slack -min] < $::hold_margin ||
    [lindex [slew_figures] 1] < $::slew_margin || [sta::max_capacitance_violation_count] > 0}
}

set rounds {}
set round 0
while {$round < 3 && [eco_failing]} {
  incr round
  global_route -start_incremental
  keep_start 1
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
  }
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
  repair_timing -setup -setup_margin $repair_margin(drt) -skip_cell_moves -skip_placing_again
  keep_start 0
  swap_failing_paths
  keep_start 1
  unset_case_analysis [get_ports $scan_enable_port]
  unset_dont_use $hold_buffer_cells
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again {*}$hold_repair_options
  set_dont_use $dont_use_cells
  set_case_analysis 0 [get_ports $scan_enable_port]
  keep_start 0

  # New repair cells are the ECO's own, and every net whose pins changed is routed again.
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] != [llength [$net getITerms]]} {
      lappend changed $name
      if {[dict exists $start_nets $name]} {
        dict set touched $name 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] && ![dict exists $new_names $name]} {
      dict set new_names $name 1
      lappend eco_cells [list $inst repair]
    }
  }
  legalize
  destroy_wires $changed
  route_changes 11_eco1_round$round
  lappend rounds [eco_line "round $round"]
  puts [lindex $rounds end]
}

# Fill
# 1.0's fillers go back wherever no new cell stands, and new fillers take the gaps.
set rows [dict create]
foreach item $eco_cells {
  set box [[lindex $item 0] getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced {}
foreach filler $saved_fillers {
  lassign $filler name master x y orient
  set cell [$db findMaster $master]
  set x_max [expr {$x + [$cell getWidth]}]
  set clear 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO1_FILLER_ $fillers_all_vt
global_connect
check_placement

# Checks of the change
set moved 0
set removed 0
foreach name [dict keys $start_places] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign [dict get $start_places $name] x y orient
  if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set new_fillers 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILLER_* [$inst getName]]} {
    incr new_fillers
  }
}

set after [eco_line "after"]
puts $after

# Views
write_db $out_dir/12_eco1_final.odb
write_def $::env(ECO1_FINAL_DIR)/$::env(TOP).def
write_verilog -remove_cells [concat $fillers_all_vt [list $tap_cell]] $::env(ECO1_FINAL_DIR)/$::env(TOP).v

# Chains
set chains_in [open $::env(ECO1_CHAINS_IN)]
set chains_out [open $out_dir/chains.txt w]
while {[gets $chains_in line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[string is integer -strict [lindex $fields 0]] && [dict exists $chain_added [lindex $fields 0]]} {
    set count [expr {[lindex $fields 2] + [dict get $chain_added [lindex $fields 0]]}]
    set line [format "%-6s %-13s %5d  %s" [lindex $fields 0] [lindex $fields 1] $count [lindex $fields 3]]
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out

# Summary
set kinds [dict create]
foreach item $eco_cells {
  dict incr kinds [lindex $item 1]
}
set eco_nets 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    incr eco_nets
  }
}
set summary [open $out_dir/eco1.summary.txt w]
puts $summary "ECO 1 on release 1.0's final layout, both corners, functional mode"
puts $summary [format "cells added        %5d (%s)" [llength $eco_cells] $kinds]
puts $summary [format "1.0 cells moved    %5d" $moved]
puts $summary [format "1.0 cells removed  %5d" $removed]
puts $summary [format "1.0 cells swapped to SLVT in place %d: %s" [llength [lsort -unique $swapped_cells]] [lsort -unique $swapped_cells]]
puts $summary [format "nets of 1.0 routed again %d, new nets %d" [dict size $touched] $eco_nets]
puts $summary [format "fillers            %d of %d put back, %d displaced, %d new" $restored [llength $saved_fillers] [llength $displaced] $new_fillers]
puts $summary [format "chains lengthened  %s" $chain_added]
foreach line $clock_lines {
  puts $summary $line
}
puts $summary $before
puts $summary $routed
foreach line $rounds {
  puts $summary $line
}
puts $summary $after
close $summary
set cells_file [open $out_dir/eco1.cells.txt w]
foreach item $eco_cells {
  puts $cells_file "[[lindex $item 0] getName] [lindex $item 1]"
}
close $cells_file
set touched_file [open $out_dir/eco1.touched.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
