include = "signoff/cymbal_rcb_3_2_layout.toml"
design = "rel_3_2/design.json"

# the 1.1 GHz grade: clk_hs at 909 ps
[vars]
grade_suffix = "_1100mhz"

# the locked limits bind only the longest period of each clock
[[goal]]
figure = "period_clk_hs_ns"
max = 0.909

# power on the workload: the 3.0 goal, 5% under 2.2's 50.95 mW (run R28)
[[goal]]
figure = "power_mw"
max = 48.4
