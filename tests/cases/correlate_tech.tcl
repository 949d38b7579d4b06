# Layer capacitance and stage margins of the correlation cases

set setup_margin(synth) 75
set setup_margin(place) 47
set setup_margin(cts) 28
set setup_margin(grt) 19
set setup_margin(drt) 9

proc apply_tech_settings {} {
  set_layer_rc -layer M2 -resistance 0.046 -capacitance 0.18
  set_layer_rc -layer M3 -resistance 0.036 -capacitance 0.15
  set_layer_rc -layer M4 -resistance 0.020 -capacitance 0.19
  set_layer_rc -via V2 -resistance 0.0172
}
