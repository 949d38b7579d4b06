# Spare cells in groups on a grid over the logic band, after global placement and scan stitch

source $::env(TECH_TCL)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/4_scan_stitch.odb
apply_tech_settings
source $::env(BLOCK_DIR)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Masters
# A spare of a don't-use cell is allowed only where the flow itself places that cell: scan
# flops, clock gates and hold buffers.
set own_cells [concat SDFH* ICG* $hold_buffer_cells]
foreach {master count} $spare_group {
  if {[$db findMaster $master] eq "NULL"} {
    error "spare master $master is not in the libraries"
  }
  if {[lsearch -exact $dont_use_cells $master] >= 0} {
    set allowed 0
    foreach pattern $own_cells {
      if {[string match $pattern $master]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      error "spare master $master is a don't-use cell"
    }
  }
}

# Band
# The band runs from the core's south edge to the table row. Rings and their halos are
# obstacles, and a group whose grid point falls on one moves to the nearest free rows.
set core [$block getCoreArea]
set band_lx [ord::dbu_to_microns [$core xMin]]
set band_ux [ord::dbu_to_microns [$core xMax]]
set band_ly [ord::dbu_to_microns [$core yMin]]
set band_uy [ord::dbu_to_microns [$core yMax]]
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [ord::dbu_to_microns [$box xMin]]
  set ly [ord::dbu_to_microns [$box yMin]]
  set ux [ord::dbu_to_microns [$box xMax]]
  set uy [ord::dbu_to_microns [$box yMax]]
  if {[[$inst getMaster] getName] eq $table_master} {
    set band_uy [expr {min($band_uy, $ly - $macro_halo)}]
  } else {
    lappend obstacles [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] \
      [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
  }
}

proc blocked {x y width height} {
  global obstacles
  foreach box $obstacles {
    lassign $box lx ly ux uy
    if {$x < $ux && $x + $width > $lx && $y < $uy && $y + $height > $ly} {
      return 1
    }
  }
  return 0
}

# Group size
set group_width 0.0
set input_count 0
foreach {master count} $spare_group {
  set cell [$db findMaster $master]
  set group_width [expr {$group_width + $count * [ord::dbu_to_microns [$cell getWidth]]}]
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr input_count $count
    }
  }
}
set tie_count [expr {int(ceil(double($input_count) / $spare_tie_fanout))}]
set tie_width [ord::dbu_to_microns [[$db findMaster $spare_tie_cell] getWidth]]
set group_width [expr {$group_width + $tie_count * $tie_width}]
set group_rows $spare_group_rows
set cluster_width [expr {$group_width / $group_rows * 1.25}]
set cluster_height [expr {$group_rows * $row_height}]

# Groups
# Each group's cells are laid in a short cluster centred on its grid point; detailed placement
# then legalizes them with the rest.
lassign $spare_grid columns grid_rows
set pitch_x [expr {($band_ux - $band_lx) / $columns}]
set pitch_y [expr {($band_uy - $band_ly) / $grid_rows}]
set list [open $::env(PNR_DIR)/spares.txt w]
puts $list "# group instance master x_um y_um"
set created 0
set group 0
set centres {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$band_lx + ($column + 0.5) * $pitch_x - $cluster_width / 2}]
    set y [expr {$band_ly + ($row + 0.5) * $pitch_y - $cluster_height / 2}]
    set y [expr {$band_ly + round(($y - $band_ly) / $row_height) * $row_height}]
    set base_y $y
    set step 0
    while {[blocked $x $y $cluster_width $cluster_height]
           || $y < $band_ly || $y + $cluster_height > $band_uy} {
      incr step
      if {$step > 800} {
        error "no free place for spare group $group"
      }
      set offset [expr {(($step + 1) / 2) * $row_height}]
      set y [expr {$step % 2 ? $base_y - $offset : $base_y + $offset}]
    }
    lappend centres [list $group [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_height / 2}]]

    # Cells and their inputs
    set cells {}
    foreach {master count} $spare_group {
      regsub {_ASAP7_75t_\w+$} $master {} short
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list [format "spare_%02d_%s_%d" $group $short $index] $master]
      }
    }
    set inputs {}
    set untouched {}
    set slot_x $x
    set slot_row 0
    foreach entry $cells {
      lassign $entry name master
      set cell [$db findMaster $master]
      set inst [odb::dbInst_create $block $cell $name]
      set width [ord::dbu_to_microns [$cell getWidth]]
      if {$slot_x + $width > $x + $cluster_width} {
        set slot_x $x
        incr slot_row
      }
      $inst setLocation [ord::microns_to_dbu $slot_x] [ord::microns_to_dbu [expr {$y + $slot_row * $row_height}]]
      $inst setPlacementStatus PLACED
      puts $list [format "%d %s %s %.3f %.3f" $group $name $master $slot_x [expr {$y + $slot_row * $row_height}]]
      set slot_x [expr {$slot_x + $width}]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          lappend inputs $term
        }
      }
      if {![string match SDFH* $master]} {
        lappend untouched $inst
      }
      incr created
    }

    # Tie cells
    # Every input is tied low, at most spare_tie_fanout to a tie cell, and outputs stay open.
    # Flops and clock gates are tied too, so they hold still and take no clock.
    for {set tie 0} {$tie < $tie_count} {incr tie} {
      set name [format "spare_%02d_TIELO_%d" $group $tie]
      set inst [odb::dbInst_create $block [$db findMaster $spare_tie_cell] $name]
      $inst setLocation [ord::microns_to_dbu $slot_x] [ord::microns_to_dbu [expr {$y + $slot_row * $row_height}]]
      $inst setPlacementStatus PLACED
      lappend untouched $inst
      puts $list [format "%d %s %s %.3f %.3f" $group $name $spare_tie_cell $slot_x [expr {$y + $slot_row * $row_height}]]
      set slot_x [expr {$slot_x + $tie_width}]
      set net [odb::dbNet_create $block [format "spare_%02d_tie_%d" $group $tie]]
      [$inst findITerm [lindex $tie_low_cell 1]] connect $net
      foreach term [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
        $term connect $net
      }
      lappend untouched $net
      incr created
    }
    foreach object $untouched {
      $object setDoNotTouch 1
    }
    incr group
  }
}
close $list

