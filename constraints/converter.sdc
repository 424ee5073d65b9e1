set converter_inputs [get_ports {adc_lo_data* adc_hi_data* adc_sync}]
set_input_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $converter_inputs
set_input_delay {*}$core_arrival -min 0 $converter_inputs
