create_clock -name feed_clk -period 943 [get_ports feed_clk]
set_input_delay -clock feed_clk 380 [get_ports {lane0_valid scan_en}]
set_output_delay -clock feed_clk 420 [get_ports rec0_valid]
