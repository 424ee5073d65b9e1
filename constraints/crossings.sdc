if {$mode eq "scan_capture"} {
    # only the enable synchronizers, held by scan_mode, still see the converter clocks
    set slow_clock scan_clk
} elseif {$mode eq "scan_shift"} {
    set slow_clock scan_clk
} else {
    set slow_clock pclk
}

# held data and synchronized requests cross between the register side and the core; bound each wire to one core period
foreach core {clk_hs clk_ls} period [list $::hs_period 1250] {
    set_max_delay -ignore_clock_latency -from [get_clocks $slow_clock] -to [get_clocks $core] $period
    set_max_delay -ignore_clock_latency -from [get_clocks $core] -to [get_clocks $slow_clock] $period
}
# synchronizers and held data make hold across these clocks meaningless
set_false_path -hold -from [get_clocks $slow_clock] -to [get_clocks {clk_hs clk_ls}]
set_false_path -hold -from [get_clocks {clk_hs clk_ls}] -to [get_clocks $slow_clock]

# the mux enables cross between the two converter clocks, each into a two-stage synchronizer; bound to one period
# of clk_hs, the faster
set_max_delay -ignore_clock_latency -from [get_clocks clk_hs] -to [get_clocks clk_ls] $::hs_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_ls] -to [get_clocks clk_hs] $::hs_period
set_false_path -hold -from [get_clocks clk_hs] -to [get_clocks clk_ls]
set_false_path -hold -from [get_clocks clk_ls] -to [get_clocks clk_hs]
