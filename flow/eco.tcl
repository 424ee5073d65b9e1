source flow/setup.tcl
source flow/checks.tcl
source flow/timing.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_all_modes $modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# margins of this round, from the sign-off slack that the routed block missed by
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $setup_margin}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2 * $hold_margin}]

timing_extraction $platform/rcx_patterns.rules
report_scene_slacks

# fillers come out so that new cells find room, and go back after routing
remove_fillers
routed_repair $eco_setup_margin $eco_hold_margin $platform/rcx_patterns.rules $route_time_limit \
    $build_dir/reports/eco_drc.rpt
route_violation_report $build_dir/reports/eco_drc.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
set wiring_faults [wiring_fault_count]

write_db $build_dir/eco.odb
write_def $build_dir/eco.def

timing_extraction $platform/rcx_patterns.rules
report_scene_slacks
puts "eco: $wiring_faults wiring faults"
