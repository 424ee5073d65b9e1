module rcb_core
  import rcb_pkg::*;
  import rcb_ctl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 out_clear_n,
  input  logic                 scan_mode,

  // converter and capture
  input  logic [SAMPLE_W-1:0]  adc_lo_data,
  input  logic [SAMPLE_W-1:0]  adc_hi_data,
  input  logic                 adc_sync,
  output logic [31:0]          m_axis_tdata,
  output logic [1:0]           m_axis_tuser,
  output logic                 m_axis_tvalid,

  // lo control
  output logic                 lo_hop,
  output logic                 lo_phase,

  // from the rate switch
  input  logic                 drain,

  // configuration crossing
  input  logic                 config_req,
  input  logic [CONFIG_W-1:0]  config_data,
  output logic                 config_ack,
  output logic                 config_ack_accepted,

  // command crossing
  input  logic                 command_req,
  input  logic [COMMAND_W-1:0] command_data,
  output logic                 command_ack,
  output logic                 command_ack_accepted,
  output logic [31:0]          command_ack_data,

  // event crossing
  output logic                 event_req,
  output logic [EVENT_W-1:0]   event_data,
  input  logic                 event_ack,

  // status for pclk
  output logic                 loaded,
  output logic                 ready,
  output logic                 halted,
  output logic                 running,
  output logic                 swap_pending,
  output logic                 seq_enabled
);

  logic                  drain_seen;

  logic                  config_take;
  logic [CONFIG_W-1:0]   config_take_data;
  config_t               config_new;
  logic                  load_b;
  logic                  load_c;
  logic                  start;

  logic [DELAY_W-1:0]    delay_lo;
  logic [DELAY_W-1:0]    delay_hi;
  logic [LOOP_W-1:0]     loop_latency;
  logic                  det_enable;
  logic [1:0]            det_window;
  logic [7:0]            det_threshold;
  logic [5:0]            corr_max;
  logic                  seq_enable;

  logic                  command_take;
  logic [COMMAND_W-1:0]  command_take_data;
  command_t              command;
  logic                  engine_issue;
  logic [1:0]            engine_wait;
  logic                  engine_finish;
  logic [31:0]           engine_result;
  logic                  grant_coef;
  logic                  grant_seq;
  logic                  seq_write_illegal;
  logic                  seq_write_drop;
  logic                  swap_set;
  logic                  copy_write;

  logic [3:0]            coef_ce;
  logic                  coef_we;
  logic [7:0]            coef_addr;
  logic [LANES*COEF_W-1:0] coef_lo0;
  logic [LANES*COEF_W-1:0] coef_lo1;
  logic [LANES*COEF_W-1:0] coef_hi0;
  logic [LANES*COEF_W-1:0] coef_hi1;
  logic [1:0]            seq_ce;
  logic                  seq_we;
  logic [7:0]            seq_addr;
  logic [63:0]           seq_rdata_a;
  logic [63:0]           seq_rdata_b;
  logic [127:0]          coef_word;
  logic [63:0]           seq_word;

  logic                  fetch;
  logic [7:0]            fetch_addr;
  logic                  swap_done;
  logic                  wrap_no_swap;

  logic                  missed_boundary;
  logic                  queue_overflow;
  logic signed [CORR_W-1:0] correction;
  logic                  det_acc_negative;
  logic [4:0]            queue_level;

  logic [EVENT_W-1:0]    event_new;
  logic [EVENT_W-1:0]    event_pending;
  logic                  event_ready;
  logic                  event_send;
  logic                  event_done_unused;
  logic                  event_accepted_unused;
  logic                  event_resp_unused;

  // drain from the rate switch
  rcb_sync u_drain_sync (
    .clk (clk),
    .d   (drain),
    .q   (drain_seen)
  );

  // parked from the first drain until the next core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      halted <= 1'b0;
      ready <= 1'b0;
    end else begin
      halted <= halted || drain_seen;
      ready <= !halted && !drain_seen && (ready || start);
    end
  end

  // configuration loads
  rcb_handshake_dst #(
    .REQ_W  (CONFIG_W),
    .RESP_W (1)
  ) u_config_dst (
    .clk          (clk),
    .rst          (rst),
    .req          (config_req),
    .req_data     (config_data),
    .ack          (config_ack),
    .ack_accepted (config_ack_accepted),
    .ack_data     (),
    .take         (config_take),
    .take_data    (config_take_data),
    .finish       (start),
    .finish_data  (1'b0)
  );

  assign config_new = config_t'(config_take_data);

  // the load reads the tables at step and entry 0 of both buffers, then starts
  always_ff @(posedge clk) begin
    if (rst) begin
      load_b <= 1'b0;
      load_c <= 1'b0;
      start <= 1'b0;
      loaded <= 1'b0;
    end else begin
      load_b <= config_take;
      load_c <= load_b;
      start <= load_c;
      loaded <= loaded || config_take;
    end
  end

  // shadow registers, cleared so that nothing acts on power-up values before the first load
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_lo <= '0;
      delay_hi <= '0;
      loop_latency <= '0;
      det_enable <= 1'b0;
      det_window <= '0;
      det_threshold <= '0;
      corr_max <= '0;
      seq_enable <= 1'b0;
    end else if (load_c) begin
      delay_lo <= config_new.delay_lo;
      delay_hi <= config_new.delay_hi;
      loop_latency <= config_new.loop_latency;
      det_enable <= config_new.det_enable;
      det_window <= config_new.det_window;
      det_threshold <= config_new.det_threshold;
      corr_max <= config_new.corr_max;
      seq_enable <= config_new.seq_enable;
    end
  end

  assign seq_enabled = seq_enable;

  // memory commands
  rcb_handshake_dst #(
    .REQ_W  (COMMAND_W),
    .RESP_W (32)
  ) u_command_dst (
    .clk          (clk),
    .rst          (rst),
    .req          (command_req),
    .req_data     (command_data),
    .ack          (command_ack),
    .ack_accepted (command_ack_accepted),
    .ack_data     (command_ack_data),
    .take         (command_take),
    .take_data    (command_take_data),
    .finish       (engine_finish),
    .finish_data  (engine_result)
  );

  assign command = command_t'(command_take_data);

  // the load owns the tables in the two cycles that set up its read
  assign grant_coef = !config_take && !load_b;
  assign grant_seq = grant_coef && !fetch;

  assign seq_write_illegal = ((command.select[0] == running) && seq_enable) || (swap_pending && (command.select[0] != running));
  assign seq_write_drop = engine_issue && (command.op == OP_SEQ_WRITE) && seq_write_illegal;
  assign swap_set = engine_issue && (command.op == OP_SWAP);
  assign copy_write = engine_issue && (command.op == OP_SEQ_WRITE) && !seq_write_illegal && grant_seq && (command.entry == 8'd0);

  assign coef_word = (command.select == 2'd0) ? coef_lo0 : (command.select == 2'd1) ? coef_lo1 : (command.select == 2'd2) ? coef_hi0 : coef_hi1;
  assign seq_word = command.select[0] ? seq_rdata_b : seq_rdata_a;

  always_comb begin
    engine_finish = 1'b0;
    engine_result = 32'd0;
    if (engine_issue) begin
      case (command.op)
        OP_STATUS: begin
          engine_finish = 1'b1;
          engine_result = {18'd0, queue_level, det_acc_negative, 1'b0, correction};
        end
        OP_SWAP: begin
          engine_finish = 1'b1;
          engine_result = {31'd0, running};
        end
        OP_COEF_WRITE: engine_finish = grant_coef;
        OP_SEQ_WRITE: engine_finish = grant_seq || seq_write_illegal;
        default: engine_finish = 1'b0;
      endcase
    end else if (engine_wait == 2'd2) begin
      engine_finish = 1'b1;
      if (command.op == OP_COEF_READ)
        engine_result = coef_word[32*command.word +: 32];
      else
        engine_result = seq_word[32*command.word[0] +: 32];
    end
  end

  // reads wait two cycles for the macro output
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_issue <= 1'b0;
      engine_wait <= 2'd0;
    end else begin
      if (command_take)
        engine_issue <= 1'b1;
      else if (engine_issue && (engine_finish || ((command.op == OP_COEF_READ) && grant_coef) || ((command.op == OP_SEQ_READ) && grant_seq)))
        engine_issue <= 1'b0;

      if (engine_issue && (((command.op == OP_COEF_READ) && grant_coef) || ((command.op == OP_SEQ_READ) && grant_seq)))
        engine_wait <= 2'd1;
      else if (engine_wait == 2'd1)
        engine_wait <= 2'd2;
      else
        engine_wait <= 2'd0;
    end
  end

  // macro controls, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ce <= 4'd0;
      seq_ce <= 2'd0;
    end else begin
      coef_ce <= 4'd0;
      seq_ce <= 2'd0;
      if (config_take) begin
        coef_ce <= 4'b1111;
        coef_we <= 1'b0;
        coef_addr <= config_new.step;
        seq_ce <= 2'b11;
        seq_we <= 1'b0;
        seq_addr <= 8'd0;
      end else begin
        if (fetch) begin
          seq_ce[running] <= 1'b1;
          seq_we <= 1'b0;
          seq_addr <= fetch_addr;
        end
        if (engine_issue && grant_coef && ((command.op == OP_COEF_WRITE) || (command.op == OP_COEF_READ))) begin
          coef_ce[command.select] <= 1'b1;
          coef_we <= (command.op == OP_COEF_WRITE);
          coef_addr <= command.entry;
        end
        if (engine_issue && grant_seq && (((command.op == OP_SEQ_WRITE) && !seq_write_illegal) || (command.op == OP_SEQ_READ))) begin
          seq_ce[command.select[0]] <= 1'b1;
          seq_we <= (command.op == OP_SEQ_WRITE);
          seq_addr <= command.entry;
        end
      end
    end
  end

  // coefficient tables
  rcb_ram_256x128 u_coef_lo0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (coef_ce[0]),
    .we        (coef_we),
    .addr      (coef_addr),
    .wdata     (command.data),
    .rdata     (coef_lo0)
  );

  rcb_ram_256x128 u_coef_lo1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (coef_ce[1]),
    .we        (coef_we),
    .addr      (coef_addr),
    .wdata     (command.data),
    .rdata     (coef_lo1)
  );

  rcb_ram_256x128 u_coef_hi0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (coef_ce[2]),
    .we        (coef_we),
    .addr      (coef_addr),
    .wdata     (command.data),
    .rdata     (coef_hi0)
  );

  rcb_ram_256x128 u_coef_hi1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (coef_ce[3]),
    .we        (coef_we),
    .addr      (coef_addr),
    .wdata     (command.data),
    .rdata     (coef_hi1)
  );

  // sequence buffers
  rcb_ram_256x64 u_seq_a (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (seq_ce[0]),
    .we        (seq_we),
    .addr      (seq_addr),
    .wdata     (command.data[63:0]),
    .rdata     (seq_rdata_a)
  );

  rcb_ram_256x64 u_seq_b (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (seq_ce[1]),
    .we        (seq_we),
    .addr      (seq_addr),
    .wdata     (command.data[63:0]),
    .rdata     (seq_rdata_b)
  );

  rcb_sequencer u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .out_clear_n   (out_clear_n),
    .load          (load_c),
    .seq_enable    (config_new.seq_enable),
    .load_seq_last (config_new.seq_last),
    .halted        (halted),
    .rdata_a       (seq_rdata_a),
    .rdata_b       (seq_rdata_b),
    .fetch_block   (config_take || load_b),
    .fetch         (fetch),
    .fetch_addr    (fetch_addr),
    .copy_write    (copy_write),
    .copy_buffer   (command.select[0]),
    .copy_data     (command.data[63:0]),
    .swap_set      (swap_set),
    .swap_seq_last (command.data[7:0]),
    .running       (running),
    .swap_pending  (swap_pending),
    .lo_hop        (lo_hop),
    .lo_phase      (lo_phase),
    .swap_done     (swap_done),
    .wrap_no_swap  (wrap_no_swap)
  );

  rcb_datapath u_datapath (
    .clk              (clk),
    .rst              (rst),
    .out_clear_n      (out_clear_n),
    .scan_mode        (scan_mode),
    .adc_lo_data      (adc_lo_data),
    .adc_hi_data      (adc_hi_data),
    .adc_sync         (adc_sync),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .delay_lo         (delay_lo),
    .delay_hi         (delay_hi),
    .loop_latency     (loop_latency),
    .det_enable       (det_enable),
    .det_window       (det_window),
    .det_threshold    (det_threshold),
    .corr_max         (corr_max),
    .coef_lo0         (coef_lo0),
    .coef_lo1         (coef_lo1),
    .coef_hi0         (coef_hi0),
    .coef_hi1         (coef_hi1),
    .start            (start),
    .run              (!halted),
    .hop              (lo_hop),
    .hop_phase        (lo_phase),
    .missed_boundary  (missed_boundary),
    .queue_overflow   (queue_overflow),
    .correction       (correction),
    .det_acc_negative (det_acc_negative),
    .queue_level      (queue_level)
  );

  // events to IRQ_STATUS
  always_comb begin
    event_new = '0;
    event_new[EV_SWAP_DONE] = swap_done;
    event_new[EV_MISSED_BOUNDARY] = missed_boundary;
    event_new[EV_WRAP_NO_SWAP] = wrap_no_swap;
    event_new[EV_QUEUE_OVERFLOW] = queue_overflow;
    event_new[EV_SEQ_WRITE_DROPPED] = seq_write_drop;
  end

  assign event_send = event_ready && ((event_pending | event_new) != '0);

  always_ff @(posedge clk) begin
    if (rst)
      event_pending <= '0;
    else if (event_send)
      event_pending <= '0;
    else
      event_pending <= event_pending | event_new;
  end

  rcb_handshake_src #(
    .REQ_W  (EVENT_W),
    .RESP_W (1)
  ) u_event_src (
    .clk          (clk),
    .rst          (rst),
    .start        (event_send),
    .start_data   (event_pending | event_new),
    .abort        (1'b0),
    .ready        (event_ready),
    .done         (event_done_unused),
    .accepted     (event_accepted_unused),
    .resp_data    (event_resp_unused),
    .req          (event_req),
    .req_data     (event_data),
    .ack          (event_ack),
    .ack_accepted (1'b1),
    .ack_data     (1'b0)
  );

endmodule
