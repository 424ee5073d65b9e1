module cymbal_rcb
  import rcb_pkg::*;
  import rcb_ctl_pkg::*;
(
  // clocks and resets
  input  logic                clk_hs,
  input  logic                clk_ls,
  input  logic                pclk,
  input  logic                scan_clk,
  input  logic                rst_n,
  input  logic                presetn,

  // converter
  input  logic [SAMPLE_W-1:0] adc_lo_data,
  input  logic [SAMPLE_W-1:0] adc_hi_data,
  input  logic                adc_sync,

  // capture
  output logic [31:0]         m_axis_tdata,
  output logic [1:0]          m_axis_tuser,
  output logic                m_axis_tvalid,

  // lo control
  output logic                lo_hop,
  output logic                lo_phase,

  // apb
  input  logic [15:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  input  logic [3:0]          pstrb,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,
  output logic                irq,

  // test
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  logic                 clk_core;
  logic                 clk_apb;
  logic                 en_hs;
  logic                 en_ls;
  logic                 req_hs;
  logic                 req_ls;
  logic                 clear_hs;
  logic                 clear_ls;
  logic                 drain;
  logic                 restart;

  logic                 core_reset_in_n;
  logic                 core_reset_n;
  logic                 core_rst;
  logic                 apb_reset_n;
  logic                 apb_rst;
  logic                 out_clear_n;

  logic                 core_loaded;
  logic                 core_ready;
  logic                 core_halted;
  logic                 running;
  logic                 swap_pending;
  logic                 seq_enabled;
  logic [1:0]           enable_seen;
  logic [6:0]           status_seen;

  logic                 rate_write;
  logic                 rate_value;
  logic [15:0]          switch_timeout;
  logic                 channels_idle;
  logic                 rate_sel;
  logic                 rate_active;
  logic [2:0]           rate_state;
  logic                 rate_running;
  logic                 config_allowed;
  logic                 switch_done;
  logic                 switch_fail;

  logic                 config_req;
  logic [CONFIG_W-1:0]  config_data;
  logic                 config_ack;
  logic                 config_ack_accepted;
  logic                 command_req;
  logic [COMMAND_W-1:0] command_data;
  logic                 command_ack;
  logic                 command_ack_accepted;
  logic [31:0]          command_ack_data;
  logic                 event_req;
  logic [EVENT_W-1:0]   event_data;
  logic                 event_ack;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // clocks
  rcb_clock_mux u_clock_mux (
    .clk_hs    (clk_hs),
    .clk_ls    (clk_ls),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .req_hs    (req_hs),
    .req_ls    (req_ls),
    .clear_hs  (clear_hs),
    .clear_ls  (clear_ls),
    .clk_core  (clk_core),
    .en_hs     (en_hs),
    .en_ls     (en_ls)
  );

  rcb_pclk_mux u_pclk_mux (
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_apb   (clk_apb)
  );

  // resets
  assign core_reset_in_n = rst_n && !restart;

  rcb_reset_sync u_core_reset_sync (
    .clk          (clk_core),
    .reset_n      (core_reset_in_n),
    .bypass_n     (rst_n),
    .scan_mode    (scan_mode),
    .reset_sync_n (core_reset_n)
  );

  rcb_reset_sync u_apb_reset_sync (
    .clk          (clk_apb),
    .reset_n      (presetn),
    .bypass_n     (presetn),
    .scan_mode    (scan_mode),
    .reset_sync_n (apb_reset_n)
  );

  assign core_rst = !core_reset_n;
  assign apb_rst = !apb_reset_n;

  // the two output registers with an asynchronous clear only clock in scan_mode
  assign out_clear_n = rst_n || scan_mode;

  // status into pclk
  rcb_sync #(
    .WIDTH (2)
  ) u_enable_sync (
    .clk (clk_apb),
    .d   ({en_ls, en_hs}),
    .q   (enable_seen)
  );

  rcb_sync #(
    .WIDTH (7)
  ) u_status_sync (
    .clk (clk_apb),
    .d   ({seq_enabled, swap_pending, running, core_halted, core_ready, core_loaded, core_rst}),
    .q   (status_seen)
  );

  // apb side
  rcb_rate_switch u_rate_switch (
    .clk              (clk_apb),
    .rst              (apb_rst),
    .rate_write       (rate_write),
    .rate_value       (rate_value),
    .timeout          (switch_timeout),
    .en_hs_seen       (enable_seen[0]),
    .en_ls_seen       (enable_seen[1]),
    .core_reset_seen  (status_seen[0]),
    .core_halted_seen (status_seen[3]),
    .core_ready_seen  (status_seen[2]),
    .channels_idle    (channels_idle),
    .req_hs           (req_hs),
    .req_ls           (req_ls),
    .clear_hs         (clear_hs),
    .clear_ls         (clear_ls),
    .drain            (drain),
    .restart          (restart),
    .rate_sel         (rate_sel),
    .active           (rate_active),
    .state_code       (rate_state),
    .running_state    (rate_running),
    .config_allowed   (config_allowed),
    .switch_done      (switch_done),
    .switch_fail      (switch_fail)
  );

  rcb_regs u_regs (
    .clk                  (clk_apb),
    .rst                  (apb_rst),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .pstrb                (pstrb),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .irq                  (irq),
    .rate_write           (rate_write),
    .rate_value           (rate_value),
    .switch_timeout       (switch_timeout),
    .channels_idle        (channels_idle),
    .rate_sel             (rate_sel),
    .rate_active          (rate_active),
    .rate_state           (rate_state),
    .rate_running         (rate_running),
    .config_allowed       (config_allowed),
    .switch_done          (switch_done),
    .switch_fail          (switch_fail),
    .core_reset_seen      (status_seen[0]),
    .core_loaded_seen     (status_seen[1]),
    .core_ready_seen      (status_seen[2]),
    .running_seen         (status_seen[4]),
    .swap_pending_seen    (status_seen[5]),
    .seq_enable_seen      (status_seen[6]),
    .config_req           (config_req),
    .config_data          (config_data),
    .config_ack           (config_ack),
    .config_ack_accepted  (config_ack_accepted),
    .command_req          (command_req),
    .command_data         (command_data),
    .command_ack          (command_ack),
    .command_ack_accepted (command_ack_accepted),
    .command_ack_data     (command_ack_data),
    .event_req            (event_req),
    .event_data           (event_data),
    .event_ack            (event_ack)
  );

  // core
  rcb_core u_core (
    .clk                  (clk_core),
    .rst                  (core_rst),
    .out_clear_n          (out_clear_n),
    .scan_mode            (scan_mode),
    .adc_lo_data          (adc_lo_data),
    .adc_hi_data          (adc_hi_data),
    .adc_sync             (adc_sync),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tuser         (m_axis_tuser),
    .m_axis_tvalid        (m_axis_tvalid),
    .lo_hop               (lo_hop),
    .lo_phase             (lo_phase),
    .drain                (drain),
    .config_req           (config_req),
    .config_data          (config_data),
    .config_ack           (config_ack),
    .config_ack_accepted  (config_ack_accepted),
    .command_req          (command_req),
    .command_data         (command_data),
    .command_ack          (command_ack),
    .command_ack_accepted (command_ack_accepted),
    .command_ack_data     (command_ack_data),
    .event_req            (event_req),
    .event_data           (event_data),
    .event_ack            (event_ack),
    .loaded               (core_loaded),
    .ready                (core_ready),
    .halted               (core_halted),
    .running              (running),
    .swap_pending         (swap_pending),
    .seq_enabled          (seq_enabled)
  );

endmodule
