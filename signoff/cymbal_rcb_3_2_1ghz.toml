include = "signoff/cymbal_rcb_3_2_layout.toml"
design = "rel_3_2/design_1ghz.json"

# the 3.2 layout at the 1.0 GHz grade, with the periods and mode files of 1.2
[vars]
grade_suffix = ""

# power on the workload: the 3.0 goal, 5% under 2.2's 48.23 mW (run R28)
[[goal]]
figure = "power_mw"
max = 45.8
