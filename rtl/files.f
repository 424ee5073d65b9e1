rtl/rcb_pkg.sv
rtl/rcb_ctl_pkg.sv
rtl/rcb_sync.sv
rtl/rcb_reset_sync.sv
rtl/rcb_clock_gate.sv
rtl/rcb_clock_mux.sv
rtl/rcb_pclk_mux.sv
rtl/rcb_handshake_src.sv
rtl/rcb_handshake_dst.sv
rtl/rcb_ram_256x128.sv
rtl/rcb_ram_256x64.sv
rtl/rcb_ram_2p64x64.sv
rtl/rcb_delay_line.sv
rtl/rcb_sign_stage.sv
rtl/rcb_branch.sv
rtl/rcb_detector.sv
rtl/rcb_datapath.sv
rtl/rcb_sequencer.sv
rtl/rcb_apb_read.sv
rtl/rcb_apb_write.sv
rtl/rcb_regs.sv
rtl/rcb_rate_switch.sv
rtl/rcb_core.sv
rtl/cymbal_rcb.sv
