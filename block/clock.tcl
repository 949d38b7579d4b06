# Clock trees of mazurka_ofd: feed_clk trunk, trees and macro branches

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

# Trunk and root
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
insert_buffer -net feed_clk -buffer_cell $clock_root_buffer -location [list $root_x $root_y] \
  -buffer_name feed_clock_root -net_name feed_clock_tree
puts [format "feed_clk root at %.1f %.1f um, %d sinks" $root_x $root_y $sinks]

# Trees
# The skew bound keeps the tree builder from spending skew on data paths, and leaves room
# for the macro branches and routing inside the 30 ps that the plan allows. Leaves aim at
# 60 ps of slew at the slow corner, which stays under the 60 ps that sign-off allows at the
# typical one and saves a level of the tree against the libraries' default.
set max_tree_skew 15
set max_clock_slew 60
set_cts_config -buf_list $clock_buffer_cells -root_buf $clock_root_buffer
clock_tree_synthesis -max_skew $max_tree_skew -max_slew $max_clock_slew
report_cts -out_file $::env(PNR_DIR)/6_cts.tree.rpt

# Trunk
# The tree builder buffers the way from the west pin to the root with its own cells, which
# took about 160 ps of the 369 ps insertion delay in run 010. That chain is replaced by the
# kit's largest buffers on a straight line from the pin, one beside the pin so that the
# port's driver sees no long wire, and the rest every trunk_span um, which keeps each stage
# near its least delay per um. The trunk nets keep to the upper layers with double spacing.
set trunk_span 120.0
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
# The chain is every buffer from the port up to the root and the copies of it that the
# tree builder made, which keep the root's name.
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
    if {[llength [lsearch -all -inline -not -glob $names *feed_clock_root*]]} {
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
set roots [lmap term $loads { $term getInst }]
foreach inst $old_trunk {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set sum_x 0
set sum_y 0
foreach inst $roots {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set root_x [ord::dbu_to_microns [expr {$sum_x / [llength $roots]}]]
set root_y [ord::dbu_to_microns [expr {$sum_y / [llength $roots]}]]

set pin_box [[lindex [[$block findBTerm feed_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [$pin_box xMax]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set stages [expr {1 + int(ceil($length / $trunk_span))}]
set trunk_nets [list $feed_net]
set driver_net $feed_net
for {set index 0} {$index < $stages} {incr index} {
  # The first buffer stands beside the pin, the others evenly along the way, the last at the root.
  set along [expr {$index == 0 ? 1.0 : $index * $length / ($stages - 1)}]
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
  set driver_net $out
}
foreach inst $roots {
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $driver_net
}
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
set_dont_touch [get_cells [lmap inst $roots { $inst getName }]]
puts [format "feed_clk trunk: %d %s from %.1f %.1f to the root at %.1f %.1f um (%s), replacing %d tree buffers" \
  $stages $clock_trunk_buffer $pin_x $pin_y $root_x $root_y [join [lmap inst $roots { $inst getName }]] [llength $old_trunk]]

# Macro branches
# Nearly every register beside a table sits behind a clock gate, and those gates lie far
# from some tables. Each macro therefore gets one tree buffer beside its clock pins, fed
# from the ungated tree net whose arrival plus the new branch comes closest to the arrival
# at the registers around the macro. Up to two more passes correct each branch by its
# timed error.
# A tap more than 40 um away feeds the branch through a repeater every 40 um. In run 006
# tables 7 and 9 hung on one long unbuffered wire, which took 470 ps of slew and came 50 ps
# late. With repeaters an earlier tap further off can be taken instead.
set branch_reach 40.0
set repeater_span 40.0
set branch_delay 35.0
set wire_delay 0.25

proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "feed_clk"}]
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc arrival {inst pin} {
  get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers and ungated tree buffers of feed_clk, found forward from the port
set taps {}
set registers {}
set nets [list $feed_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {[string match SDFH* $master]} {
      lappend registers [list $x $y [arrival $inst CLK]]
      continue
    }
    if {[lsearch -exact $clock_buffer_cells $master] >= 0 && [ungated $net]} {
      lappend taps [list $inst $x $y [arrival $inst Y]]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "Ungated tree buffers: [llength $taps], register clock pins: [llength $registers]"

proc repeater_count {distance} {
  global repeater_span
  expr {max(0, int(ceil($distance / $repeater_span)) - 1)}
}

# The tap whose arrival, with the branch and its repeaters, comes nearest the aim
# Each macro already on a tap counts as 10 ps against it, so that one net does not carry
# several branches.
proc best_tap {taps x y aim} {
  global branch_delay wire_delay tap_loads
  set best NULL
  set best_error 1e30
  foreach tap $taps {
    lassign $tap inst tap_x tap_y tap_arrival
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set stages [expr {1 + [repeater_count $distance]}]
    set loads [expr {[dict exists $tap_loads [$inst getName]] ? [dict get $tap_loads [$inst getName]] : 0}]
    set error [expr {abs($tap_arrival + $stages * $branch_delay + $wire_delay * $distance - $aim) + 10.0 * $loads}]
    if {$error < $best_error} {
      set best_error $error
      set best $inst
    }
  }
  dict incr tap_loads [$best getName]
  return $best
}
set tap_loads [dict create]

# Hangs a branch buffer on a tap, through evenly spaced repeaters where the tap is far.
# Repeaters of an earlier choice are removed first.
set branch_repeaters [dict create]
set branch_taps [dict create]
proc hang_branch {branch buffer tap} {
  global block buffer_master branch_repeaters branch_taps
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  if {[dict exists $branch_repeaters $branch]} {
    foreach repeater [dict get $branch_repeaters $branch] {
      set net [[$repeater findITerm Y] getNet]
      odb::dbInst_destroy $repeater
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  lassign [$tap getLocation] tap_x tap_y
  lassign [$buffer getLocation] x y
  set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
  set count [repeater_count $distance]
  set net [[$tap findITerm Y] getNet]
  set repeaters {}
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set repeater [odb::dbInst_create $block $buffer_master macro_clock_repeater_${branch}_$index]
    $repeater setLocation [expr {round($tap_x + $share * ($x - $tap_x))}] [expr {round($tap_y + $share * ($y - $tap_y))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block macro_clock_${branch}_feed_$index]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend repeaters $repeater
  }
  $input connect $net
  dict set branch_repeaters $branch $repeaters
  dict set branch_taps $branch $tap
}

set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set branches {}
set branch 0
dict for {name pins} $macro_clocks {
  set inst [$block findInst $name]
  set terms [lmap pin $pins { $inst findITerm $pin }]
  set pin_x 0
  set pin_y 0
  foreach term $terms {
    set box [$term getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2 / [llength $terms]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2 / [llength $terms]}]
  }
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set buffer_x [expr {$pin_x + $side * [ord::microns_to_dbu 2.0]}]

  # Aim: the mean arrival at the registers within reach, or at the nearest 50
  set near {}
  foreach register $registers {
    lassign $register x y time
    lappend near [list [expr {abs($x - $buffer_x) + abs($y - $pin_y)}] $time]
  }
  set near [lsort -real -index 0 $near]
  set count 0
  set sum 0.0
  foreach entry $near {
    lassign $entry distance time
    if {$count >= 50 && [ord::dbu_to_microns $distance] > $branch_reach} {
      break
    }
    set sum [expr {$sum + $time}]
    incr count
  }
  set aim [expr {$sum / $count}]

  set tap [best_tap $taps $buffer_x $pin_y $aim]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$branch]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$branch]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
  }
  hang_branch $branch $buffer $tap
  lappend branches [list $branch $name $buffer $buffer_x $pin_y $aim [lindex $pins 0]]
  incr branch
}
global_connect

# Correction by the timed arrival at each macro, in up to two rounds
set corrections [dict create]
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $branches {
    lassign $entry branch name buffer x y aim pin
    set error [expr {[arrival [$block findInst $name] $pin] - $aim}]
    if {abs($error) <= 8.0} {
      continue
    }
    set correction [expr {[dict exists $corrections $name] ? [dict get $corrections $name] : 0.0}]
    dict set corrections $name [expr {$correction + $error}]
    set old_tap [dict get $branch_taps $branch]
    dict incr tap_loads [$old_tap getName] -1
    set tap [best_tap $taps $x $y [expr {$aim - [dict get $corrections $name]}]]
    if {$tap ne $old_tap} {
      hang_branch $branch $buffer $tap
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
estimate_parasitics -placement
foreach entry $branches {
  lassign $entry branch name buffer x y aim pin
  set time [arrival [$block findInst $name] $pin]
  puts [format "%s: clock %.1f ps against %.1f ps at the registers near it, from %s through %d repeaters" $name $time $aim \
    [[dict get $branch_taps $branch] getName] [llength [dict get $branch_repeaters $branch]]]
}
