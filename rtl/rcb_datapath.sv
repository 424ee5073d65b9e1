module rcb_datapath
  import rcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,            // synchronous, active high: core reset or RESTART
  input  logic                      out_clear_n,    // rst_n (or 1 in scan_mode): asynchronous clear of m_axis_tvalid
  input  logic                      scan_mode,      // test enable of the clock gates

  // converter, west edge
  input  logic [SAMPLE_W-1:0]       adc_lo_data,
  input  logic [SAMPLE_W-1:0]       adc_hi_data,
  input  logic                      adc_sync,

  // capture, east edge
  output logic [31:0]               m_axis_tdata,
  output logic [1:0]                m_axis_tuser,
  output logic                      m_axis_tvalid,

  // configuration in force (from the shadow registers; change only in the cycle of start)
  input  logic [DELAY_W-1:0]        delay_lo,
  input  logic [DELAY_W-1:0]        delay_hi,
  input  logic [LOOP_W-1:0]         loop_latency,
  input  logic                      det_enable,
  input  logic [1:0]                det_window,     // 0 taken as 1
  input  logic [7:0]                det_threshold,  // 0 taken as 1
  input  logic [5:0]                corr_max,

  // coefficients: the four table words at the current step, loaded into all four branches when start is high
  input  logic [LANES*COEF_W-1:0]   coef_lo0,
  input  logic [LANES*COEF_W-1:0]   coef_lo1,
  input  logic [LANES*COEF_W-1:0]   coef_hi0,
  input  logic [LANES*COEF_W-1:0]   coef_hi1,

  // start of a flushed window: the cycle S in which new configuration and coefficients take effect
  input  logic                      start,
  // run: 0 during DRAIN/STOP (inputs ignored, tvalid low, no start); 1 otherwise
  input  logic                      run,

  // hop from the sequencer: high in each cycle in which the lo_hop output register is 1
  input  logic                      hop,
  input  logic                      hop_phase,

  // status
  output logic                      missed_boundary,  // one-cycle event
  output logic                      queue_overflow,   // one-cycle event
  output logic signed [CORR_W-1:0]  correction,
  output logic                      det_acc_negative,
  output logic [4:0]                queue_level       // saturates at 31
);

  localparam int DATA_W = SAMPLE_W + 1;
  localparam int WINDOW_W = 9;
  localparam int FLAG_STAGES = 7;
  localparam int SYNC_STAGES = 8;
  localparam int SUM_W = OUT_W + 1;
  localparam logic signed [SUM_W-1:0] SUM_MAX = SUM_W'((1 << (OUT_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] SUM_MIN = -SUM_W'(1 << (OUT_W - 1));

  logic [SAMPLE_W-1:0]         lo_in_q;
  logic [SAMPLE_W-1:0]         hi_in_q;
  logic                        sync_in_q;
  logic [STAMP_W-1:0]          count_q;
  logic [DATA_W-1:0]           lo_delayed;
  logic [SAMPLE_W-1:0]         hi_delayed;
  logic signed [SAMPLE_W-1:0]  lo_sample_q;
  logic signed [DATA_W-1:0]    hi_signed;
  logic                        hi_first;
  logic signed [DATA_W-1:0]    lo_taps_q [TAPS];
  logic signed [DATA_W-1:0]    hi_taps_q [TAPS];
  logic [TAPS*DATA_W-1:0]      lo_taps;
  logic [TAPS*DATA_W-1:0]      hi_taps;
  logic signed [OUT_W-1:0]     lo_even;
  logic signed [OUT_W-1:0]     lo_odd;
  logic signed [OUT_W-1:0]     hi_even;
  logic signed [OUT_W-1:0]     hi_odd;
  logic [FLAG_STAGES-1:0]      first_q;
  logic [SYNC_STAGES-1:0]      sync_q;
  logic signed [SUM_W-1:0]     even_sum;
  logic signed [SUM_W-1:0]     odd_sum;
  logic signed [OUT_W-1:0]     even_q;
  logic signed [OUT_W-1:0]     odd_q;
  logic [WINDOW_W-1:0]         window_q;
  logic [WINDOW_W-1:0]         window_load;
  logic [WINDOW_W-1:0]         hi_reach;
  logic [WINDOW_W-1:0]         corr_reach;
  logic                        beat_valid_next;
  logic                        armed_q;
  logic                        beat_valid_q;
  logic                        window_open;

  // input registers at the west edge
  always_ff @(posedge clk) begin
    lo_in_q <= adc_lo_data;
    hi_in_q <= adc_hi_data;
    sync_in_q <= adc_sync;
  end

  // index of the sample in the input registers; the hop queue stamps with it
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 1'b1;
    end
  end

  // delay lines
  rcb_delay_line #(.WIDTH(DATA_W)) u_delay_lo (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_mode),
    .write_enable (run),
    .delay        (delay_lo),
    .write_index  (count_q[DELAY_W-1:0]),
    .data_in      ({sync_in_q, lo_in_q}),
    .data_out     (lo_delayed)
  );

  rcb_delay_line #(.WIDTH(SAMPLE_W)) u_delay_hi (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_mode),
    .write_enable (run),
    .delay        (delay_hi),
    .write_index  (count_q[DELAY_W-1:0]),
    .data_in      (hi_in_q),
    .data_out     (hi_delayed)
  );

  // dwell sign on the high band; the low band waits beside it
  rcb_sign_stage u_sign (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .run             (run),
    .count           (count_q),
    .window_open     (window_open),
    .loop_latency    (loop_latency),
    .delay_hi        (delay_hi),
    .correction      (correction),
    .hop             (hop),
    .hop_phase       (hop_phase),
    .sample          (hi_delayed),
    .sample_signed   (hi_signed),
    .first_of_dwell  (hi_first),
    .missed_boundary (missed_boundary),
    .queue_overflow  (queue_overflow),
    .queue_level     (queue_level)
  );

  always_ff @(posedge clk) begin
    lo_sample_q <= lo_delayed[SAMPLE_W-1:0];
  end

  // tap registers
  always_ff @(posedge clk) begin
    lo_taps_q[0] <= DATA_W'(lo_sample_q);
    hi_taps_q[0] <= hi_signed;
    for (int i = 1; i < TAPS; i++) begin
      lo_taps_q[i] <= lo_taps_q[i-1];
      hi_taps_q[i] <= hi_taps_q[i-1];
    end
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_taps
    assign lo_taps[i*DATA_W +: DATA_W] = lo_taps_q[i];
    assign hi_taps[i*DATA_W +: DATA_W] = hi_taps_q[i];
  end

  // polyphase branches
  rcb_branch u_branch_lo0 (
    .clk       (clk),
    .load      (start),
    .coef_word (coef_lo0),
    .taps      (lo_taps),
    .result    (lo_even)
  );

  rcb_branch u_branch_lo1 (
    .clk       (clk),
    .load      (start),
    .coef_word (coef_lo1),
    .taps      (lo_taps),
    .result    (lo_odd)
  );

  rcb_branch u_branch_hi0 (
    .clk       (clk),
    .load      (start),
    .coef_word (coef_hi0),
    .taps      (hi_taps),
    .result    (hi_even)
  );

  rcb_branch u_branch_hi1 (
    .clk       (clk),
    .load      (start),
    .coef_word (coef_hi1),
    .taps      (hi_taps),
    .result    (hi_odd)
  );

  // flags beside the data, up to the band-sum register
  always_ff @(posedge clk) begin
    first_q <= {first_q[FLAG_STAGES-2:0], hi_first};
    sync_q <= {sync_q[SYNC_STAGES-2:0], lo_delayed[SAMPLE_W]};
  end

  // flushed window: window_q reaches 0 as the first valid beat enters the band-sum register
  // a positive correction delays the first sample taken with the phase set at start
  assign corr_reach = correction[CORR_W-1] ? '0 : WINDOW_W'(correction);
  assign hi_reach = WINDOW_W'(loop_latency) + WINDOW_W'(delay_hi) + corr_reach;
  assign window_load = ((hi_reach > WINDOW_W'(delay_lo)) ? hi_reach : WINDOW_W'(delay_lo)) + WINDOW_W'(TAPS + 9);
  assign window_open = armed_q & ~start & (window_q < WINDOW_W'(8));

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
      window_q <= '0;
      beat_valid_q <= 1'b0;
    end else begin
      if (start) begin
        armed_q <= 1'b1;
        window_q <= window_load;
      end else if (window_q != '0) begin
        window_q <= window_q - 1'b1;
      end
      beat_valid_q <= armed_q & run & ~start & (window_q == '0);
    end
  end

  // early-late detector
  rcb_detector u_detector (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .run          (run),
    .enable       (det_enable),
    .window       (det_window),
    .threshold    (det_threshold),
    .corr_max     (corr_max),
    .lo_even      (lo_even),
    .hi_even      (hi_even),
    .lo_odd       (lo_odd),
    .hi_odd       (hi_odd),
    .beat_valid   (beat_valid_q),
    .beat_first   (first_q[FLAG_STAGES-1]),
    .correction   (correction),
    .acc_negative (det_acc_negative)
  );

  // band sum, with the odd phase of the high band negated
  assign even_sum = SUM_W'(lo_even) + SUM_W'(hi_even);
  assign odd_sum = SUM_W'(lo_odd) - SUM_W'(hi_odd);

  always_ff @(posedge clk) begin
    if (even_sum > SUM_MAX) begin
      even_q <= SUM_MAX[OUT_W-1:0];
    end else if (even_sum < SUM_MIN) begin
      even_q <= SUM_MIN[OUT_W-1:0];
    end else begin
      even_q <= even_sum[OUT_W-1:0];
    end
    if (odd_sum > SUM_MAX) begin
      odd_q <= SUM_MAX[OUT_W-1:0];
    end else if (odd_sum < SUM_MIN) begin
      odd_q <= SUM_MIN[OUT_W-1:0];
    end else begin
      odd_q <= odd_sum[OUT_W-1:0];
    end
  end

  // output registers at the east edge; tuser carries markers only on valid beats
  assign beat_valid_next = beat_valid_q & run & ~start & ~rst;

  always_ff @(posedge clk) begin
    m_axis_tdata <= {odd_q, even_q};
  end

  // the markers clear with tvalid, so a stopped clock never leaves one on an invalid beat
  always_ff @(posedge clk or negedge out_clear_n) begin
    if (!out_clear_n) begin
      m_axis_tuser <= 2'b00;
    end else if (beat_valid_next) begin
      m_axis_tuser <= {sync_q[SYNC_STAGES-1], first_q[FLAG_STAGES-1]};
    end else begin
      m_axis_tuser <= 2'b00;
    end
  end

  // the core clock stops while both resets are low, so tvalid clears asynchronously
  always_ff @(posedge clk or negedge out_clear_n) begin
    if (!out_clear_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= beat_valid_next;
    end
  end

endmodule
