# Floorplan of mazurka_ofd: outline, pins, table row, rings and keep-outs

set block [ord::get_db_block]
set tables {}
set rings {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $table_master} {
    lappend tables $inst
  } elseif {$master_name eq $ring_master} {
    lappend rings $inst
  }
}
if {[llength $tables] != $table_count || [llength $rings] != $ring_count} {
  error "expected $table_count tables and $ring_count rings, found [llength $tables] and [llength $rings]"
}

# Outline
# The synthesized cell area and the macros fill 52% of the core, 1.5 times as wide as tall.
# The die must also stay within the specification's 134,000 um2. Where 52% would give a larger
# die, the core is the largest of the same aspect that fits, and utilization rises above 52%.
set utilization 0.52
set aspect 1.5
set die_area_limit 134000.0
set margin 2.16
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
set core_side [expr {sqrt($core_target / $aspect)}]
if {($aspect * $core_side + 2 * $margin) * ($core_side + 2 * $margin) > $die_area_limit} {
  set b [expr {2 * $margin * ($aspect + 1)}]
  set c [expr {4 * $margin * $margin - $die_area_limit}]
  set core_side [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
  set core_target [expr {$aspect * $core_side * $core_side}]
}
set core_width [expr {floor(sqrt($core_target * $aspect) / $site_width) * $site_width}]
set rows [expr {round($core_target / $core_width / $row_height)}]

# The tables are flipped top to bottom and flush with the north edge, so their bottom edge must
# put the M4 pins on the M4 tracks (pitch 48 nm, offset 12 nm). The row count is moved to the
# nearest height that does that and keeps the die within its limit.
set table_width [ord::dbu_to_microns [[[ord::get_db] findMaster $table_master] getWidth]]
set table_height [ord::dbu_to_microns [[[ord::get_db] findMaster $table_master] getHeight]]
proc table_on_track {rows} {
  global margin row_height table_height core_width die_area_limit
  set bottom_nm [expr {round(($margin + $rows * $row_height - $table_height) * 1000)}]
  set die_area [expr {($core_width + 2 * $margin) * ($rows * $row_height + 2 * $margin)}]
  expr {($bottom_nm - 32) % 48 == 0 && $die_area <= $die_area_limit}
}
set found 0
for {set step 0} {$step < 8} {incr step} {
  if {[table_on_track [expr {$rows + $step}]]} {
    set rows [expr {$rows + $step}]
    set found 1
    break
  }
  if {[table_on_track [expr {$rows - $step}]]} {
    set rows [expr {$rows - $step}]
    set found 1
    break
  }
}
if {!$found} {
  error "no row count near $rows puts the tables on the M4 tracks within the die limit"
}
set core_height [expr {$rows * $row_height}]
start_floorplan $core_width $rows $margin
puts [format "Core: %.3f x %.3f um (%d rows), cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $rows $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Pins
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]

# South pins on M5 tracks, spread evenly under the core
set track 0.048
set track_offset 0.012
set edge_margin 2.0
set span [expr {$core_ux - $core_lx - 2 * $edge_margin}]
set south_pitch [expr {floor($span / ([llength $south_pins] - 1) / $track) * $track}]
set south_start [expr {$core_lx + ($core_ux - $core_lx - $south_pitch * ([llength $south_pins] - 1)) / 2}]
set south_start [expr {$track_offset + ceil(($south_start - $track_offset) / $track) * $track}]
set x $south_start
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list $x $die_ly] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

# Table row
# Pair k is bid table k at R180 (pins east), a channel, and ask table k at MX (pins west).
# The remainder of the rounding lands in the last channel, so that the row is flush east too.
set core_lx $margin
set core_ux [expr {$margin + $core_width}]
set table_y [expr {$margin + $core_height - $table_height}]
set pairs [expr {$table_count / 2}]
set channel [expr {floor(($core_width - $table_count * $table_width) / $pairs / $site_width) * $site_width}]
proc table_slot {name} {
  global pairs table_count
  if {[regexp -nocase {(bid|ask)} $name -> side] && [regexp {\\?\[(\d+)\\?\]} $name -> bank]} {
    return [list [string tolower $side] $bank]
  }
  if {[regexp {\\?\[(\d+)\\?\]} $name -> index] && $index < $table_count} {
    return [list [expr {$index < $pairs ? "bid" : "ask"}] [expr {$index % $pairs}]]
  }
  error "cannot tell the side and bank of table $name"
}
foreach inst $tables {
  lassign [table_slot [$inst getName]] side bank
  set pair_x [expr {$core_lx + $bank * (2 * $table_width + $channel)}]
  if {$side eq "bid"} {
    place_macro -macro_name [$inst getName] -location [list $pair_x $table_y] -orientation R180
  } elseif {$bank == $pairs - 1} {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_ux - $table_width}] $table_y] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$pair_x + $table_width + $channel}] $table_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}
