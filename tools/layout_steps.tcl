# extraction for the timer alone
proc timing_extraction {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# clock trees with skew and slew limits and no gate copies
proc build_clock_trees {nets buffers root_buffer max_skew max_slew cluster_size cluster_diameter} {
    clock_tree_synthesis \
        -clk_nets $nets \
        -buf_list $buffers \
        -root_buf $root_buffer \
        -max_skew $max_skew \
        -max_slew $max_slew \
        -sink_clustering_size $cluster_size \
        -sink_clustering_max_diameter $cluster_diameter \
        -no_gate_clones
}

proc design_repair_with_cases {} {
    repair_design -case_ports
}

# detailed route
proc route_in_detail {bottom_layer top_layer time_limit drc_report} {
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -droute_time_limit $time_limit \
        -output_drc $drc_report \
        -verbose 1
}

proc route_violation_report {drc_report} {
    detailed_route -check_only -output_drc $drc_report
}

# repair on extracted wires, routed and extracted again
proc routed_repair {setup_margin hold_margin rules time_limit drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_time_limit $time_limit -output_drc $drc_report]
}

proc routed_repair_with_cases {setup_margin hold_margin rules time_limit drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -design_args [list -case_ports] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_time_limit $time_limit -output_drc $drc_report]
}

# opens, dead ends and rings by metal alone, counted
proc wiring_fault_count {} {
    check_wiring
}

proc write_mode_constraints {mode path} {
    write_sdc -mode $mode $path
}

# scenes and modes of the timer
proc scene_names {} {
    lmap scene [sta::scenes] { $scene name }
}

proc mode_scene_names {mode} {
    lmap scene [sta::scenes] { expr {[sta::scene_mode_name $scene] eq $mode ? [$scene name] : [continue]} }
}

proc mode_defined {mode} {
    expr {[sta::find_mode $mode] ne "NULL"}
}

# the timer's pin of a database pin
proc timing_pin {iterm} {
    sta::db_to_sta_pin $iterm
}

# parts of a timing path
proc path_startpoint {path} {
    $path startpoint
}

proc path_points {path} {
    $path points
}

proc path_crpr {path} {
    $path check_crpr
}

proc path_group_name {path} {
    $path path_group_name
}
