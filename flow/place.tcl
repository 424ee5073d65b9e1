source flow/setup.tcl
source flow/checks.tcl
source flow/scan.tcl

read_db $build_dir/floorplan.odb
read_mode_constraints func_hs
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, then chains by place
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
stitch_scan_chains
check_constraints func_hs
global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0
set_placement_padding -global -left 0 -right 0
detailed_placement
improve_placement
check_placement -verbose
check_macros
global_connect
check_supplies
estimate_parasitics -placement

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
