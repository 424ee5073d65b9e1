include = "signoff/cymbal_rcb_2_2_layout.toml"
design = "eco_2_2/design_1ghz.json"

# the 2.2 layout at the 1.0 GHz grade, with the periods and mode files of 1.2
[vars]
grade_suffix = ""
