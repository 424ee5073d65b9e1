set pclk_arrival [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$pclk_arrival -max 4500 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 4500 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0 $apb_outputs
