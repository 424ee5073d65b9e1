set root [get_cells u_clock_mux/u_root]

if {$mode eq "scan_capture"} {
    # as in shift, scan_mode clears both enable synchronizers
    set root_output [get_pins -of_objects $root -filter "direction == output"]
    set_sense -type clock -stop_propagation -clocks [get_clocks {clk_hs clk_ls}] $root_output
} elseif {$mode ne "scan_shift"} {
    # each enable must settle while its own clock is low, on both legs of the root
    set_clock_gating_check -setup 20 -hold 8 $root

    # one master clock reaches the core in each functional mode, so no generated clock is needed on the root.
    # The other source is stopped where it leaves the root cell, because a stop on its input leg also drops
    # the gating check of that leg.
    set root_output [get_pins -of_objects $root -filter "direction == output"]
    set_sense -type clock -stop_propagation -clocks [get_clocks $stopped_clock] $root_output
} else {
    # scan_mode clears both enable synchronizers asynchronously, which the timer does not follow through the flops
    set root_output [get_pins -of_objects $root -filter "direction == output"]
    set_sense -type clock -stop_propagation -clocks [get_clocks {clk_hs clk_ls}] $root_output
}
