# Filler cells, supplies and the final views

source $::env(TECH_TCL)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/9_eco.odb
apply_tech_settings

# Fill
# The filler placer matches each gap's threshold voltage to its neighbours, so every
# filler is offered in the three flavours.
set fillers_all_vt {}
foreach cell $filler_cells {
  foreach suffix {L R SL} {
    lappend fillers_all_vt [regsub {_L$} $cell _$suffix]
  }
}
filler_placement $fillers_all_vt
global_connect
check_placement

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fillers_all_vt [[$inst getMaster] getName]] >= 0} {
    incr fillers
  }
}
puts "Filler cells: $fillers"

# Final views
# Fillers and taps hold no logic, so the netlist leaves them out. The DEF keeps them.
write_db $::env(PNR_DIR)/10_final.odb
write_verilog -remove_cells [concat $fillers_all_vt [list $tap_cell]] $::env(FINAL_DIR)/$::env(TOP).v
write_def $::env(FINAL_DIR)/$::env(TOP).def
