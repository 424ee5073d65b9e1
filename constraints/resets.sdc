if {$mode ne "scan_capture"} {
    # both resets assert asynchronously and are released through synchronizers, so only the wire to the clears is
    # bounded, to one period of the clock that each one releases
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
    set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
    set_false_path -hold -from [get_ports {rst_n presetn}]
}
