module rcb_rate_switch
  import rcb_ctl_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // RATE writes
  input  logic        rate_write,
  input  logic        rate_value,
  input  logic [15:0] timeout,

  // status, synchronized to pclk
  input  logic        en_hs_seen,
  input  logic        en_ls_seen,
  input  logic        core_reset_seen,
  input  logic        core_halted_seen,
  input  logic        core_ready_seen,
  input  logic        channels_idle,

  // clock mux and core
  output logic        req_hs,
  output logic        req_ls,
  output logic        clear_hs,
  output logic        clear_ls,
  output logic        drain,
  output logic        restart,

  // RATE fields
  output logic        rate_sel,
  output logic        active,
  output logic [2:0]  state_code,
  output logic        running_state,
  output logic        config_allowed,
  output logic        switch_done,
  output logic        switch_fail
);

  typedef enum logic [3:0] {
    S_RUN,
    S_DRAIN,
    S_STOP,
    S_SWITCH,
    S_BACKOFF,
    S_CLEAR,
    S_RESTART,
    S_RESTART_WAIT,
    S_RECOVER
  } state_t;

  localparam logic [15:0] SETTLE_CYCLES = 16'd4;
  localparam logic [15:0] CLEAR_CYCLES = 16'd4;
  localparam logic [15:0] RESTART_CYCLES = 16'd4;

  state_t      state;
  logic        target;
  logic        failed;
  logic        requested;
  logic [15:0] count;
  logic        en_target;
  logic        en_other;
  logic        ls_only;

  assign en_target = target ? en_ls_seen : en_hs_seen;
  assign en_other = target ? en_hs_seen : en_ls_seen;
  assign ls_only = en_ls_seen && !en_hs_seen;
  assign active = en_ls_seen;
  assign running_state = (state == S_RUN);
  assign config_allowed = (state == S_RUN) || (state == S_RESTART_WAIT);

  always_comb begin
    case (state)
      S_RUN: state_code = RATE_RUN;
      S_DRAIN: state_code = RATE_DRAIN;
      S_STOP: state_code = RATE_STOP;
      S_RESTART: state_code = RATE_RESTART;
      S_RESTART_WAIT: state_code = RATE_RESTART;
      default: state_code = RATE_SWITCH;
    endcase
  end

  // an APB reset takes the select from the mux, so the core clock keeps running
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= (en_hs_seen != en_ls_seen) && !core_halted_seen ? S_RUN : S_RECOVER;
      rate_sel <= ls_only;
      target <= ls_only;
      req_hs <= !ls_only;
      req_ls <= ls_only;
      clear_hs <= 1'b0;
      clear_ls <= 1'b0;
      drain <= 1'b0;
      restart <= 1'b0;
      failed <= 1'b0;
      requested <= 1'b0;
      count <= 16'd0;
      switch_done <= 1'b0;
      switch_fail <= 1'b0;
    end else begin
      switch_done <= 1'b0;
      switch_fail <= 1'b0;
      count <= count + 16'd1;

      case (state)
        S_RUN: begin
          if (rate_write && (rate_value != active)) begin
            state <= S_DRAIN;
            rate_sel <= rate_value;
            target <= rate_value;
            failed <= 1'b0;
            requested <= 1'b1;
            drain <= 1'b1;
          end
        end

        S_DRAIN: begin
          if ((core_halted_seen || core_reset_seen) && channels_idle) begin
            state <= S_STOP;
            if (target)
              req_hs <= 1'b0;
            else
              req_ls <= 1'b0;
          end
        end

        S_STOP: begin
          if (!en_other) begin
            state <= S_SWITCH;
            count <= 16'd0;
            if (target)
              req_ls <= 1'b1;
            else
              req_hs <= 1'b1;
          end
        end

        // new clock, with a timeout
        S_SWITCH: begin
          if (en_target && !en_other) begin
            state <= S_RESTART;
            count <= 16'd0;
            restart <= 1'b1;
            drain <= 1'b0;
          end else if (count >= timeout) begin
            state <= S_BACKOFF;
            count <= 16'd0;
            if (target)
              req_ls <= 1'b0;
            else
              req_hs <= 1'b0;
          end
        end

        // a live clock drops its enable by itself within these cycles, so the clear never cuts a phase
        S_BACKOFF: begin
          if (count == SETTLE_CYCLES) begin
            state <= S_CLEAR;
            count <= 16'd0;
            if (target)
              clear_ls <= 1'b1;
            else
              clear_hs <= 1'b1;
          end
        end

        S_CLEAR: begin
          if (count == CLEAR_CYCLES) begin
            clear_hs <= 1'b0;
            clear_ls <= 1'b0;
          end
          if (count == CLEAR_CYCLES + 16'd1) begin
            state <= S_SWITCH;
            count <= 16'd0;
            failed <= 1'b1;
            target <= !target;
            rate_sel <= !target;
            if (target)
              req_hs <= 1'b1;
            else
              req_ls <= 1'b1;
          end
        end

        S_RESTART: begin
          if (count == RESTART_CYCLES) begin
            state <= S_RESTART_WAIT;
            restart <= 1'b0;
          end
        end

        S_RESTART_WAIT: begin
          if (!core_reset_seen && core_ready_seen) begin
            state <= S_RUN;
            requested <= 1'b0;
            switch_done <= requested && !failed;
            switch_fail <= failed;
          end
        end

        // after an APB reset: wait for the selected clock, and restart a core that a switch had parked
        default: begin
          if (en_target && !en_other) begin
            if (core_halted_seen) begin
              state <= S_RESTART;
              count <= 16'd0;
              restart <= 1'b1;
            end else begin
              state <= S_RUN;
            end
          end else if (count >= timeout) begin
            state <= S_BACKOFF;
            count <= 16'd0;
            if (target)
              req_ls <= 1'b0;
            else
              req_hs <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
