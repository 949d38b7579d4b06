# Layer settings that let signals onto the power-only M8 and M9
set signal_layers M2-M9
set clock_layers M4-M7
proc apply_tech_settings {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
