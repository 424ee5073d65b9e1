include = "signoff/cymbal_rcb_2_0_layout.toml"
design = "eco_1_2/design.json"

# the 2.0 layout at the 1.0 GHz grade, with the periods, mode files and design description of 1.2
[vars]
grade_suffix = ""
