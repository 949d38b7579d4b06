# Scan stitch by location, after the first global placement

source $::env(TECH_TCL)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/3_global_place.odb
apply_tech_settings

set block [ord::get_db_block]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A first synchronizer stage takes its D from a port or from a flop of the other clock.
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_port [[$inst findITerm CLK] getNet]] ne $clock}]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Flops by clock
set flops(feed_clk) {}
set flops(fabric_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    error "[$inst getName] is clocked by '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $x $y $inst]
}

# Order
# Each chain takes a band of flops by height, runs east along its lower half and back
# west along its upper half, so both of its ends lie near the scan pins on the west edge.
proc serpentine {band} {
  set by_height [lsort -integer -index 1 $band]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -integer -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $by_height $half end]]
  return [lmap entry [concat $lower $upper] {lindex $entry 2}]
}
set chains {}
set feed_sorted [lsort -integer -index 1 $flops(feed_clk)]
set feed_count [llength $feed_sorted]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $feed_count / 16}]
  set last [expr {($chain + 1) * $feed_count / 16 - 1}]
  lappend chains [list $chain feed_clk [serpentine [lrange $feed_sorted $first $last]]]
}
lappend chains [list 16 fabric_clk [serpentine $flops(fabric_clk)]]

# Stitch
set report [open $::env(PNR_DIR)/4_scan_stitch.chains.txt w]
puts $report [format "%-6s %-11s %7s  %s" chain clock flops "last flop"]
foreach entry $chains {
  lassign $entry chain clock members
  if {[llength $members] < 2} {
    error "chain $chain on $clock has [llength $members] flops"
  }

  # No chain may end on a first synchronizer stage, whose output must not reach a port.
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0 && [first_stage [lindex $members $index] $clock]} {incr index -1} {}
  if {$index < 0} {
    error "chain $chain holds only first synchronizer stages"
  }
  if {$index != $end} {
    set keep [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $keep
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # The port was tied low until now; its tie cell goes with the old net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach term [$tied getITerms] {
      if {![$term isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set tie [driver_of $tied]
      if {$tie ne "NULL"} {
        odb::dbInst_destroy [$tie getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts $report [format "%-6d %-11s %7d  %s" $chain $clock [llength $members] [[lindex $members end] getName]]
}
close $report
puts "Scan stitch: [llength $chains] chains, $feed_count flops on feed_clk, [llength $flops(fabric_clk)] on fabric_clk"

write_db $::env(PNR_DIR)/4_scan_stitch.odb
write_def $::env(PNR_DIR)/4_scan_stitch.def
