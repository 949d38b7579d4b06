# ECO 2: LAST_DROPPED on release 2.0's spare cells, a metal-only change (release 2.1)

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
read_db $::env(ECO2_START_DB)
apply_tech_settings

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set out_dir $::env(ECO2_PNR_DIR)
set hold_margin 2

# Release 2.0 as it stands
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "Start: [dict size $start_cells] cells"

read_spef -corner slow $::env(ECO2_START_SPEF)
read_spef -corner fast $::env(ECO2_START_SPEF)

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

set before [eco_line "2.0"]
puts $before

# The patch
# Connections are read into a list first, and the pins and ports of 2.0 that they name are
# turned into nets before any pin is rewired.
global_route -start_incremental

set eco_cells {}
set eco_masters [dict create]
set eco_ways [dict create]
set eco_kinds [dict create]
set connections {}
set rewires {}
set revisions {}
set touched [dict create]

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# A reference names a new net, the net on a pin of 2.0, or the net that an input port drives
# inside the block (past its input buffer).
proc start_net {ref} {
  lassign $ref kind first second
  switch $kind {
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
  return ""
}

proc resolve {ref} {
  if {[lindex $ref 0] in {clock_leaf scan_enable}} {
    return [list deferred [lindex $ref 0]]
  }
  if {[lindex $ref 0] eq "new"} {
    return [list new [lindex $ref 1]]
  }
  set net [start_net $ref]
  if {$net eq ""} {
    error "ECO: unknown reference $ref"
  }
  return [list net $net]
}

# Each cell of the patch is a function with one or more ways to make it from a spare: the
# spare's cell, the pins of each input, and the pins tied high.
proc eco_cell {name function kind} {
  lappend ::eco_cells $name
  dict set ::eco_masters $name $function
  dict set ::eco_kinds $name $kind
}

proc eco_way {name master pins ties} {
  if {[$::db findMaster $master] eq "NULL"} {
    error "ECO: no master $master"
  }
  dict lappend ::eco_ways $name [list $master $pins $ties]
}

proc eco_connect {name pin ref} {
  lappend ::connections [list $name $pin [resolve $ref]]
}

proc eco_output {name ref} {
  lappend ::connections [list $name "" [resolve $ref]]
}

proc eco_rewire {inst pin ref} {
  lappend ::rewires [list $inst $pin [resolve $ref]]
}

proc eco_revision {bit tie spare} {
  lappend ::revisions [list $bit $tie $spare]
}

source $::env(ECO2_CELLS)
puts "Patch: [llength $eco_cells] cells, [llength $connections] connections, [llength $rewires] pins rewired"

# Spare cells by kind
set free [dict create]
set spare_group [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      continue
    }
    dict lappend free $master $inst
    dict set spare_group [$inst getName] $group
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Choice of spares
# Cells choose one at a time. Each next cell is the one with the most pins on cells of 2.0 or
# on cells already chosen, and it takes the free spare of its kind nearest the mean of those
# pins. So each slice of the change grows out from the registers it taps. Nets of many pins
# (the reset, the read select) would pull every cell to the middle, so they pull nothing.
set members [dict create]
set fixed_points [dict create]
foreach item $connections {
  lassign $item name pin target
  lassign $target kind value
  switch $kind {
    net {
      if {[$value getSigType] ni {POWER GROUND CLOCK}} {
        foreach term [$value getITerms] {
          if {[$term isOutputSignal]} {
            dict lappend fixed_points $name [center [$term getInst]]
          }
        }
      }
    }
    new {
      dict lappend members $value $name
    }
  }
}
foreach item $rewires {
  lassign $item inst pin target
  lassign $target kind value
  if {$kind eq "new"} {
    dict lappend members $value $inst
  }
}
set neighbours [dict create]
dict for {net names} $members {
  if {[llength $names] > 6} {
    continue
  }
  foreach name $names {
    foreach other $names {
      if {$other ne $name} {
        dict lappend neighbours $name $other
      }
    }
  }
}
set position [dict create]
set chosen [dict create]
set chosen_way [dict create]
set used_names [dict create]

proc pull_points {name} {
  set points {}
  if {[dict exists $::fixed_points $name]} {
    set points [dict get $::fixed_points $name]
  }
  if {[dict exists $::neighbours $name]} {
    foreach other [dict get $::neighbours $name] {
      if {[dict exists $::chosen $other]} {
        lappend points [center [dict get $::chosen $other]]
      } elseif {![dict exists $::eco_masters $other]} {
        lappend points [center [eco_inst $other]]
      }
    }
  }
  return $points
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc choose {name} {
  lassign [dict get $::position $name] x y
  set best ""
  set best_distance 0
  foreach way [dict get $::eco_ways $name] {
    set master [lindex $way 0]
    if {![dict exists $::free $master]} {
      continue
    }
    set index 0
    foreach spare [dict get $::free $master] {
      lassign [center $spare] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $way $index]
        set best_distance $distance
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare for $name"
  }
  lassign $best way index
  set master [lindex $way 0]
  set spare [lindex [dict get $::free $master] $index]
  dict set ::free $master [lreplace [dict get $::free $master] $index $index]
  dict set ::chosen $name $spare
  dict set ::chosen_way $name $way
  dict set ::used_names [$spare getName] 1
  lappend ::choice_lines [format "%-34s %-8s %-22s %s  %.1f um from its place" $name [dict get $::eco_masters $name] $master \
    [$spare getName] [ord::dbu_to_microns [expr {int($best_distance)}]]]
}

set choice_lines {}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
# Flops are the scarcest spares, two a group, so they choose first, each at the mean of
# its pins once every cell has been drawn a few times to the mean of its neighbours.
for {set pass 0} {$pass < 30} {incr pass} {
  foreach name $eco_cells {
    set points [pull_points $name]
    foreach other [expr {[dict exists $neighbours $name] ? [dict get $neighbours $name] : {}}] {
      if {![dict exists $chosen $other] && [dict exists $position $other]} {
        lappend points [dict get $position $other]
      }
    }
    if {[llength $points]} {
      dict set position $name [mean_point $points]
    }
  }
}
foreach name $eco_cells {
  if {[dict get $eco_kinds $name] eq "flop"} {
    if {![dict exists $position $name]} {
      dict set position $name $middle
    }
    choose $name
  }
}
set waiting [lmap name $eco_cells {expr {[dict exists $chosen $name] ? [continue] : $name}}]
while {[llength $waiting]} {
  set best ""
  set best_count 0
  foreach name $waiting {
    set count [llength [pull_points $name]]
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$best eq ""} {
    set best [lindex $waiting 0]
  }
  set points [pull_points $best]
  dict set position $best [expr {[llength $points] ? [mean_point $points] : $middle}]
  choose $best
  set waiting [lsearch -all -inline -not -exact $waiting $best]
}

# Wiring
# A spare's pin leaves its tie net for the patch's net, and the tie net is routed again.
proc spare_terms {name pin} {
  set inst [dict get $::chosen $name]
  lassign [dict get $::chosen_way $name] master pins ties
  if {$pin eq ""} {
    set pins_of [expr {[string match SDFH* $master] ? "QN" : "Y"}]
  } elseif {[dict exists $pins $pin]} {
    set pins_of [dict get $pins $pin]
  } else {
    error "ECO: $name ($master) has no input $pin"
  }
  lmap physical $pins_of {$inst findITerm $physical}
}
# Spares and the revision ties are held as don't-touch until a change uses them.
proc attach {term net} {
  [$term getInst] setDoNotTouch 0
  set old [$term getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [$old getName] 1
    $term disconnect
  }
  if {[dict exists $::start_nets [$net getName]]} {
    dict set ::touched [$net getName] 1
  }
  $net setDoNotTouch 0
  $term connect $net
}
proc target_net {target} {
  lassign $target kind value
  if {$kind eq "new"} {
    return [eco_net $value]
  }
  return $value
}
set deferred {}
foreach item $connections {
  lassign $item name pin target
  if {[lindex $target 0] eq "deferred"} {
    lappend deferred [list $name $pin [lindex $target 1]]
    continue
  }
  foreach term [spare_terms $name $pin] {
    attach $term [target_net $target]
  }
}
foreach item $rewires {
  lassign $item inst pin target
  attach [[eco_inst $inst] findITerm $pin] [target_net $target]
}
proc tie_high {name} {
  lassign [dict get $::chosen_way $name] master pins ties
  if {![llength $ties]} {
    return
  }
  set spare [dict get $::chosen $name]
  set group [dict get $::spare_group [$spare getName]]
  set tie [eco_inst spare_${group}_TIEHIx1_0]
  $tie setDoNotTouch 0
  set net [[$tie findITerm H] getNet]
  if {$net eq "NULL"} {
    set net [eco_net eco2_tie_high_$group]
    [$tie findITerm H] connect $net
  }
  foreach pin $ties {
    attach [$spare findITerm $pin] $net
  }
}
foreach name $eco_cells {
  tie_high $name
}

# Metal revision
# The bit's net leaves its own tie for the spare tie of the other level beside it.
set revision_lines {}
foreach item $revisions {
  lassign $item bit tie_name spare_name
  set tie [eco_inst $tie_name]
  set spare [eco_inst $spare_name]
  set output [$tie findITerm L]
  set net [$output getNet]
  $tie setDoNotTouch 0
  $spare setDoNotTouch 0
  $net setDoNotTouch 0
  $output disconnect
  [$spare findITerm H] connect $net
  dict set touched [$net getName] 1
  dict set used_names $spare_name 1
  lassign [center $tie] tx ty
  lassign [center $spare] sx sy
  lappend revision_lines [format "metal revision bit %d: %s moves from %s to %s, %.2f um away" $bit [$net getName] \
    $tie_name $spare_name [ord::dbu_to_microns [expr {abs($tx - $sx) + abs($ty - $sy)}]]]
}

# Clock, scan enable and chains of the new flops
proc nearest {inst filter} {
  lassign [center $inst] x y
  set best NULL
  set best_distance 0
  foreach other [$::block getInsts] {
    if {[dict exists $::used_names [$other getName]] || [string match spare_* [$other getName]] || ![{*}$filter $other]} {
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

# The register has no enable, so each flop takes the ungated leaf of the tree that clocks
# its nearest register.
proc on_free_leaf {inst} {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  expr {$clock ne "NULL" && [string match clknet_leaf_*_feed_clock_tree* [$clock getName]]}
}

proc next_link {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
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

# The chain of a flop, followed to its scan output through repeaters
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

set clock_lines {}
set chain_added [dict create]
foreach name $eco_cells {
  if {[dict get $eco_kinds $name] eq "flop"} {
    lappend deferred [list $name CLK clock_leaf] [list $name SE scan_enable]
  }
}
foreach item $deferred {
  lassign $item name pin kind
  set inst [dict get $chosen $name]
  switch $kind {
    clock_leaf {
      set neighbour [nearest $inst on_free_leaf]
      set net [[$neighbour findITerm CLK] getNet]
      lappend clock_lines [format "%s (%s) on %s, beside %s" $name [$inst getName] [$net getName] [$neighbour getName]]
    }
    scan_enable {
      set net [[[nearest $inst is_feed_link] findITerm SE] getNet]
    }
  }
  attach [$inst findITerm $pin] $net
}
foreach name $eco_cells {
  if {[dict get $eco_kinds $name] ne "flop"} {
    continue
  }
  set inst [dict get $chosen $name]
  # The new flop goes in after its nearest feed chain flop.
  set neighbour [nearest $inst is_feed_link]
  set link [next_link $neighbour]
  set net [$link getNet]
  attach [$inst findITerm SI] $net
  set own [[$inst findITerm QN] getNet]
  $link disconnect
  $link connect $own
  set chain [chain_of $inst]
  dict incr chain_added $chain
  lappend clock_lines [format "%s joins chain %d after %s" $name $chain [$neighbour getName]]
}

# Buffers on long nets
# The spares of one kind stand in groups far apart, so a net of the change can span the block.
# The loads of such a net are taken group by group, each group far from the driver gets a
# spare buffer of its own, and a weak driver of a long net gets a buffer beside it.
set buffer_lines {}
set buffer_count 0
proc term_point {term} {
  center [$term getInst]
}
# A buffer is any spare that passes its input on, the unused inputs low or tied high, the
# strong buffers first. One farther than 45 um from where it is wanted would lengthen the
# net it should shorten, so the net then goes without.
set buffer_ways {
  {BUFx6f_ASAP7_75t_L {a A} {}} {BUFx4f_ASAP7_75t_L {a A} {}} {BUFx2_ASAP7_75t_L {a A} {}}
  {OR2x2_ASAP7_75t_L {a A} {}} {AND2x2_ASAP7_75t_L {a A} {B}} {AO21x1_ASAP7_75t_L {a B} {}}
  {OR3x1_ASAP7_75t_L {a A} {}}
}
proc spare_buffer {point {reach 45.0}} {
  foreach ways [list [lrange $::buffer_ways 0 1] [lrange $::buffer_ways 2 end]] {
    set label eco2_buffer_[incr ::buffer_count]
    dict set ::eco_masters $label buf
    dict set ::eco_ways $label $ways
    dict set ::eco_kinds $label buffer
    dict set ::position $label $point
    if {[catch {choose $label}]} {
      continue
    }
    set spare [dict get $::chosen $label]
    if {[distance $point [center $spare]] > [ord::microns_to_dbu $reach]} {
      set master [[$spare getMaster] getName]
      dict lappend ::free $master $spare
      dict unset ::chosen $label
      dict unset ::used_names [$spare getName]
      set ::choice_lines [lrange $::choice_lines 0 end-1]
      continue
    }
    lappend ::eco_cells $label
    tie_high $label
    return $label
  }
  return ""
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc net_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
# A net of many loads spread wide becomes a tree: the loads are halved along the longer side
# and each half hangs on a buffer at its centre, down to four loads within 60 um.
proc split_tree {net terms} {
  set points [lmap term $terms {term_point $term}]
  if {[llength $terms] <= 4 || [net_span $points] <= [ord::microns_to_dbu 60.0]} {
    foreach term $terms {
      if {[$term getNet] ne $net} {
        $term disconnect
        $term connect $net
      }
    }
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $index}]]
  set sorted [lmap position $order {lindex $terms $position}]
  set half [expr {[llength $sorted] / 2}]
  set count 0
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set buffer [spare_buffer [mean_point [lmap term $part {term_point $term}]]]
    if {$buffer eq ""} {
      incr count [split_tree $net $part]
      continue
    }
    set out [eco_net ${buffer}_y]
    attach [lindex [spare_terms $buffer a] 0] $net
    [lindex [spare_terms $buffer ""] 0] connect $out
    incr count [expr {1 + [split_tree $out $part]}]
  }
  return $count
}

proc buffer_net {net} {
  set driver NULL
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[dict exists $::start_nets [$net getName]] && ![dict exists $::used_names [[$term getInst] getName]]} {
      continue
    } elseif {[[$term getMTerm] getName] in {SI SE CLK}} {
      continue
    } else {
      lappend loads $term
    }
  }
  if {$driver eq "NULL" || ![llength $loads]} {
    return
  }
  set origin [term_point $driver]
  # A net of many loads gets finer clusters, so that its root drives buffers alone.
  set many [expr {[llength $loads] >= 8}]
  set grid [ord::microns_to_dbu [expr {$many ? 50.0 : 80.0}]]
  set reach [ord::microns_to_dbu [expr {$many ? 40.0 : 60.0}]]
  set clusters [dict create]
  foreach term $loads {
    lassign [term_point $term] x y
    dict lappend clusters "[expr {$x / $grid}],[expr {$y / $grid}]" $term
  }
  set added 0
  set points [list $origin]
  foreach term $loads {
    lappend points [term_point $term]
  }
  if {[llength $loads] < 3 || [net_span $points] < [ord::microns_to_dbu 120.0]} {
    set clusters [dict create]
  }
  if {[llength $loads] >= 6 && [net_span $points] > [ord::microns_to_dbu 100.0]} {
    set clusters [dict create]
    set added [split_tree $net $loads]
  }
  dict for {key terms} $clusters {
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      lassign [term_point $term] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centroid [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
    if {[distance $origin $centroid] < $reach} {
      continue
    }
    set buffer [spare_buffer $centroid]
    if {$buffer eq ""} {
      continue
    }
    set out [eco_net ${buffer}_y]
    foreach term $terms {
      $term disconnect
      $term connect $out
    }
    attach [lindex [spare_terms $buffer a] 0] $net
    [lindex [spare_terms $buffer ""] 0] connect $out
    incr added
  }
  set points [list $origin]
  foreach term [$net getITerms] {
    lappend points [term_point $term]
  }
  # A net of 2.0 keeps its own loads as they were: the change hangs on a buffer beside the
  # driver as soon as it reaches beyond the driver's neighbourhood.
  set weak [regexp {x1_|xp|x1$} [[[$driver getInst] getMaster] getName]]
  set far 0
  foreach term [$net getITerms] {
    if {$term ne $driver && [dict exists $::used_names [[$term getInst] getName]] &&
        [distance $origin [term_point $term]] > [ord::microns_to_dbu 40.0]} {
      set far 1
    }
  }
  set start_net 0
  if {[dict exists $::start_nets [$net getName]]} {
    foreach term [$net getITerms] {
      if {$term ne $driver && ![dict exists $::used_names [[$term getInst] getName]]} {
        set start_net 1
      }
    }
  }
  if {($start_net && $far) || ($weak && [llength $points] > 2 && [net_span $points] > [ord::microns_to_dbu 60.0])} {
    set root [spare_buffer $origin]
    if {$root eq ""} {
      lappend ::buffer_lines "[$net getName]: no spare buffer within reach of its driver"
      return
    }
    set out [eco_net ${root}_y]
    # A scan link follows only a true buffer, so that every chain runs through flops,
    # buffers and inverters alone, as the hand-off's chain trace reads it.
    set true_buffer [string match BUF* [[[dict get $::chosen $root] getMaster] getName]]
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] in {SI SE CLK} && !$true_buffer} {
        continue
      }
      if {$term ne $driver && ([dict exists $::used_names [[$term getInst] getName]] || ![dict exists $::start_nets [$net getName]])} {
        $term disconnect
        $term connect $out
      }
    }
    attach [lindex [spare_terms $root a] 0] $net
    [lindex [spare_terms $root ""] 0] connect $out
    incr added
  }
  puts [format "buffering %s: %d loads, span %.0f um, %d buffers" [$net getName] [llength $loads] [ord::dbu_to_microns [expr {int([net_span $points])}]] $added]
  if {$added} {
    lappend ::buffer_lines [format "%s: %d spare buffers for %d loads of the change" [$net getName] $added [llength $loads]]
  }
}
set long_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [string match *tie* $name] || [string match clknet* $name]} {
    continue
  }
  if {![dict exists $start_nets $name] || ([dict exists $touched $name] && [llength [$net getITerms]] < 200)} {
    lappend long_nets $net
  }
}
foreach net $long_nets {
  buffer_net $net
}

