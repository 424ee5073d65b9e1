kind = "block"
kit = "asap7"
cells = 66000                       # twice the 33,000 that the full-size netlist gives at TAPS 8, the largest allowed value

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7

[power.macro_mw]
fakeram_256x128 = 3.0               # coefficient table
fakeregfile_64x64 = 2.5             # delay line
fakeram_256x64 = 2.0                # sequence buffer

# clocks, bound wherever the SDC defines them
[[timing.clock]]
name = ["clk_hs"]
modes = ["func_hs", "func_ls", "scan_shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ls"]
modes = ["func_hs", "func_ls", "scan_shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func_hs", "func_ls", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.250]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.250]

# scan capture binds the same clocks; optional, since a configuration without a scan_capture mode has none to bind
[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.250]
optional = true

[[timing.clock]]
name = ["pclk"]
modes = ["scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.250]
optional = true

[[timing.clock]]
name = ["clk_hs"]
modes = ["scan_capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = ["clk_ls"]
modes = ["scan_capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]
optional = true

# converter receiver, west edge
[[timing.port]]
name = ["adc_*"]
modes = ["func_hs", "func_ls"]
input_pct = [0.0, 40.0]

# capture block, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func_hs", "func_ls"]
output_pct = [0.0, 50.0]

# LO control to the chip edge, north edge
[[timing.port]]
name = ["lo_*"]
modes = ["func_hs", "func_ls"]
output_pct = [0.0, 55.0]

# APB4, north edge
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func_hs", "func_ls"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# throughput and latency of the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 18

# outline fixed at RTL freeze: a 3:2 core of 187.110 x 124.740 um at 56% utilization, in a die of 191.430 x 129.060 um
[[goal]]
figure = "die_area_um2"
min = 24700.0
max = 24712.0
