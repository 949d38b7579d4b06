# Picture of the ECO's routed layout with its new cells marked, run by openroad

source $::env(TECH_TCL)
foreach lef [concat $tech_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The cells that the ECO added go in the first highlight group.
set list [open $::env(PICTURE_CELLS)]
set block [ord::get_db_block]
set marked 0
while {[gets $list line] >= 0} {
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "picture: no cell [lindex $line 0] in $::env(PICTURE_DEF)"
  }
  gui::highlight_inst [$inst getName] 0
  incr marked
}
close $list
puts "picture: $marked cells marked"

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend options -display_option [list Layers/$layer true]
}
save_image -width 2000 \
  -display_option {Layers/* false} \
  {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
