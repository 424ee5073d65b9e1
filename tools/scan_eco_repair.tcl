# the layout tool's own repair on extracted wires, hold alone, and its wiring check
proc eco_hold_repair {margin rules limit drc_report} {
    repair_routed_timing -setup_margin 0 -hold_margin $margin -skip_design \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_time_limit $limit -output_drc $drc_report]
}

proc eco_wiring_faults {} {
    check_wiring
}
