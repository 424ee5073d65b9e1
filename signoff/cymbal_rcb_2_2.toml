include = "signoff/cymbal_rcb_2_2_layout.toml"
design = "eco_2_2/design.json"

# the 1.1 GHz grade: clk_hs at 909 ps
[vars]
grade_suffix = "_1100mhz"

# the locked limits bind only the longest period of each clock
[[goal]]
figure = "period_clk_hs_ns"
max = 0.909
