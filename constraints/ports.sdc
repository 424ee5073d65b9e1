set clock_ports [get_ports {clk_hs clk_ls pclk scan_clk}]
set data_inputs [get_ports {rst_n presetn adc_* paddr* psel penable pwrite pwdata* pstrb* scan_mode scan_en scan_in*}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

set_load 5 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid}]
set_load 15 [get_ports {lo_hop lo_phase}]
set_load 10 [get_ports {prdata* pready pslverr irq}]
set_load 5 [get_ports scan_out*]
