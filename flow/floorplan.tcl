# Floorplan, pins, macros, taps and power grid

source $::env(TECH_TCL)
foreach lef [concat $tech_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source $::env(BLOCK_DIR)/setup.tcl

# Core and die, tracks, set-up and constraints
# The block's floorplan calls this once it has derived its outline, ahead of its pins and
# macros. The die is the core with the given margin on every side.
proc start_floorplan {core_width rows margin} {
  global site_name row_height
  set core_height [expr {$rows * $row_height}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  uplevel #0 {
    source $platform_dir/openRoad/make_tracks.tcl
    apply_tech_settings
    read_sdc $::env(SDC_FILE)
  }
}

# Outline, pins, macros and keep-outs of the block
source $::env(BLOCK_DIR)/floorplan.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Channel taps
# The tap command may leave rows under 14 um without a tap, as in a narrow channel between
# macros. Any such row that has none gets one at its west end here.
set block [ord::get_db_block]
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
