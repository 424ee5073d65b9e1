module rcb_branch
  import rcb_pkg::*;
(
  input  logic                              clk,
  input  logic                              load,
  input  logic [LANES*COEF_W-1:0]           coef_word,
  input  logic [TAPS*(SAMPLE_W+1)-1:0]      taps,
  output logic signed [OUT_W-1:0]           result
);

  localparam int DATA_W = SAMPLE_W + 1;
  localparam int HALF_W = COEF_W / 2;
  localparam int PART_W = DATA_W + HALF_W;
  localparam int PRODUCT_W = DATA_W + COEF_W;
  localparam int GROUP_A = (TAPS + 1) / 2;
  localparam int GROUP_B = TAPS - GROUP_A;
  localparam int SUM_W = PRODUCT_W + 2;
  localparam int ACC_W = SUM_W + 1;
  localparam int SHIFTED_W = ACC_W - ROUND_SHIFT;
  localparam logic signed [ACC_W-1:0] ROUND_BIAS = ACC_W'(1) <<< (ROUND_SHIFT - 1);
  localparam logic signed [OUT_W-1:0] OUT_MAX = {1'b0, {(OUT_W-1){1'b1}}};
  localparam logic signed [OUT_W-1:0] OUT_MIN = {1'b1, {(OUT_W-1){1'b0}}};

  logic signed [COEF_W-1:0]    coef_q [TAPS];
  logic signed [DATA_W-1:0]    tap [TAPS];
  logic signed [HALF_W:0]      coef_low [TAPS];
  logic signed [HALF_W-1:0]    coef_high [TAPS];
  logic signed [PART_W-1:0]    part_low_q [TAPS];
  logic signed [PART_W-1:0]    part_high_q [TAPS];
  logic signed [PRODUCT_W-1:0] product_q [TAPS];
  logic signed [SUM_W-1:0]     sum_a;
  logic signed [SUM_W-1:0]     sum_b;
  logic signed [SUM_W-1:0]     sum_a_q;
  logic signed [SUM_W-1:0]     sum_b_q;
  logic signed [ACC_W-1:0]     acc_q;
  logic signed [SHIFTED_W-1:0] shifted;
  logic                        overflow;

  // coefficients; lanes at and above TAPS are not read
  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < TAPS; i++) begin
        coef_q[i] <= coef_word[i*COEF_W +: COEF_W];
      end
    end
  end

  // multiply, first stage: the coefficient split into a signed high and an unsigned low byte
  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    assign tap[i] = taps[i*DATA_W +: DATA_W];
    assign coef_low[i] = {1'b0, coef_q[i][HALF_W-1:0]};
    assign coef_high[i] = coef_q[i][COEF_W-1:HALF_W];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      part_low_q[i] <= PART_W'(tap[i] * coef_low[i]);
      part_high_q[i] <= PART_W'(tap[i] * coef_high[i]);
    end
  end

  // multiply, second stage
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS; i++) begin
      product_q[i] <= (PRODUCT_W'(part_high_q[i]) <<< HALF_W) + PRODUCT_W'(part_low_q[i]);
    end
  end

  // adder tree, first stage: two groups
  always_comb begin
    sum_a = '0;
    for (int i = 0; i < GROUP_A; i++) begin
      sum_a = sum_a + SUM_W'(product_q[i]);
    end
    sum_b = '0;
    for (int i = GROUP_A; i < GROUP_A + GROUP_B; i++) begin
      sum_b = sum_b + SUM_W'(product_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    sum_a_q <= sum_a;
    sum_b_q <= sum_b;
  end

  // adder tree, second stage, with the rounding bias
  always_ff @(posedge clk) begin
    acc_q <= ACC_W'(sum_a_q) + ACC_W'(sum_b_q) + ROUND_BIAS;
  end

  // round: arithmetic shift and saturation
  assign shifted = SHIFTED_W'(acc_q >>> ROUND_SHIFT);
  assign overflow = shifted[SHIFTED_W-1:OUT_W-1] != {(SHIFTED_W-OUT_W+1){shifted[SHIFTED_W-1]}};

  always_ff @(posedge clk) begin
    if (overflow) begin
      result <= shifted[SHIFTED_W-1] ? OUT_MIN : OUT_MAX;
    end else begin
      result <= shifted[OUT_W-1:0];
    end
  end

endmodule
