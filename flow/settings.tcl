set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_DIR)
set netlist $::env(FLOW_NETLIST)

# modes, the main one first
set modes {func_hs func_ls scan_shift}

# floorplan
set core_width 187.110
set core_height 124.740
set core_margin 2.160
set utilization_target 56.0
set placed_utilization_range {50.0 56.0}
set macro_halo 2.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set routing_adjustment 0.25
set route_time_limit 3600
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# clock tree
set clock_pin_names {clk_hs clk_ls pclk scan_clk}
set clock_mux_cells {u_clock_mux/* u_pclk_mux/*}
set port_buffers {
    clk_hs BUFx6f_ASAP7_75t_SL clk_ls BUFx6f_ASAP7_75t_SL pclk BUFx6f_ASAP7_75t_SL scan_clk BUFx6f_ASAP7_75t_SL
    scan_en BUFx4_ASAP7_75t_R scan_mode BUFx4_ASAP7_75t_R
}
set clock_roots {u_clock_mux/u_root/Y u_pclk_mux/u_root/Y}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 40
set clock_max_slew 40
set memory_clock_gate ICGx5_ASAP7_75t_SL
set clock_cluster_size 24
set clock_cluster_diameter 40

# repair, in ps
set setup_margin 10
set hold_margin 8

# scan
set scan_chains 8
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_excluded {*.u_stage1 *.u_stage2 */u_stage1 */u_stage2 u_clock_mux/* u_pclk_mux/*}

# pins by edge and stretch of the edge in um from the die's lower or left corner
set pin_regions {
    left:4-80     {adc_lo_data* adc_hi_data* adc_sync}
    right:4-60    {m_axis_tdata* m_axis_tuser* m_axis_tvalid}
    top:4-60      {lo_hop lo_phase paddr* psel penable pwrite pwdata* pstrb* prdata* pready pslverr irq}
    bottom:20-80  {rst_n presetn scan_mode scan_en scan_in* scan_out*}
    bottom:90-104 {clk_hs clk_ls pclk scan_clk}
}

proc scan_excluded_name {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
