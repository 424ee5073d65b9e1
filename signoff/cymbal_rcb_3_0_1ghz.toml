include = "signoff/cymbal_rcb_3_0_layout.toml"
design = "rel_3_0/design_1ghz.json"

# the 3.0 layout at the 1.0 GHz grade, with the periods and mode files of 1.2
[vars]
grade_suffix = ""

# power on the workload, 5% under 2.2's 48.23 mW (run R28)
[[goal]]
figure = "power_mw"
max = 45.8