puts [format "Tables: channel %.3f um, last channel %.3f um" $channel \
  [expr {$core_width - $table_count * $table_width - ($pairs - 1) * $channel}]]

# Rings
# Each ring sits above the middle of its lane's pins, a few rows up from the south edge.
# Its west edge is then snapped to 140 nm past a multiple of 144 nm, the common period of
# the M3 (36 nm) and M5 (48 nm) tracks, where rings 0 and 3 stood in run 006. An M3 track
# then runs 13 nm and an M5 track 16 nm inside the edge, both through the 24 nm M4 pins.
# With either one outside a pin the router reaches it from a via beyond the pin's end,
# next to the ring's own M4 supply pins, which left shorts to VDD and VSS at lane 1 in
# run 006 (M3 off) and at lane 2 in run 008 (M5 off).
set ring_width [ord::dbu_to_microns [[[ord::get_db] findMaster $ring_master] getWidth]]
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

# Clock pin height
# The registers spread evenly over the band's free area, so their centroid lies at its
# centroid: the band below the table row, less the rings and their halos.
set band_top [expr {[ord::dbu_to_microns [$core yMax]] - $table_height - $macro_halo}]
set free_area [expr {($core_ux - $core_lx) * ($band_top - $core_ly)}]
set free_moment [expr {$free_area * ($band_top + $core_ly) / 2}]
foreach inst $rings {
  set box [$inst getBBox]
  set ring_ly [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
  set ring_uy [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
  set ring_area [expr {([ord::dbu_to_microns [$box dx]] + 2 * $macro_halo) * ($ring_uy - $ring_ly)}]
  set free_area [expr {$free_area - $ring_area}]
  set free_moment [expr {$free_moment - $ring_area * ($ring_uy + $ring_ly) / 2}]
}
set west_anchor_y [expr {$free_moment / $free_area}]
puts [format "Clock pin height: %.3f um, the centroid of %.0f um2 of free band" $west_anchor_y $free_area]

# West pins on M4 tracks, in the band below the table row
# The anchor pin goes on the track nearest its height, and the pitch shrinks where the pins
# below it would not fit above the band's bottom.
set band_top [expr {[ord::dbu_to_microns [$core yMax]] - $table_height - $edge_margin}]
set band_bottom [expr {$core_ly + $edge_margin}]
set anchor_index [lsearch -exact $west_pins $west_anchor_pin]
if {$anchor_index < 0} {
  error "the west anchor pin $west_anchor_pin is not among the west pins"
}
set anchor_y [expr {$track_offset + round(($west_anchor_y - $track_offset) / $track) * $track}]
set above [expr {[llength $west_pins] - 1 - $anchor_index}]
set west_pitch 1.44
if {$anchor_index > 0} {
  set west_pitch [expr {min($west_pitch, floor(($anchor_y - $band_bottom) / $anchor_index / $track) * $track)}]
}
if {$above > 0} {
  set west_pitch [expr {min($west_pitch, floor(($band_top - $anchor_y) / $above / $track) * $track)}]
}
if {$west_pitch < 2 * $track} {
  error [format "the west pins do not fit around %s at %.3f um" $west_anchor_pin $anchor_y]
}
set y [expr {$anchor_y - $anchor_index * $west_pitch}]
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list $die_lx $y] -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# Every port must have a place.
set placed [concat $south_pins $west_pins]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "the pin plan names [llength $placed] ports, the design has [llength [$block getBTerms]]"
}
puts [format "Pins: %d south at %.3f um, %d west at %.3f um, %s at %.3f um" [llength $south_pins] $south_pitch \
  [llength $west_pins] $west_pitch $west_anchor_pin $anchor_y]

# Keep-outs
# The halo keeps rows 1.08 um off every macro, which leaves room for pin access on M4. The
# tap command that follows cuts the rows by it.
set halo $macro_halo