# Routing of what changed
# Touched nets of 2.0 lose their wires and are routed again whole, as are the new nets.
proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The check exits 1 on a violation, so its line comes back as the error text.
proc router_violations {report} {
  catch {exec python3 scripts/router_violations.py $report} line
  return [lindex [split $line \n] 0]
}

set route_lines {}
proc route_changes {label} {
  global_route -end_incremental
  detailed_route -output_drc $::out_dir/$label.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set router_check [router_violations $::out_dir/$label.drc.rpt]
  puts $router_check
  lappend ::route_lines $router_check
  write_def $::out_dir/$label.def
  if {![string match "PASS *" $router_check]} {
    write_db $::out_dir/$label.failed.odb
    error "ECO: $router_check"
  }
  extract_as_signoff $::out_dir/$label.def $::out_dir/$label.spef
  read_spef -corner slow $::out_dir/$label.spef
  read_spef -corner fast $::out_dir/$label.spef
}

destroy_wires [dict keys $touched]
route_changes 11_eco2_route
set routed [eco_line "routed"]
puts $routed
write_db $out_dir/11_eco2_route.odb

# Hold repair on spares
# Timing is repaired with spare cells and wires alone: an endpoint short of the hold margin
# gets the nearest free delay cell, or failing that a buffer, in front of its pin.
set repair_lines {}
proc hold_round {round} {
  set ends [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0]
  set fixed 0
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name [$pin instance]]
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      continue
    }
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set kind ""
    foreach master {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
      if {[dict exists $::free $master] && [llength [dict get $::free $master]]} {
        set kind $master
        break
      }
    }
    if {$kind eq ""} {
      error "ECO: no spare delay cell left for $name"
    }
    set label eco2_hold_${round}_$fixed
    dict set ::eco_masters $label delay
    dict set ::eco_ways $label [list [list $kind {a A} {}]]
    dict set ::position $label [center $inst]
    choose $label
    set buffer [dict get $::chosen $label]
    set old [$term getNet]
    attach [$buffer findITerm A] $old
    $term disconnect
    set net [eco_net ${label}_y]
    [$buffer findITerm Y] connect $net
    $term connect $net
    dict set ::touched [$old getName] 1
    lappend ::eco_cells $label
    dict set ::eco_kinds $label hold
    lappend ::repair_lines [format "round %d: %s before %s/%s (hold slack %.1f ps)" $round [$buffer getName] $name \
      [get_property $pin lib_pin_name] [$end slack]]
    incr fixed
  }
  return $fixed
}
set rounds {}
for {set round 1} {$round <= 2 && [worst_slack -min] < 0} {incr round} {
  global_route -start_incremental
  if {![hold_round $round]} {
    break
  }
  destroy_wires [concat [dict keys $touched] [lmap label $eco_cells {expr {[string match eco2_hold_* $label] ? "${label}_y" : [continue]}}]]
  route_changes 11_eco2_round$round
  lappend rounds [eco_line "round $round"]
  puts [lindex $rounds end]
}

