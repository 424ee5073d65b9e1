source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_all_modes $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# global route, which stops on overflow
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slacks

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_scene_slacks
report_clock_tree func_hs {clk_hs pclk}
report_clock_tree func_ls clk_ls
write_db $build_dir/grt.odb

# detailed route
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer \
    -droute_time_limit $route_time_limit \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1

# repair on extracted wires, which read a few ps of hold worse than the global routes
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_time_limit $route_time_limit -output_drc $build_dir/reports/route_drc.rpt]
detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt

# the kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $build_dir/reports/antenna.rpt

# fill every gap in the rows; taps stay where they are
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
set wiring_faults [check_wiring]

write_db $build_dir/route.odb
write_def $build_dir/route.def

# routed timing, after the database is saved, because extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_scene_slacks
report_clock_tree func_hs {clk_hs pclk}
report_clock_tree func_ls clk_ls
report_clock_tree scan_shift scan_clk
puts "route: $wiring_faults wiring faults"
