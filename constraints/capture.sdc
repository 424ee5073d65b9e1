set capture_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$core_arrival -max [expr {0.50 * $core_period}] $capture_outputs
set_output_delay {*}$core_arrival -min 0 $capture_outputs
