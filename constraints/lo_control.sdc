set lo_outputs [get_ports {lo_hop lo_phase}]
set_output_delay {*}$core_arrival -max [expr {0.55 * $core_period}] $lo_outputs
set_output_delay {*}$core_arrival -min 0 $lo_outputs
