# Picture of a placed or routed layout, run by openroad

source $::env(TECH_TCL)
foreach lef [concat $tech_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, without the grid. A routed picture adds the signal wires on M2 to M7.
set layers {M1}
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  set layers {M1 M2 M3 M4 M5 M6 M7}
}
set options {}
foreach layer $layers {
  lappend options -display_option [list Layers/$layer true]
}
save_image -width 2000 \
  -display_option {Layers/* false} \
  {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_FILE)
