# royston_ser: the specification's limits

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# clocks, functional mode
[[timing.clock]]
name = "clk_lane"
modes = ["func"]
period_ns = 0.83334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fec"
modes = ["func"]
period_ns = 1.66667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 3.33334
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# clocks, scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets, functional mode
[[timing.port]]
name = "grp_*"
modes = ["func"]
input_ns = [0.0, 1.65]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "align_strobe"
modes = ["func"]
input_ns = [0.0, 0.375]

# sustained throughput: one frame every 8 clk_smp cycles
[[goal]]
figure = "bench_frame_interval_smp"
max = 8.0

# outline fixed at RTL freeze: die 156.816 x 99.630 um, 53% starting utilization, 1.6:1 core
[[goal]]
figure = "die_area_um2"
max = 15624
