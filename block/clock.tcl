# Clock trees of mazurka_ofd: feed_clk trunk, register tree and macro trees

set block [ord::get_db_block]
set feed_net [[$block findBTerm feed_clk] getNet]

# Macro clock pins
# The tree builder would give the tables and rings a macro tree of their own, clocked well
# before the registers. Their clock pins come off the net here and join the register tree below.
set macro_clocks {}
foreach term [$feed_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_clocks [$inst getName] [[$term getMTerm] getName]
  }
}
dict for {name pins} $macro_clocks {
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] disconnect
  }
}
puts "Macro clock pins taken off feed_clk: [llength [concat {*}[dict values $macro_clocks]]] on [dict size $macro_clocks] macros"

# Tree cells
# The register tree is built of the kit's fast buffers, which drive a leaf or a branch 5 to
# 7 ps sooner than BUFx12 and BUFx8 at the same load in the SS tables. The root is a trunk
# buffer, because it drives the longest nets of the tree.
set tree_cells {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_cell $clock_trunk_buffer

# Clock gates
# Every gate of feed_clk becomes an SLVT ICGx5 before the tree is built, and 92% of the
# registers lie behind one. At SS it reaches 52 ps of slew at 23 fF, where ICGx2 reaches
# 61 ps at 11.5 fF, with the same 2.2 fF on its clock pin, so the tree builder puts fewer
# buffers and levels below the gates. ICGx8DC drives more still, but its 5.9 fF clock pin
# slows the level above the gates by more than it gains (run 039). The spare gates are
# tied off the clock and stay as they are.
set gate_cell ICGx5_ASAP7_75t_SL
set gates 0
foreach term [$feed_net getITerms] {
  set inst [$term getInst]
  if {![$term isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
    if {![$inst swapMaster [[ord::get_db] findMaster $gate_cell]]} {
      error "cannot swap [$inst getName] to $gate_cell"
    }
    incr gates
  }
}
puts "feed_clk clock gates swapped to $gate_cell: $gates"

# Root
# The root buffer stands at the centre of the feed_clk sinks, and the tree builder buffers
# the trunk from the west pin to it.
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach term [$feed_net getITerms] {
  lassign [[$term getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set root_x [ord::dbu_to_microns [expr {round($sum_x / $sinks)}]]
set root_y [ord::dbu_to_microns [expr {round($sum_y / $sinks)}]]
insert_buffer -net feed_clk -buffer_cell $root_cell -location [list $root_x $root_y] \
  -buffer_name feed_clock_root -net_name feed_clock_tree
puts [format "feed_clk root at %.1f %.1f um, %d sinks" $root_x $root_y $sinks]

# Trees
# The register tree is built without a skew bound. With one, the tree builder balances the
# tree itself and rebuilds the gated branches a level deeper (run 034). On 3.0's placement
# the bound alone took it from 1,141 buffers to 1,832 (run 039). The skew is set below by
# delay cells instead. -no_timing keeps the builder from spending skew on data paths, and
# -no_gate_clones keeps the root a single buffer, so that the way from the pin to it stays
# one chain for the trunk. The tree aims at 50 ps of slew at the slow corner on estimated
# wires. With the tables' write-back queues, a tree built to 60 ps read up to 84.8 ps at SS
# once routed, and 67.4 ps at a register's clock pin at the typical corner, over the 60 ps
# that sign-off allows there; built to 50 ps it read 72.3 and 49.2 ps (run 042). The tree
# builder holds every net of the tree to the constraints' clock-path limit. fabric_clk gets
# its tree from the same call, and the bound had made that tree 13 buffers on 2.0's
# placement against 7 without.
set max_clock_slew 50
set_cts_config -buf_list $tree_cells -root_buf $root_cell
clock_tree_synthesis -max_slew $max_clock_slew -no_timing -no_gate_clones
report_cts -out_file $::env(PNR_DIR)/6_cts.tree.rpt

# Trunk
# The tree builder buffers the way from the west pin to the root with its own cells, which
# took about 160 ps of the 369 ps insertion delay in run 010. That chain is replaced by
# buffers on a straight line from the pin, one beside the pin so that the port's driver sees
# no long wire, and the rest evenly at most trunk_span um apart, which keeps each stage near
# its least delay per um. The root, a BUFx16f, ends the last span. The trunk nets keep to
# the upper layers with double spacing.
# The trunk buffers are BUFx12f, not the set-up's trunk cell: on a 100 um span of M6 a
# BUFx12f stage is 1.4 to 1.9 ps faster than a BUFx16f at SS, on the placement estimate and
# on the extracted layout alike (run 039, routed layout).
set trunk_span 120.0
set trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_master [[ord::get_db] findMaster $trunk_cell]
proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}
set old_trunk {}
set net $feed_net
while {1} {
  set loads [net_loads $net]
  set names [lmap term $loads { [$term getInst] getName }]
  if {[lsearch -glob $names *feed_clock_root*] >= 0} {
    if {[llength $names] != 1} {
      error "the net [$net getName] feeds the root and other loads: $names"
    }
    break
  }
  if {[llength $loads] != 1} {
    error "the way from feed_clk to its root forks at [$net getName]"
  }
  set inst [[lindex $loads 0] getInst]
  lappend old_trunk $inst
  set net [[$inst findITerm Y] getNet]
}
set root [[lindex $loads 0] getInst]
foreach inst $old_trunk {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
lassign [$root getLocation] x y
set root_x [ord::dbu_to_microns $x]
set root_y [ord::dbu_to_microns $y]

set pin_box [[lindex [[$block findBTerm feed_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [$pin_box xMax]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set stages [expr {int(ceil($length / $trunk_span))}]
set trunk_nets [list $feed_net]
set trunk_points {}
set driver_net $feed_net
for {set index 0} {$index < $stages} {incr index} {
  set along [expr {$index == 0 ? 1.0 : $index * $length / $stages}]
  if {$along <= abs($root_x - $pin_x)} {
    set x [expr {$pin_x + $along * ($root_x > $pin_x ? 1 : -1)}]
    set y $pin_y
  } else {
    set x $root_x
    set y [expr {$pin_y + ($along - abs($root_x - $pin_x)) * ($root_y > $pin_y ? 1 : -1)}]
  }
  set buffer [odb::dbInst_create $block $trunk_master feed_clock_trunk_$index]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block feed_clock_trunk_net_$index]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $out
  lappend trunk_nets $out
  lappend trunk_points [list $x $y $out]
  set driver_net $out
}
[$root findITerm A] disconnect
[$root findITerm A] connect $driver_net
global_connect
create_ndr -name clock_trunk -spacing {M4:M5 0.048 M6:M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[info commands route_nets_on] ne ""} {
  route_nets_on [lmap net $trunk_nets { $net getName }] $clock_trunk_layers
} else {
  puts "Warning: the layout options give no layer setting, so the trunk may leave $clock_trunk_layers"
}
set_dont_touch [concat [lmap net $trunk_nets { get_nets [$net getName] }]]
set_dont_touch [get_cells feed_clock_trunk_*]
set_dont_touch [get_cells [$root getName]]
puts [format "feed_clk trunk: %d %s from %.1f %.1f to the root at %.1f %.1f um (%s), replacing %d tree buffers" \
  $stages $trunk_cell $pin_x $pin_y $root_x $root_y [$root getName] [llength $old_trunk]]

# Trunk point nearest a place, with the trunk net there
proc nearest_trunk {x y} {
  global trunk_points root_x root_y
  set best {}
  set previous [lindex $trunk_points 0]
  foreach point [concat [lrange $trunk_points 1 end] [list [list $root_x $root_y {}]]] {
    lassign $previous from_x from_y net
    lassign $point to_x to_y
    set near_x [expr {min(max($x, min($from_x, $to_x)), max($from_x, $to_x))}]
    set near_y [expr {min(max($y, min($from_y, $to_y)), max($from_y, $to_y))}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y $net]
    }
    set previous $point
  }
  lrange $best 1 end
}

# Register pins below a tree cell
proc registers_below {inst} {
  set pins {}
  set nets [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [get_pins "[$load getName]/[[$term getMTerm] getName]"]
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Single-load buffers
# The tree builder leaves buffers that drive one clock cell close beside them, 29 below the
# root on 3.0's placement. Each is a stage of 17 to 20 ps that no wire needs, and on the
# first routed layout three of them lay on the latest paths. A buffer whose one load is a
# clock cell within single_load_span um is taken out, and the load, a pin of about the same
# size, joins the buffer's input net.
set single_load_span 30.0
set single_load {}
set nets [list [[$root findITerm Y] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [net_loads $net] {
    set inst [$term getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set loads [net_loads [$output getNet]]
    set box [[$output getNet] getTermBBox]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength $loads] == 1 &&
        [regexp {^(BUF|ICG)} [[[[lindex $loads 0] getInst] getMaster] getName]] &&
        [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= $single_load_span} {
      lappend single_load $inst
    }
    lappend nets [$output getNet]
  }
}
foreach inst $single_load {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set load [lindex [net_loads $output] 0]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $input
}
puts "Single-load buffers taken out of the register tree: [llength $single_load]"

# Branches back along the trunk
# The tree builder places the root's branches around the root, and on 3.0's placement one of
# them stood 96 um back along the trunk, beside its second buffer. A branch is fed from the
# trunk point nearest it, as the macro trees are, where that makes the latest of the registers
# under the root and the branch earlier and keeps the branch's input under the leaves' slew
# aim: the root's net gets shorter, and the branch, now early, takes delay cells in the skew
# step below.
set_propagated_clock [all_clocks]
set trunk_branches {}
foreach term [net_loads [[$root findITerm Y] getNet]] {
  set branch [$term getInst]
  lassign [$branch getLocation] x y
  lassign [nearest_trunk [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] near_x near_y trunk_net
  set pins [registers_below $branch]
  foreach other [net_loads [[$root findITerm Y] getNet]] {
    if {[$other getInst] ne $branch} {
      lappend pins {*}[registers_below [$other getInst]]
    }
  }
  estimate_parasitics -placement
  set before [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  set root_net [$term getNet]
  $trunk_net setDoNotTouch 0
  $term disconnect
  $term connect $trunk_net
  estimate_parasitics -placement
  set after [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
  set slew [get_property [get_pins "[$branch getName]/[[$term getMTerm] getName]"] slew_max]
  if {$after < $before - 0.5 && $slew <= $max_clock_slew} {
    lappend trunk_branches $branch
    puts [format "%s fed from %s at %.1f %.1f um: latest register under the root %.1f -> %.1f ps" \
      [$branch getName] [$trunk_net getName] $near_x $near_y $before $after]
  } else {
    $term disconnect
    $term connect $root_net
  }
  $trunk_net setDoNotTouch 1
}

# Macro trees
# The tables and the rings are clocked from trees of their own, fed from the trunk. Each
# tree is binary, and every branch buffer stands midway between the two halves of its
# leaves, so that each leaf lies at the same wire length and the same number of stages
# from the start. The macros then differ from each other only by wire and load. A leaf
# buffer drives the clock pins of one table pair across its channel, or both clock pins of
# one ring.
# Each tree starts with a chain of delay cells, its only adjustment, whose length sets the
# tree's mean arrival to the registers' median. The chain is set here on estimated wires,
# and set again by the ECO on the extracted layout.
set branch_master [[ord::get_db] findMaster $clock_trunk_buffer]
set leaf_master [[ord::get_db] findMaster $clock_root_buffer]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set upper_nets {}

proc clock_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc term_centre {term} {
  set box [$term getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Builds the tree over leaves {x y terms}, sorted by x, and returns its top buffer and x.
proc build_tree {prefix leaves branch_y} {
  global branch_master leaf_master upper_nets
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] x y terms
    set name ${prefix}_leaf_[incr ::tree_cells]
    set buffer [clock_cell $leaf_master $name $x $y]
    set net [clock_net ${name}_out]
    [$buffer findITerm Y] connect $net
    foreach term $terms {
      $term connect $net
    }
    return [list $buffer $x]
  }
  set half [expr {[llength $leaves] / 2}]
  lassign [build_tree $prefix [lrange $leaves 0 [expr {$half - 1}]] $branch_y] low low_x
  lassign [build_tree $prefix [lrange $leaves $half end] $branch_y] high high_x
  set x [expr {($low_x + $high_x) / 2}]
  set name ${prefix}_branch_[incr ::tree_cells]
  set buffer [clock_cell $branch_master $name $x $branch_y]
  set net [clock_net ${name}_out]
  [$buffer findITerm Y] connect $net
  [$low findITerm A] connect $net
  [$high findITerm A] connect $net
  lappend upper_nets $net
  return [list $buffer $x]
}

# Sets the delay chain between the feed net and the tree's start buffer to count cells.
proc set_delay_chain {prefix count} {
  global delay_master
  set block [ord::get_db_block]
  set start [$block findInst ${prefix}_start]
  set first [$block findInst ${prefix}_delay_0]
  set feed [[[expr {$first eq "NULL" ? $start : $first}] findITerm A] getNet]
  # The trunk and the tree are dont_touch for repair, so they are freed for the change.
  $feed setDoNotTouch 0
  $start setDoNotTouch 0
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_delay_* [$inst getName]]} {
      $inst setDoNotTouch 0
      [[$inst findITerm Y] getNet] setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_delay_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set input [$start findITerm A]
  $input disconnect
  lassign [$start getLocation] x y
  set net $feed
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $delay_master ${prefix}_delay_$index]
    $cell setLocation [expr {$x - ($index + 1) * [ord::microns_to_dbu 0.6]}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [clock_net ${prefix}_delay_${index}_out]
    [$cell findITerm Y] connect $net
    lappend chain $cell $net
  }
  $input connect $net
  foreach object $chain {
    $object setDoNotTouch 1
  }
  $feed setDoNotTouch 1
  $start setDoNotTouch 1
}

proc mean_arrival {terms} {
  set sum 0.0
  foreach term $terms {
    set sum [expr {$sum + [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise]}]
  }
  expr {$sum / [llength $terms]}
}

# Leaves: table pins paired across their channels, and each ring's clock pins together
set table_pins {}
set ring_leaves {}
dict for {name pins} $macro_clocks {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set terms [lmap pin $pins { $inst findITerm $pin }]
  if {$master eq $table_master} {
    foreach term $terms {
      lappend table_pins [list {*}[term_centre $term] $term]
    }
  } elseif {$master eq $ring_master} {
    lassign [term_centre [lindex $terms 0]] x y
    set box [$inst getBBox]
    set side [expr {abs([ord::microns_to_dbu $x] - [$box xMin]) < abs([ord::microns_to_dbu $x] - [$box xMax]) ? -1 : 1}]
    lappend ring_leaves [list [expr {$x + $side * 2.0}] $y $terms]
  } else {
    error "macro $name ($master) has no clock tree"
  }
}
set table_pins [lsort -real -index 0 $table_pins]
set table_leaves {}
foreach {west east} $table_pins {
  lassign $west west_x west_y west_term
  lassign $east east_x east_y east_term
  if {abs($east_x - $west_x) > 20.0 || abs($east_y - $west_y) > 0.01} {
    error [format "table clock pins at %.3f %.3f and %.3f %.3f do not face each other across a channel" \
      $west_x $west_y $east_x $east_y]
  }
  lappend table_leaves [list [expr {($west_x + $east_x) / 2}] $west_y [list $west_term $east_term]]
}
set ring_leaves [lsort -real -index 0 $ring_leaves]

# Branch levels: below the table row, and above the rings
set table_bottom 1e30
set ring_top -1e30
dict for {name pins} $macro_clocks {
  set box [[$block findInst $name] getBBox]
  if {[[[$block findInst $name] getMaster] getName] eq $table_master} {
    set table_bottom [expr {min($table_bottom, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set ring_top [expr {max($ring_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set trees [list macro_clock_tables $table_leaves [expr {$table_bottom - 3.0}] \
  macro_clock_rings $ring_leaves [expr {$ring_top + 3.0}]]

# Start buffers
# Each tree starts at the point of the trunk nearest to its top, fed from the trunk net
# there. A start beside the root left the rings' top net 145 um long on 3.0's placement,
# and its slew over the limit.
set tree_count 0
foreach {prefix leaves branch_y} $trees {
  set count [llength $leaves]
  if {$count < 2 || ($count & ($count - 1))} {
    error "$prefix has $count leaves, not a power of two"
  }
  set ::tree_cells 0
  lassign [build_tree $prefix $leaves $branch_y] top top_x
  lassign [nearest_trunk $top_x $branch_y] start_x start_y feed
  set start [clock_cell $branch_master ${prefix}_start [expr {$start_x + 2.0 + 2.0 * $tree_count}] $start_y]
  set net [clock_net ${prefix}_top]
  [$start findITerm Y] connect $net
  [$top findITerm A] connect $net
  lappend upper_nets $net
  $feed setDoNotTouch 0
  [$start findITerm A] connect $feed
  $feed setDoNotTouch 1
  puts [format "%s: %d leaves, top at %.1f %.1f um, start at %.1f %.1f um on %s" $prefix $count $top_x $branch_y \
    $start_x $start_y [$feed getName]]
  incr tree_count
}

# Upper layers and protection, as for the trunk
foreach net $upper_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[info commands route_nets_on] ne ""} {
  route_nets_on [lmap net $upper_nets { $net getName }] $clock_trunk_layers
}
foreach inst [$block getInsts] {
  if {[string match macro_clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
global_connect

# Clock slew
# Each net of both trees whose slowest pin reads over the aim on placement wires gets a larger
# driver: a buffer the next size up, a clock gate the next drive. The aim leaves 15 ps of
# the 75 ps limit for routing, which added 2 ps in run 030.
set slew_aim 60.0
set upsizes {
  BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL
  ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
  ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
  ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm feed_clk] getNet] [[$block findBTerm fabric_clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  set over 0
  foreach net [clock_nets] {
    set worst 0.0
    set driver ""
    foreach term [$net getITerms] {
      set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        continue
      }
      set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
    if {$worst <= $slew_aim || $driver eq ""} {
      continue
    }
    incr over
    set master [[$driver getMaster] getName]
    if {[dict exists $upsizes $master]} {
      set touched [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster [dict get $upsizes $master]]
      $driver setDoNotTouch $touched
      incr resized
    } else {
      puts [format "Clock slew: %.1f ps on %s, whose driver %s has no larger size" $worst [$net getName] $master]
    }
  }
  puts "Clock slew, round $round: $over nets over $slew_aim ps, $resized drivers made larger"
  if {$resized == 0} {
    break
  }
}
detailed_placement

# Register clock pins of feed_clk, found forward from the port through the tree, by the
# cell that drives them. A driver is a leaf when it drives registers alone.
set_propagated_clock [all_clocks]
proc leaf_drivers {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  set nets [list [[$block findBTerm feed_clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set pins {}
    set leaf 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins "[$inst getName]/[[$term getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        set leaf 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {[llength $pins]} {
      dict set drivers [[$net getFirstDriverInst] getName] [list $leaf $pins]
    }
  }
  return $drivers
}
proc arrivals {pins} {
  lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }
}

# Register skew
# Delay cells go ahead of the tree's cells from the root down. A cell whose earliest register
# comes more than skew_window ps before the latest register takes as many as fit without
# making its own latest register the latest, and the cells below it see that much later, so
# a whole early branch takes its delay cells once, above its leaves. The window leaves room
# on the 30 ps target for routing and the macro trees.
# A delay cell adds more ahead of a gate than ahead of a buffer, because the gate's clock
# pin is the larger load and its output slows with the slower edge. Each round reads both
# steps from the cells that the last round placed (the 90th percentile of each kind).
set skew_window 14.0
set skew_margin 2.0
set skew_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set skew_cells 0
set skew_step [dict create buffer 23.0 gate 25.0]

proc clock_input {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}
# Tree cells below the root with their registers' earliest and latest arrival
proc subtree {inst} {
  global subtree_range subtree_children
  set early 1e30
  set late -1e30
  set children {}
  foreach term [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set load [$term getInst]
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master]} {
      set time [get_property [get_pins "[$load getName]/[[$term getMTerm] getName]"] arrival_max_rise]
      set early [expr {min($early, $time)}]
      set late [expr {max($late, $time)}]
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      lassign [subtree $load] child_early child_late
      set early [expr {min($early, $child_early)}]
      set late [expr {max($late, $child_late)}]
      lappend children $load
    }
  }
  dict set subtree_range $inst [list $early $late]
  dict set subtree_children $inst $children
  list $early $late
}
proc delay_ahead {inst count} {
  global skew_cell skew_cells
  set input [clock_input $inst]
  set net [$input getNet]
  set feed $net
  set touched [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $input disconnect
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set cell [clock_cell $skew_cell feed_clock_skew_$skew_cells \
      [ord::dbu_to_microns [expr {$x - ($index + 1) * [ord::microns_to_dbu 0.6]}]] [ord::dbu_to_microns $y]]
    [$cell findITerm A] connect $net
    set net [clock_net feed_clock_skew_${skew_cells}_out]
    [$cell findITerm Y] connect $net
    incr skew_cells
  }
  $input connect $net
  $feed setDoNotTouch $touched
}
proc cell_kind {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer"}
}

for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set subtree_range [dict create]
  set subtree_children [dict create]
  lassign [subtree $root] earliest latest
  foreach branch $trunk_branches {
    lassign [subtree $branch] early late
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  set target [expr {$latest - $skew_window}]
  set padded {}
  set queue [lmap child [concat [dict get $subtree_children $root] $trunk_branches] { list $child 0.0 }]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry inst shift
    lassign [dict get $subtree_range $inst] early late
    if {$early + $shift >= $target} {
      continue
    }
    set kind [cell_kind $inst]
    set count [expr {int(floor(($latest - $skew_margin - $late - $shift) / [dict get $skew_step $kind]))}]
    if {$count >= 1} {
      lappend padded [list $inst $kind $count [expr {$late + $shift}]]
      set shift [expr {$shift + $count * [dict get $skew_step $kind]}]
    }
    foreach child [dict get $subtree_children $inst] {
      lappend queue [list $child $shift]
    }
  }
  foreach entry $padded {
    lassign $entry inst kind count
    delay_ahead $inst $count
  }
  puts [format "Register skew, round %d: registers %.1f to %.1f ps, %d tree cells delayed, %d delay cells in all" \
    $round $earliest $latest [llength $padded] $skew_cells]
  if {![llength $padded]} {
    break
  }
  # Steps: the rise of each delayed cell's latest register over its delay cells
  estimate_parasitics -placement
  set found [dict create buffer {} gate {}]
  foreach entry $padded {
    lassign $entry inst kind count before
    set subtree_range [dict create]
    lassign [subtree $inst] early late
    dict lappend found $kind [expr {($late - $before) / $count}]
  }
  foreach kind {buffer gate} {
    set values [lsort -real [dict get $found $kind]]
    if {[llength $values]} {
      dict set skew_step $kind [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]]
    }
  }
  puts [format "Register skew: %.1f ps a delay cell ahead of a buffer, %.1f ps ahead of a gate" \
    [dict get $skew_step buffer] [dict get $skew_step gate]]
}
detailed_placement

# Registers that are still early sit behind leaves that a delay cell would make the latest.
# Those leaf drivers are made smaller instead, a size at a time, which gives 3 to 10 ps a
# step, as long as their registers stay under the latest and their slew under the aim.
set slower {
  BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  ICGx5_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
  ICGx4_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
}
estimate_parasitics -placement
set drivers [leaf_drivers]
set latest -1e30
dict for {name driver} $drivers {
  set latest [expr {max($latest, [tcl::mathfunc::max {*}[arrivals [lindex $driver 1]]])}]
}
set target [expr {$latest - $skew_window}]
set resized 0
dict for {name driver} $drivers {
  lassign $driver leaf pins
  if {!$leaf || [tcl::mathfunc::min {*}[arrivals $pins]] >= $target} {
    continue
  }
  set inst [$block findInst $name]
  while {[dict exists $slower [[$inst getMaster] getName]]} {
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [dict get $slower $master]]
    set times [arrivals $pins]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]]
    if {[tcl::mathfunc::max {*}$times] > $latest - $skew_margin || $slew > $slew_aim} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      break
    }
    incr resized
    if {[tcl::mathfunc::min {*}$times] >= $target} {
      break
    }
  }
}
puts "Register skew: $resized size steps down on early leaf drivers"

# Tree protection
# The repairs after the tree would size or take out the cells of both trees and undo the
# balance.
foreach net [clock_nets] {
  set driver [$net getFirstDriverInst]
  if {$driver ne "NULL"} {
    $driver setDoNotTouch 1
  }
}

# Register median
estimate_parasitics -placement
set register_pins [concat {*}[lmap driver [dict values [leaf_drivers]] { lindex $driver 1 }]]
proc register_median {} {
  set times [lsort -real [arrivals $::register_pins]]
  lindex $times [expr {[llength $times] / 2}]
}
set aim [register_median]
puts [format "Register clock pins: %d, median arrival %.1f ps" [llength $register_pins] $aim]

# Delay chains
# One cell is added to read its delay, and the count is set from the tree's error by it.
# The first cell drives the start buffer and adds about 3 ps more than the cells behind it,
# so the count is set once more from the mean step of the chain.
set max_delay_cells 16
foreach {prefix leaves branch_y} $trees {
  set terms [concat {*}[lmap leaf $leaves { lindex $leaf 2 }]]
  set_delay_chain $prefix 0
  estimate_parasitics -placement
  set bare [mean_arrival $terms]
  set_delay_chain $prefix 1
  estimate_parasitics -placement
  set step [expr {[mean_arrival $terms] - $bare}]
  if {$step < 1.0} {
    error [format "%s: a delay cell adds %.2f ps" $prefix $step]
  }
  set count [expr {max(0, min($max_delay_cells, round(($aim - $bare) / $step)))}]
  set_delay_chain $prefix $count
  estimate_parasitics -placement
  if {$count > 1} {
    set step [expr {([mean_arrival $terms] - $bare) / $count}]
    set count [expr {max(0, min($max_delay_cells, round(($aim - $bare) / $step)))}]
    set_delay_chain $prefix $count
    estimate_parasitics -placement
  }
  set times [lmap term $terms { get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_max_rise }]
  puts [format "%s: %.1f ps without delay cells, %.1f ps a cell, %d cells, mean %.1f ps, spread %.1f ps, against %.1f ps" \
    $prefix $bare $step $count [mean_arrival $terms] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $aim]
}

# Register tree layers
# The nets of the register tree that drive no register and run over upper_span um (half
# perimeter) go to the trunk's layers and spacing, where the resistance per um is a third
# lower than on M5. They are set last, so that the rounds above read them on M5, as the
# clock report does on a placed layout.
set upper_span 60.0
set upper_tree_nets {}
set nets [lmap inst [concat [list $root] $trunk_branches] { [$inst findITerm Y] getNet }]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set registers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr registers
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set box [$net getTermBBox]
  if {!$registers && [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > $upper_span} {
    lappend upper_tree_nets $net
  }
}
foreach net $upper_tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[info commands route_nets_on] ne ""} {
  route_nets_on [lmap net $upper_tree_nets { $net getName }] $clock_trunk_layers
}
puts "Register tree nets on $clock_trunk_layers: [llength $upper_tree_nets]"