# Revision ties
# The metal revision's tie cells go beside the group nearest to them, where a metal-only
# change finds a tie cell of the other level.
set rev_ties {}
foreach inst [$block getInsts] {
  if {[string match $spare_rev_ties [string map {\\ {}} [$inst getName]]]} {
    lappend rev_ties $inst
  }
}
if {[llength $rev_ties] == 0} {
  error "no revision tie cells match $spare_rev_ties"
}
set sum_x 0.0
set sum_y 0.0
foreach inst $rev_ties {
  lassign [$inst getLocation] cell_x cell_y
  set sum_x [expr {$sum_x + [ord::dbu_to_microns $cell_x]}]
  set sum_y [expr {$sum_y + [ord::dbu_to_microns $cell_y]}]
}
set tie_x [expr {$sum_x / [llength $rev_ties]}]
set tie_y [expr {$sum_y / [llength $rev_ties]}]
set nearest ""
set nearest_distance 1e9
foreach centre $centres {
  lassign $centre centre_group centre_x centre_y
  set distance [expr {hypot($centre_x - $tie_x, $centre_y - $tie_y)}]
  if {$distance < $nearest_distance} {
    set nearest $centre
    set nearest_distance $distance
  }
}
lassign $nearest tie_group centre_x centre_y
set slot_x [expr {$centre_x - $cluster_width / 2}]
set slot_y [expr {$centre_y + $cluster_height / 2}]
# Each revision bit gets a spare tie cell of the other level beside its own, so that a
# metal-only revision moves the bit's net from one to the other.
set tie_high [lindex $tie_high_cell 0]
set tie_low [lindex $tie_low_cell 0]
set bit 0
foreach inst $rev_ties {
  $inst setLocation [ord::microns_to_dbu $slot_x] [ord::microns_to_dbu $slot_y]
  $inst setDoNotTouch 1
  set slot_x [expr {$slot_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  set other [expr {[[$inst getMaster] getName] eq $tie_low ? $tie_high : $tie_low}]
  set spare [odb::dbInst_create $block [$db findMaster $other] [format "revision_spare_%d" $bit]]
  $spare setLocation [ord::microns_to_dbu $slot_x] [ord::microns_to_dbu $slot_y]
  $spare setPlacementStatus PLACED
  $spare setDoNotTouch 1
  set slot_x [expr {$slot_x + [ord::dbu_to_microns [[$spare getMaster] getWidth]]}]
  incr bit
}
puts [format "Revision ties: %d cells moved %.1f um to spare group %d, each with a spare tie cell of the other level" \
  [llength $rev_ties] $nearest_distance $tie_group]

# Coverage
# The farthest point of the band from its nearest group, on a 1 um grid less the obstacles
set farthest 0.0
for {set px $band_lx} {$px <= $band_ux} {set px [expr {$px + 1.0}]} {
  for {set py $band_ly} {$py <= $band_uy} {set py [expr {$py + 1.0}]} {
    if {[blocked $px $py 0 0]} {
      continue
    }
    set best 1e9
    foreach centre $centres {
      lassign $centre centre_group centre_x centre_y
      set best [expr {min($best, hypot($centre_x - $px, $centre_y - $py))}]
    }
    set farthest [expr {max($farthest, $best)}]
  }
}
global_connect
puts [format "Spare cells: %d in %d groups of %d (%d tie cells each), band %.1f to %.1f um, farthest point %.1f um from a group" \
  $created $group [expr {$created / $group}] $tie_count $band_ly $band_uy $farthest]
if {$farthest > $spare_reach} {
  error [format "a point of the band lies %.1f um from its nearest spare group, more than %.1f um" $farthest $spare_reach]
}

write_db $::env(PNR_DIR)/4_spares.odb
write_def $::env(PNR_DIR)/4_spares.def
