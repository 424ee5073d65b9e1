module rcb_regs
  import rcb_ctl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // apb
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [15:0]          paddr,
  input  logic [31:0]          pwdata,
  input  logic [3:0]           pstrb,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,
  output logic                 irq,

  // rate switch
  output logic                 rate_write,
  output logic                 rate_value,
  output logic [15:0]          switch_timeout,
  output logic                 channels_idle,
  input  logic                 rate_sel,
  input  logic                 rate_active,
  input  logic [2:0]           rate_state,
  input  logic                 rate_running,
  input  logic                 config_allowed,
  input  logic                 switch_done,
  input  logic                 switch_fail,

  // core status, synchronized
  input  logic                 core_reset_seen,
  input  logic                 core_loaded_seen,
  input  logic                 core_ready_seen,
  input  logic                 running_seen,
  input  logic                 swap_pending_seen,
  input  logic                 seq_enable_seen,

  // crossings
  output logic                 config_req,
  output logic [CONFIG_W-1:0]  config_data,
  input  logic                 config_ack,
  input  logic                 config_ack_accepted,
  output logic                 command_req,
  output logic [COMMAND_W-1:0] command_data,
  input  logic                 command_ack,
  input  logic                 command_ack_accepted,
  input  logic [31:0]          command_ack_data,
  input  logic                 event_req,
  input  logic [EVENT_W-1:0]   event_data,
  output logic                 event_ack
);

  typedef enum logic [1:0] {
    WAIT_NONE,
    WAIT_POST,
    WAIT_COMMAND,
    WAIT_UPDATE
  } wait_t;

  // decode
  logic        write_setup;
  logic [11:0] write_select;
  logic        write_seq;
  logic        write_coef;
  logic        write_bad_address;
  logic        write_full;
  logic [31:0] write_mask;
  logic        read_setup;
  logic [31:0] read_data;
  logic        read_core_status;
  logic        read_seq;
  logic        read_coef;
  logic        read_bad_address;

  // registers
  logic [1:0]  ctrl;
  logic [29:0] cfg_hs;
  logic [29:0] cfg_ls;
  logic [1:0]  det_window;
  logic [7:0]  det_threshold;
  logic [5:0]  corr_max;
  logic [7:0]  seq_last;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic        target_running;
  logic        swap_sent;
  logic        swap_pending;
  logic        in_access;
  logic        decode_open;
  logic        core_ok;

  logic [31:0] ctrl_word;
  logic [31:0] cfg_hs_word;
  logic [31:0] cfg_ls_word;
  logic [31:0] det_cfg_word;
  logic [31:0] rate_word;
  logic [31:0] timeout_word;
  logic [31:0] seq_ctrl_word;
  logic [31:0] irq_status_word;
  logic [31:0] irq_enable_word;
  logic [31:0] cfg_hs_merged;
  logic [31:0] cfg_ls_merged;
  logic [31:0] seq_ctrl_merged;
  logic [31:0] det_cfg_merged;

  // staging of window words: slot j holds word j with its entry tag
  logic [31:0] stage_word [3];
  logic [10:0] stage_tag [3];
  logic [2:0]  stage_valid;
  logic [10:0] seq_tag;
  logic [10:0] coef_tag;
  logic        seq_commit_match;
  logic        coef_commit_match;
  logic        seq_buffer;
  logic        seq_refused;

  // posted queue
  logic [72:0] queue_entry [2];
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_push;
  logic        queue_pop;
  logic [72:0] post_entry;

  // access in wait
  wait_t       wait_kind;
  command_t    wait_command;
  logic        issued;
  logic [7:0]  swap_seq_last;

  // crossings
  logic        config_ready;
  logic        config_done;
  logic        config_accepted;
  logic        config_resp_unused;
  logic        config_auto;
  logic        config_update;
  logic        config_start;
  config_t     config_now;
  logic        command_ready;
  logic        command_done;
  logic        command_accepted;
  logic [31:0] command_resp;
  logic        command_start;
  command_t    command_next;
  logic        event_take;
  logic [EVENT_W-1:0] event_take_data;
  logic [6:0]  event_bits;

  // an access is decoded once, normally in its setup phase, or late when it began in the reset release
  assign decode_open = psel && !in_access && !pready && (wait_kind == WAIT_NONE);

  rcb_apb_write u_apb_write (
    .psel              (psel),
    .decode_open       (decode_open),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pstrb             (pstrb),
    .write_setup       (write_setup),
    .write_select      (write_select),
    .write_seq         (write_seq),
    .write_coef        (write_coef),
    .write_bad_address (write_bad_address),
    .write_full        (write_full),
    .write_mask        (write_mask)
  );

  rcb_apb_read u_apb_read (
    .psel             (psel),
    .decode_open      (decode_open),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .ctrl_word        (ctrl_word),
    .cfg_hs_word      (cfg_hs_word),
    .cfg_ls_word      (cfg_ls_word),
    .det_cfg_word     (det_cfg_word),
    .rate_word        (rate_word),
    .timeout_word     (timeout_word),
    .seq_ctrl_word    (seq_ctrl_word),
    .irq_status_word  (irq_status_word),
    .irq_enable_word  (irq_enable_word),
    .read_setup       (read_setup),
    .read_data        (read_data),
    .read_core_status (read_core_status),
    .read_seq         (read_seq),
    .read_coef        (read_coef),
    .read_bad_address (read_bad_address)
  );

  // register words
  assign core_ok = rate_running && core_ready_seen && !core_reset_seen;
  assign swap_pending = swap_pending_seen || (swap_sent && (running_seen != target_running));
  assign ctrl_word = {30'd0, ctrl};
  assign cfg_hs_word = {2'd0, cfg_hs};
  assign cfg_ls_word = {2'd0, cfg_ls};
  assign det_cfg_word = {10'd0, corr_max, 4'd0, det_threshold, 2'd0, det_window};
  assign rate_word = {23'd0, core_ok, 1'b0, rate_state, 2'd0, rate_active, rate_sel};
  assign timeout_word = {16'd0, switch_timeout};
  assign seq_ctrl_word = {22'd0, swap_pending, running_seen, seq_last};
  assign irq_status_word = {25'd0, irq_status};
  assign irq_enable_word = {25'd0, irq_enable};

  // byte merges
  assign cfg_hs_merged = (cfg_hs_word & ~write_mask) | (pwdata & write_mask);
  assign cfg_ls_merged = (cfg_ls_word & ~write_mask) | (pwdata & write_mask);
  assign seq_ctrl_merged = (seq_ctrl_word & ~write_mask) | (pwdata & write_mask);
  assign det_cfg_merged = (det_cfg_word & ~write_mask) | (pwdata & write_mask);

  // window decode and staging checks
  assign seq_buffer = paddr[11];
  assign seq_tag = {1'b1, 1'b0, paddr[11], paddr[10:3]};
  assign coef_tag = {1'b0, paddr[13:12], paddr[11:4]};
  assign seq_commit_match = stage_valid[0] && (stage_tag[0] == seq_tag);
  assign coef_commit_match = (stage_valid == 3'b111) && (stage_tag[0] == coef_tag) && (stage_tag[1] == coef_tag) && (stage_tag[2] == coef_tag);
  // SEQ_EN as loaded into the core, not the CTRL register, decides whether the running buffer is busy
  assign seq_refused = ((seq_buffer == running_seen) && seq_enable_seen) || (swap_pending && (seq_buffer != running_seen));

  assign post_entry = {paddr[11], paddr[10:3], pwdata, stage_word[0]};

  // configuration crossing
  assign config_now.seq_last = seq_last;
  assign config_now.det_enable = ctrl[1];
  assign config_now.seq_enable = ctrl[0];
  assign config_now.loop_latency = rate_sel ? cfg_ls[29:24] : cfg_hs[29:24];
  assign config_now.step = rate_sel ? cfg_ls[23:16] : cfg_hs[23:16];
  assign config_now.delay_hi = rate_sel ? cfg_ls[15:8] : cfg_hs[15:8];
  assign config_now.delay_lo = rate_sel ? cfg_ls[7:0] : cfg_hs[7:0];
  assign config_now.corr_max = corr_max;
  assign config_now.det_threshold = det_threshold;
  assign config_now.det_window = det_window;

  // a core that has left reset gets its configuration without software action
  assign config_auto = config_ready && config_allowed && !core_loaded_seen && !core_reset_seen;
  assign config_update = config_ready && !config_auto && (wait_kind == WAIT_UPDATE) && !issued && !core_reset_seen;
  assign config_start = config_auto || config_update;

  rcb_handshake_src #(
    .REQ_W  (CONFIG_W),
    .RESP_W (1)
  ) u_config_src (
    .clk          (clk),
    .rst          (rst),
    .start        (config_start),
    .start_data   (config_now),
    .abort        (core_reset_seen),
    .ready        (config_ready),
    .done         (config_done),
    .accepted     (config_accepted),
    .resp_data    (config_resp_unused),
    .req          (config_req),
    .req_data     (config_data),
    .ack          (config_ack),
    .ack_accepted (config_ack_accepted),
    .ack_data     (1'b0)
  );

  // command crossing: posted writes first, so a later access never overtakes them
  always_comb begin
    command_next.op = OP_SEQ_WRITE;
    command_next.select = {1'b0, queue_entry[queue_head][72]};
    command_next.entry = queue_entry[queue_head][71:64];
    command_next.word = 2'd0;
    command_next.data = {64'd0, queue_entry[queue_head][63:0]};
    if (queue_count == 2'd0)
      command_next = wait_command;
  end

  assign queue_pop = command_ready && !core_reset_seen && (queue_count != 2'd0);
  assign command_start = queue_pop || (command_ready && !core_reset_seen && (wait_kind == WAIT_COMMAND) && !issued);

  rcb_handshake_src #(
    .REQ_W  (COMMAND_W),
    .RESP_W (32)
  ) u_command_src (
    .clk          (clk),
    .rst          (rst),
    .start        (command_start),
    .start_data   (command_next),
    .abort        (core_reset_seen),
    .ready        (command_ready),
    .done         (command_done),
    .accepted     (command_accepted),
    .resp_data    (command_resp),
    .req          (command_req),
    .req_data     (command_data),
    .ack          (command_ack),
    .ack_accepted (command_ack_accepted),
    .ack_data     (command_ack_data)
  );

  assign channels_idle = (queue_count == 2'd0) && command_ready && config_ready;

  // core events
  rcb_handshake_dst #(
    .REQ_W  (EVENT_W),
    .RESP_W (1)
  ) u_event_dst (
    .clk          (clk),
    .rst          (rst),
    .req          (event_req),
    .req_data     (event_data),
    .ack          (event_ack),
    .ack_accepted (),
    .ack_data     (),
    .take         (event_take),
    .take_data    (event_take_data),
    .finish       (event_take),
    .finish_data  (1'b0)
  );

  always_comb begin
    event_bits = 7'd0;
    event_bits[0] = event_take && event_take_data[EV_SWAP_DONE];
    event_bits[1] = switch_done;
    event_bits[2] = switch_fail;
    event_bits[3] = event_take && event_take_data[EV_MISSED_BOUNDARY];
    event_bits[4] = event_take && event_take_data[EV_WRAP_NO_SWAP];
    event_bits[5] = event_take && event_take_data[EV_QUEUE_OVERFLOW];
    event_bits[6] = event_take && event_take_data[EV_SEQ_WRITE_DROPPED];
  end

  // posted queue, written in the access phase while paddr and pwdata still stand
  always_ff @(posedge clk) begin
    if (rst || core_reset_seen) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
    end else begin
      if (queue_pop)
        queue_head <= !queue_head;
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk)
    if (queue_push)
      queue_entry[queue_head ^ queue_count[0]] <= post_entry;

  // apb access
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= 2'd0;
      cfg_hs <= 30'd0;
      cfg_ls <= 30'd0;
      det_window <= 2'd1;
      det_threshold <= 8'h10;
      corr_max <= 6'd0;
      switch_timeout <= 16'd200;
      seq_last <= 8'hFF;
      irq_status <= 7'd0;
      irq_enable <= 7'd0;
      stage_valid <= 3'd0;
      target_running <= 1'b0;
      swap_sent <= 1'b0;
      in_access <= 1'b0;
      wait_kind <= WAIT_NONE;
      issued <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      irq <= 1'b0;
      rate_write <= 1'b0;
      queue_push <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      rate_write <= 1'b0;
      queue_push <= 1'b0;
      irq <= (irq_status & irq_enable) != 7'd0;
      irq_status <= irq_status | event_bits;

      if (decode_open)
        in_access <= 1'b1;
      else if (pready && penable)
        in_access <= 1'b0;

      // a swap counts as pending from its acknowledge until the status shows it pending or taken
      if (core_reset_seen || swap_pending_seen || (running_seen == target_running))
        swap_sent <= 1'b0;

      // setup phase of a new access
      if (write_setup) begin
        pready <= 1'b1;
        pslverr <= 1'b0;
        if (write_bad_address) begin
          pslverr <= 1'b1;
        end else if (write_seq || write_coef) begin
          if (!core_ok || !write_full) begin
            pslverr <= 1'b1;
          end else if (write_seq && !paddr[2]) begin
            stage_word[0] <= pwdata;
            stage_tag[0] <= seq_tag;
            stage_valid[0] <= 1'b1;
          end else if (write_seq) begin
            if (!seq_commit_match || seq_refused) begin
              pslverr <= 1'b1;
            end else begin
              stage_valid <= 3'd0;
              if (queue_count == 2'd2) begin
                pready <= 1'b0;
                wait_kind <= WAIT_POST;
              end else begin
                queue_push <= 1'b1;
              end
            end
          end else if (paddr[3:2] != 2'd3) begin
            stage_word[paddr[3:2]] <= pwdata;
            stage_tag[paddr[3:2]] <= coef_tag;
            stage_valid[paddr[3:2]] <= 1'b1;
          end else if (!coef_commit_match) begin
            pslverr <= 1'b1;
          end else begin
            stage_valid <= 3'd0;
            pready <= 1'b0;
            wait_kind <= WAIT_COMMAND;
            issued <= 1'b0;
            wait_command.op <= OP_COEF_WRITE;
            wait_command.select <= paddr[13:12];
            wait_command.entry <= paddr[11:4];
            wait_command.word <= 2'd3;
            wait_command.data <= {pwdata, stage_word[2], stage_word[1], stage_word[0]};
          end
        end else begin
          if (write_select[1])
            ctrl <= (ctrl & ~write_mask[1:0]) | (pwdata[1:0] & write_mask[1:0]);
          if (write_select[2]) begin
            if ((cfg_hs_merged[7:0] > 8'd248) || (cfg_hs_merged[15:8] > 8'd248))
              pslverr <= 1'b1;
            else
              cfg_hs <= cfg_hs_merged[29:0];
          end
          if (write_select[3]) begin
            if ((cfg_ls_merged[7:0] > 8'd248) || (cfg_ls_merged[15:8] > 8'd248))
              pslverr <= 1'b1;
            else
              cfg_ls <= cfg_ls_merged[29:0];
          end
          if (write_select[4]) begin
            det_window <= det_cfg_merged[1:0];
            det_threshold <= det_cfg_merged[11:4];
            corr_max <= det_cfg_merged[21:16];
          end
          if (write_select[5]) begin
            if (!core_ok) begin
              pslverr <= 1'b1;
            end else begin
              pready <= 1'b0;
              wait_kind <= WAIT_UPDATE;
              issued <= 1'b0;
            end
          end
          if (write_select[6] && write_mask[0]) begin
            rate_write <= 1'b1;
            rate_value <= pwdata[0];
          end
          if (write_select[7])
            switch_timeout <= (switch_timeout & ~write_mask[15:0]) | (pwdata[15:0] & write_mask[15:0]);
          if (write_select[8]) begin
            if (write_mask[16] && pwdata[16]) begin
              if (!core_ok || swap_pending) begin
                pslverr <= 1'b1;
              end else begin
                pready <= 1'b0;
                wait_kind <= WAIT_COMMAND;
                issued <= 1'b0;
                swap_seq_last <= seq_ctrl_merged[7:0];
                wait_command.op <= OP_SWAP;
                wait_command.select <= 2'd0;
                wait_command.entry <= 8'd0;
                wait_command.word <= 2'd0;
                wait_command.data <= {120'd0, seq_ctrl_merged[7:0]};
              end
            end else begin
              seq_last <= seq_ctrl_merged[7:0];
            end
          end
          if (write_select[9])
            irq_status <= (irq_status & ~(pwdata[6:0] & write_mask[6:0])) | event_bits;
          if (write_select[10])
            irq_enable <= (irq_enable & ~write_mask[6:0]) | (pwdata[6:0] & write_mask[6:0]);
        end
      end

      if (read_setup) begin
        pready <= 1'b1;
        pslverr <= 1'b0;
        prdata <= read_data;
        if (read_bad_address) begin
          pslverr <= 1'b1;
          prdata <= 32'd0;
        end else if (read_core_status || read_seq || read_coef) begin
          if (!core_ok) begin
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end else begin
            pready <= 1'b0;
            wait_kind <= WAIT_COMMAND;
            issued <= 1'b0;
            wait_command.op <= read_core_status ? OP_STATUS : read_seq ? OP_SEQ_READ : OP_COEF_READ;
            wait_command.select <= read_seq ? {1'b0, paddr[11]} : paddr[13:12];
            wait_command.entry <= read_seq ? paddr[10:3] : paddr[11:4];
            wait_command.word <= read_seq ? {1'b0, paddr[2]} : paddr[3:2];
          end
        end
      end

      // waiting on the core
      case (wait_kind)
        WAIT_POST: begin
          if (core_reset_seen) begin
            wait_kind <= WAIT_NONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (queue_count != 2'd2) begin
            wait_kind <= WAIT_NONE;
            pready <= 1'b1;
            pslverr <= 1'b0;
            queue_push <= 1'b1;
          end
        end
        WAIT_COMMAND: begin
          if (command_start && !queue_pop)
            issued <= 1'b1;
          if (issued && command_done) begin
            wait_kind <= WAIT_NONE;
            pready <= 1'b1;
            pslverr <= !command_accepted;
            prdata <= command_resp;
            // the target comes from the core, because a wrap can take the swap before its acknowledge arrives
            if (command_accepted && (wait_command.op == OP_SWAP)) begin
              target_running <= !command_resp[0];
              swap_sent <= 1'b1;
              seq_last <= swap_seq_last;
            end
          end else if (core_reset_seen) begin
            wait_kind <= WAIT_NONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end
        end
        WAIT_UPDATE: begin
          if (config_update)
            issued <= 1'b1;
          if (issued && config_done) begin
            wait_kind <= WAIT_NONE;
            pready <= 1'b1;
            pslverr <= !config_accepted;
          end else if (core_reset_seen) begin
            wait_kind <= WAIT_NONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
