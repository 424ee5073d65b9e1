set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_arrival -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out*]

if {$mode eq "scan_capture"} {
    # the tester strobes the functional outputs before the capture pulse
    set functional_outputs [get_ports {m_axis_* lo_* prdata* pready pslverr irq}]
    set_output_delay {*}$scan_arrival -max 4000 $functional_outputs
    set_output_delay {*}$scan_arrival -min 0 $functional_outputs
} else {
    # functional outputs toggle during shift and nobody samples them; a loose bound keeps them constrained
    set_max_delay -to [get_ports {m_axis_* lo_* prdata* pready pslverr irq}] 10000
}

# functional inputs and the resets, which bypass their synchronizers in scan_mode, are driven by the tester
set functional_inputs [get_ports {adc_* paddr* psel penable pwrite pwdata* pstrb* rst_n presetn}]
set_input_delay {*}$scan_arrival -max 4000 $functional_inputs
set_input_delay {*}$scan_arrival -min 0 $functional_inputs
