# Floorplan of mazurka_ofd

source $::env(TECH_TCL)
foreach lef [concat $tech_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set tables {}
set rings {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { lappend tables $inst }
    fakeregfile_128x64 { lappend rings $inst }
  }
}
if {[llength $tables] != 16 || [llength $rings] != 4} {
  error "expected 16 tables and 4 rings, found [llength $tables] and [llength $rings]"
}

# Outline
# The synthesized cell area and the macros fill 52% of the core, 1.5 times as wide as tall.
set utilization 0.52
set aspect 1.5
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {floor(sqrt($core_target * $aspect) / $site_width) * $site_width}]
set rows [expr {round($core_target / $core_width / $row_height)}]

# The tables are flipped top to bottom and flush with the north edge, so their bottom edge must
# put the M4 pins on the M4 tracks (pitch 48 nm, offset 12 nm). The row count is moved to the
# nearest height that does that.
set margin 2.16
set table_master [[ord::get_db] findMaster fakeram7_2048x39]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
proc table_on_track {rows} {
  global margin row_height table_height
  set bottom_nm [expr {round(($margin + $rows * $row_height - $table_height) * 1000)}]
  expr {($bottom_nm - 32) % 48 == 0}
}
for {set step 0} {$step < 8} {incr step} {
  if {[table_on_track [expr {$rows + $step}]]} {
    set rows [expr {$rows + $step}]
    break
  }
  if {[table_on_track [expr {$rows - $step}]]} {
    set rows [expr {$rows - $step}]
    break
  }
}
set derived_width $core_width
set derived_rows $rows

# The RTL is frozen, so the outline is frozen with it: the core derived once from the frozen
# netlist in doc/plan.rst. A netlist whose area derives another outline stops the floorplan.
set core_width 442.476
set rows 1092
if {abs($derived_width - $core_width) > 1e-6 || $derived_rows != $rows} {
  error [format "the netlist derives a core of %.3f um by %d rows, not the frozen %.3f um by %d rows" \
    $derived_width $derived_rows $core_width $rows]
}
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_tech_settings
read_sdc $::env(SDC_FILE)
puts [format "Core: %.3f x %.3f um (%d rows), cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $rows $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Pins
source flow/pins.tcl

# Table row
# Pair k is bid table k at R180 (pins east), a channel, and ask table k at MX (pins west).
# The remainder of the rounding lands in the last channel, so that the row is flush east too.
set core_lx $margin
set core_ux [expr {$margin + $core_width}]
set table_y [expr {$margin + $core_height - $table_height}]
set channel [expr {floor(($core_width - 16 * $table_width) / 8 / $site_width) * $site_width}]
proc table_slot {name} {
  if {[regexp -nocase {(bid|ask)} $name -> side] && [regexp {\\?\[(\d+)\\?\]} $name -> bank]} {
    return [list [string tolower $side] $bank]
  }
  if {[regexp {\\?\[(\d+)\\?\]} $name -> index] && $index < 16} {
    return [list [expr {$index < 8 ? "bid" : "ask"}] [expr {$index % 8}]]
  }
  error "cannot tell the side and bank of table $name"
}
foreach inst $tables {
  lassign [table_slot [$inst getName]] side bank
  set pair_x [expr {$core_lx + $bank * (2 * $table_width + $channel)}]
  if {$side eq "bid"} {
    place_macro -macro_name [$inst getName] -location [list $pair_x $table_y] -orientation R180
  } elseif {$bank == 7} {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_ux - $table_width}] $table_y] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$pair_x + $table_width + $channel}] $table_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}
puts [format "Tables: channel %.3f um, last channel %.3f um" $channel \
  [expr {$core_width - 16 * $table_width - 7 * $channel}]]

# Rings
# Each ring sits above the middle of its lane's pins, a few rows up from the south edge.
# Its west edge is then snapped to 140 nm past a multiple of 144 nm, the common period of
# the M3 (36 nm) and M5 (48 nm) tracks, where rings 0 and 3 stood in run 006. An M3 track
# then runs 13 nm and an M5 track 16 nm inside the edge, both through the 24 nm M4 pins.
# With either one outside a pin the router reaches it from a via beyond the pin's end,
# next to the ring's own M4 supply pins, which left shorts to VDD and VSS at lane 1 in
# run 006 (M3 off) and at lane 2 in run 008 (M5 off).
set ring_master [[ord::get_db] findMaster fakeregfile_128x64]
set ring_width [ord::dbu_to_microns [$ring_master getWidth]]
set ring_y [expr {0.048 * ceil(($margin + 8.1) / 0.048)}]
set ring_period_nm 144
set ring_phase_nm 140
foreach inst $rings {
  if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "cannot tell the lane of ring [$inst getName]"
  }
  set first [ord::dbu_to_microns [[[$block findBTerm lane${lane}_valid] getBBox] xMin]]
  set last [ord::dbu_to_microns [[[$block findBTerm "lane${lane}_data\[63\]"] getBBox] xMin]]
  set centred_nm [expr {round(1000 * (($first + $last) / 2 - $ring_width / 2))}]
  set ring_nm [expr {$ring_phase_nm + $ring_period_nm * round(double($centred_nm - $ring_phase_nm) / $ring_period_nm)}]
  set ring_x [expr {$ring_nm / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $ring_x $ring_y] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "Ring %d at %.3f um (M3 phase %d nm, M5 phase %d nm)" $lane $ring_x [expr {$ring_nm % 36}] [expr {$ring_nm % 48}]]
}

# Keep-outs and taps
# The halo keeps rows 1.08 um off every macro, which leaves room for pin access on M4.
set halo 1.08
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Channel taps
# The tap command may leave rows under 14 um without a tap, as in a narrow table channel.
# Any such row that has none gets one at its west end here.
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] tap_x tap_y
    dict lappend taps_by_row $tap_y $tap_x
  }
}
set channel_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] >= 14.0} {
    continue
  }
  set has_tap 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap_x [dict get $taps_by_row [$box yMin]] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set has_tap 1
      }
    }
  }
  if {$has_tap} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "CHANNEL_TAP_$channel_taps"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr channel_taps
}
puts "Channel taps: $channel_taps"

# Power grid
source flow/pdn.tcl

write_db $::env(PNR_DIR)/1_floorplan.odb
