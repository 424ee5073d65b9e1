s/\[get_ports {adc_sync}\]/[get_ports {adc_sink}]/
