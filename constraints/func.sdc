# Mazurka-OFD, functional mode (times in ps, loads in fF)

# Clocks
set feed_period 943
set fabric_period 2500

# feed_clk
create_clock -name feed_clk -period $feed_period [get_ports feed_clk]
set_clock_uncertainty -setup 28 [get_clocks feed_clk]
set_clock_uncertainty -hold 8 [get_clocks feed_clk]

# fabric_clk
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Clock slew
# Every clock pin sees at most 75 ps at the slow corner: there a scan flop's clock-to-output
# is 10 ps later than at the 20 ps of a near leaf, a third of the skew target
# (doc/plan.rst, Clock slew).
set_max_transition 75 -clock_path [all_clocks]

# Mode
# Scan shift is off in functional mode, so every scan mux passes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The tables and rings have typical views only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# Port budgets count from the mean clock arrival at the registers, which the sign-off
# command's sdc.tcl measures. It is found by SIGNOFF_HOME, or else by the command on PATH.
if {[info exists ::env(SIGNOFF_HOME)]} {
  set signoff_home $::env(SIGNOFF_HOME)
} else {
  foreach folder [split $::env(PATH) :] {
    set command [file join $folder signoff]
    if {[file executable $command]} {
      break
    }
  }
  while {[file type $command] eq "link"} {
    set command [file join [file dirname $command] [file readlink $command]]
  }
  set signoff_home [file dirname [file dirname $command]]
}
source [file join $signoff_home sdc.tcl]

set feed_arrival [at_mean_arrival feed_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

# feed_clk interfaces

# Lanes
set lane_inputs [get_ports {lane*_valid lane*_start lane*_end lane*_byte_valid* lane*_data*}]
set_input_delay {*}$feed_arrival -max 380 $lane_inputs
set_input_delay {*}$feed_arrival -min 0 $lane_inputs
set_output_delay {*}$feed_arrival -max 420 [get_ports lane*_ready]
set_output_delay {*}$feed_arrival -min 0 [get_ports lane*_ready]

# Record ports
set_input_delay {*}$feed_arrival -max 380 [get_ports rec*_ready]
set_input_delay {*}$feed_arrival -min 0 [get_ports rec*_ready]
set record_outputs [get_ports {rec*_valid rec*_data*}]
set_output_delay {*}$feed_arrival -max 420 $record_outputs
set_output_delay {*}$feed_arrival -min 0 $record_outputs

# Scan, feed chains
set feed_scan_in {}
set feed_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend feed_scan_in [get_ports "scan_in\[$chain\]"]
  lappend feed_scan_out [get_ports "scan_out\[$chain\]"]
}
set feed_half [expr {0.5 * $feed_period}]
set_input_delay {*}$feed_arrival -max $feed_half [concat [get_ports scan_en] $feed_scan_in]
set_input_delay {*}$feed_arrival -min 0 [concat [get_ports scan_en] $feed_scan_in]
set_output_delay {*}$feed_arrival -max $feed_half $feed_scan_out
set_output_delay {*}$feed_arrival -min 0 $feed_scan_out

# fabric_clk interfaces

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_arrival -max 1250 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1250 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# Scan, fabric chain
# Chain 16 shifts on fabric_clk, so its ports take half of that clock's period.
set fabric_half [expr {0.5 * $fabric_period}]
set_input_delay {*}$fabric_arrival -max $fabric_half [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_arrival -max $fabric_half [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[16]}]

# Resets
set reset_ports [get_ports {feed_rst_n fabric_rst_n}]
# Both resets are asynchronous at their ports and reach only the first stage of their synchronizer, so only the wire is bounded.
set_max_delay 943 -ignore_clock_latency -from $reset_ports
# No hold check from an asynchronous reset port, for the same reason.
set_false_path -hold -from $reset_ports

# Crossings
# The bridge's request, acknowledge and reset states pass two-stage synchronizers, and its address
# and data words are held while these are high, so each direction is bounded to one feed period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks feed_clk]
# The same bound from the feed side to the fabric side.
set_max_delay 943 -ignore_clock_latency -from [get_clocks feed_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so hold between their edges means nothing.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks feed_clk]
# The same for the other direction.
set_false_path -hold -from [get_clocks feed_clk] -to [get_clocks fabric_clk]