global_connect

set after [eco_line "after"]
puts $after

# Views
write_db $out_dir/12_eco2_final.odb
write_def $::env(ECO2_FINAL_DIR)/$::env(TOP).def
set fillers_all_vt {}
foreach cell $filler_cells {
  foreach suffix {L R SL} {
    lappend fillers_all_vt [regsub {_L$} $cell _$suffix]
  }
}
write_verilog -remove_cells [concat $fillers_all_vt [list $tap_cell]] $::env(ECO2_FINAL_DIR)/$::env(TOP).v

# Chains
set chains_in [open $::env(ECO2_CHAINS_IN)]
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

# Spares used and left
set used_file [open $out_dir/eco2.spares_used.txt w]
foreach line $choice_lines {
  puts $used_file $line
}
close $used_file
set left_file [open $out_dir/eco2.spares_left.txt w]
dict for {master spares} $free {
  puts $left_file [format "%-24s %4d  %s" $master [llength $spares] [join [lmap spare $spares {$spare getName}]]]
}
close $left_file

# Summary
set kinds [dict create]
foreach name $eco_cells {
  dict incr kinds [[[dict get $chosen $name] getMaster] getName]
}
set new_nets 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    incr new_nets
  }
}
set summary [open $out_dir/eco2.summary.txt w]
puts $summary "ECO 2 on release 2.0's final layout, metal only, both corners, functional mode"
puts $summary [format "spare cells used   %5d (%s)" [llength $eco_cells] $kinds]
puts $summary [format "nets of 2.0 routed again %d, new nets %d" [dict size $touched] $new_nets]
puts $summary [format "chains lengthened  %s" $chain_added]
foreach line [concat $revision_lines $clock_lines $buffer_lines $repair_lines $route_lines] {
  puts $summary $line
}
puts $summary $before
puts $summary $routed
foreach line $rounds {
  puts $summary $line
}
puts $summary $after
close $summary
set touched_file [open $out_dir/eco2.touched.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
