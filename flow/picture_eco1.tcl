# Picture of the ECO's layout with its new cells marked, run by openroad

source $::env(TECH_TCL)
foreach lef [concat $tech_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The cells that the ECO added
set list [open $::env(PICTURE_CELLS)]
set block [ord::get_db_block]
set marked 0
set centers {}
while {[gets $list line] >= 0} {
  set name [lindex [split $line " "] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name in $::env(PICTURE_DEF)"
  }
  lappend centers [$inst getBBox]
  incr marked
}
close $list
puts "picture: $marked cells marked"

# The viewer's highlight does not show in a saved image, so the marks are drawn afterwards
# from each cell's centre in pixels of the picture, whose area is the die.
set die [$block getDieArea]
set width 2000
set scale [expr {double($width) / [$die dx]}]
set marks [open $::env(PICTURE_MARKS) w]
foreach box $centers {
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale}]
  set y [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale}]
  puts $marks [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 5}] $y]
}
close $marks

# The cells alone, without wires, so that the marked ones show.
save_image -width $width \
  -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
