# Pin placement, sourced by the floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# South edge, west to east
set south {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend south lane${lane}_valid lane${lane}_ready lane${lane}_start lane${lane}_end
  lappend south {*}[bus lane${lane}_byte_valid 8] {*}[bus lane${lane}_data 64]
}
for {set port 0} {$port < 2} {incr port} {
  lappend south rec${port}_valid rec${port}_ready {*}[bus rec${port}_data 128]
}

# West edge, south to north
set west [list ahb_hsel {*}[bus ahb_htrans 2] ahb_hwrite {*}[bus ahb_hsize 3] ahb_hready]
lappend west {*}[bus ahb_haddr 12] {*}[bus ahb_hwdata 32] ahb_hreadyout ahb_hresp {*}[bus ahb_hrdata 32]
lappend west fabric_clk feed_clk fabric_rst_n feed_rst_n
lappend west scan_en {*}[bus scan_in 17] {*}[bus scan_out 17]

# South pins on M5 tracks, spread evenly under the core
set track 0.048
set track_offset 0.012
set edge_margin 2.0
set span [expr {$core_ux - $core_lx - 2 * $edge_margin}]
set south_pitch [expr {floor($span / ([llength $south] - 1) / $track) * $track}]
set south_start [expr {$core_lx + ($core_ux - $core_lx - $south_pitch * ([llength $south] - 1)) / 2}]
set south_start [expr {$track_offset + ceil(($south_start - $track_offset) / $track) * $track}]
set x $south_start
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x $die_ly] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

# West pins on M4 tracks, in the band below the table row
set table_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_2048x39] getHeight]]
set band_top [expr {[ord::dbu_to_microns [$core yMax]] - $table_height - $edge_margin}]
set band_bottom [expr {$core_ly + $edge_margin}]
set west_pitch [expr {min(1.44, floor(($band_top - $band_bottom) / ([llength $west] - 1) / $track) * $track)}]
set y [expr {$track_offset + ceil(($band_bottom - $track_offset) / $track) * $track}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list $die_lx $y] -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# Every port must have a place.
set placed [concat $south $west]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "the pin plan names [llength $placed] ports, the design has [llength [$block getBTerms]]"
}
puts [format "Pins: %d south at %.3f um, %d west at %.3f um" [llength $south] $south_pitch [llength $west] $west_pitch]
