# Layer settings as the technology set-up writes them
set signal_layers M2-M7
set clock_layers M4-M7
proc apply_tech_settings {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Keep-outs and spare cells, a small grid over the cut-down band
set macro_halo 1.08
set spare_grid {4 2}
set spare_reach 65.0
set spare_group {
  SDFHx1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 1
  TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 4
set spare_rev_ties u_config.u_rev_tie.*
