# geneseo-trk revision 2, the functional ECO on release 1.2: the same limits as the full chip

kind = "block"
kit = "ihp-sg13g2"

# planned cells: the estimate of 31,000, corrected to the about 60,000 that two
# lanes, the smallest setting, measure after synthesis
cells = 62000

[limits]
# 2% per rail at 1.25 times the load is 1.6% at the workload's own load
ir_drop_pct = 1.6

[routing]
# all seven metals may be used
top_layer = "TopMetal2"

[decks]
# the hand-off GDS is filled
density = true

[timing]
# one core_clk period bounds every crossing and asynchronous input
max_delay_ns = 7.5

# functional clocks, 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "smp_clk"
modes = ["func", "capture", "mbist"]
period_ns = 12.219
uncertainty_ns = [0.05, 0.367]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample port against its forwarded clock
[[timing.port]]
name = "smp_data*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 5.5]

# the sample pads carry scan_in in shift
[[timing.port]]
name = "smp_data*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]

# tap
[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 22.0]

# board load on every output
[[timing.port]]
name = "scan_out*"
load_ff = 10000

# TDO must float outside its shift states, and the kit's tri-state pads are
# characterized up to 10 pF with their own bond-pad wiring, so its board load is 8 pF
[[timing.port]]
name = "tdo"
load_ff = 8000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# 16 channels at 81.84 Msps
[[goal]]
figure = "bench_channel_msps"
min = 1309.44

# outline at RTL freeze: a square core at 53% utilization of the final design
# (cells after the clock tree and repair, and the nine macros, over the whole
# core) inside the pad ring, bond pads and seal ring
[[goal]]
figure = "die_area_um2"
min = 7000000
max = 7250000
