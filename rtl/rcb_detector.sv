module rcb_detector
  import rcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic                      run,
  input  logic                      enable,
  input  logic [1:0]                window,
  input  logic [7:0]                threshold,
  input  logic [5:0]                corr_max,
  input  logic signed [OUT_W-1:0]   lo_even,
  input  logic signed [OUT_W-1:0]   hi_even,
  input  logic signed [OUT_W-1:0]   lo_odd,
  input  logic signed [OUT_W-1:0]   hi_odd,
  input  logic                      beat_valid,
  input  logic                      beat_first,
  output logic signed [CORR_W-1:0]  correction,
  output logic                      acc_negative
);

  localparam int WINDOW_MAX = 3;
  localparam int HISTORY = 2 * WINDOW_MAX;
  localparam int ACC_W = 9;

  logic [1:0]               agree;
  logic [1:0]               score_q [HISTORY];
  logic                     valid_q [1:HISTORY-1];
  logic                     first_q [1:WINDOW_MAX-1];
  logic [2:0]               late_sum;
  logic [2:0]               early_sum;
  logic                     boundary;
  logic                     all_valid;
  logic                     use_boundary;
  logic                     later_q;
  logic                     earlier_q;
  logic signed [ACC_W-1:0]  acc_q;
  logic signed [ACC_W-1:0]  acc_d;
  logic signed [ACC_W-1:0]  limit;
  logic                     step_up;
  logic                     step_down;
  logic signed [CORR_W:0]   corr_sum;
  logic signed [CORR_W:0]   corr_limit;
  logic signed [CORR_W-1:0] corr_d;

  // agreement of the bands on each phase; the high band is negated on the odd phase
  assign agree = 2'(lo_even[OUT_W-1] == hi_even[OUT_W-1]) + 2'(lo_odd[OUT_W-1] != hi_odd[OUT_W-1]);

  // score history, index 0 is the beat in the band-sum register
  always_ff @(posedge clk) begin
    score_q[0] <= agree;
    for (int i = 1; i < HISTORY; i++) begin
      score_q[i] <= score_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i < HISTORY; i++) begin
        valid_q[i] <= 1'b0;
      end
    end else begin
      valid_q[1] <= beat_valid;
      for (int i = 2; i < HISTORY; i++) begin
        valid_q[i] <= valid_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    first_q[1] <= beat_first;
    for (int i = 2; i < WINDOW_MAX; i++) begin
      first_q[i] <= first_q[i-1];
    end
  end

  // early and late windows around the boundary beat; a window of 0 is taken as 1
  always_comb begin
    case (window)
      2'd2: begin
        late_sum = 3'(score_q[0]) + 3'(score_q[1]);
        early_sum = 3'(score_q[2]) + 3'(score_q[3]);
        boundary = first_q[1];
        all_valid = beat_valid & valid_q[1] & valid_q[2] & valid_q[3];
      end
      2'd3: begin
        late_sum = 3'(score_q[0]) + 3'(score_q[1]) + 3'(score_q[2]);
        early_sum = 3'(score_q[3]) + 3'(score_q[4]) + 3'(score_q[5]);
        boundary = first_q[2];
        all_valid = beat_valid & valid_q[1] & valid_q[2] & valid_q[3] & valid_q[4] & valid_q[5];
      end
      default: begin
        late_sum = 3'(score_q[0]);
        early_sum = 3'(score_q[1]);
        boundary = beat_first;
        all_valid = beat_valid & valid_q[1];
      end
    endcase
  end

  // a start or a drain in this cycle takes the last beat out of the valid beats
  assign use_boundary = enable & boundary & all_valid & run & ~start;

  // decision
  always_ff @(posedge clk) begin
    if (rst) begin
      later_q <= 1'b0;
      earlier_q <= 1'b0;
    end else begin
      later_q <= use_boundary & (early_sum > late_sum);
      earlier_q <= use_boundary & (early_sum < late_sum);
    end
  end

  // loop filter; a threshold of 0 is taken as 1
  assign limit = (threshold == 8'd0) ? ACC_W'(1) : ACC_W'(threshold);
  assign step_up = acc_q >= limit;
  assign step_down = acc_q <= -limit;

  always_comb begin
    acc_d = acc_q;
    if (step_up | step_down) begin
      acc_d = '0;
    end
    acc_d = acc_d + ACC_W'(later_q) - ACC_W'(earlier_q);
  end

  // correction, clamped in every cycle so that a lowered limit acts at once
  assign corr_sum = (CORR_W + 1)'(correction) + (CORR_W + 1)'(step_up) - (CORR_W + 1)'(step_down);
  assign corr_limit = (CORR_W + 1)'(corr_max);

  always_comb begin
    corr_d = CORR_W'(corr_sum);
    if (corr_sum > corr_limit) begin
      corr_d = CORR_W'(corr_limit);
    end else if (corr_sum < -corr_limit) begin
      corr_d = CORR_W'(-corr_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_q <= '0;
      correction <= '0;
    end else begin
      acc_q <= acc_d;
      correction <= corr_d;
    end
  end

  assign acc_negative = acc_q[ACC_W-1];

endmodule
