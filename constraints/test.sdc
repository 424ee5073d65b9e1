if {$mode eq "scan_capture"} {
    # capture: one scan_clk pulse takes every functional input; scan_in reaches no register then
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan_shift"} {
    # shift: both trees run on scan_clk and every scan flop takes its chain input
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # functional use holds the test controls and the chain inputs low
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_in*]

    # the chain outputs show the last flop of each chain, which nobody reads outside scan shift; a loose bound
    # keeps them constrained without timing them against a clock of another domain
    set_max_delay -to [get_ports scan_out*] 10000
}
