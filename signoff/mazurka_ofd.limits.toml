# Mazurka-OFD sign-off limits, from the specification

kind = "block"
kit = "asap7"

# about 50,000 placed cells; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 3.5
macro_mw.fakeregfile_128x64 = 1.2

[timing]
max_delay_ns = 0.943

# clocks
[[timing.clock]]
name = ["feed_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["feed_clk", "fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets
[[timing.port]]
name = ["lane*", "rec*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload, all four lanes
[[goal]]
figure = "bench_messages_per_cycle"
min = 1.8

# outline at the 52% starting utilization of the frozen netlist (core 442.476 by 294.840 um,
# 2.16 um margin), rounded up
[[goal]]
figure = "die_area_um2"
max = 134000
