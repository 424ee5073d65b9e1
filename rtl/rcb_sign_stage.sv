module rcb_sign_stage
  import rcb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       start,
  input  logic                       run,
  input  logic [STAMP_W-1:0]         count,
  input  logic                       window_open,
  input  logic [LOOP_W-1:0]          loop_latency,
  input  logic [DELAY_W-1:0]         delay_hi,
  input  logic signed [CORR_W-1:0]   correction,
  input  logic                       hop,
  input  logic                       hop_phase,
  input  logic signed [SAMPLE_W-1:0] sample,
  output logic signed [SAMPLE_W:0]   sample_signed,
  output logic                       first_of_dwell,
  output logic                       missed_boundary,
  output logic                       queue_overflow,
  output logic [4:0]                 queue_level
);

  // the head and the next entry sit in registers, the rest of the queue in a ring
  localparam int RING_DEPTH = HOP_QUEUE_DEPTH - 2;
  localparam int RING_W = 6;
  localparam int LEVEL_W = 6;
  localparam int BASE_W = DELAY_W + 1;

  logic [LEVEL_W-1:0]        level_q;
  logic [LEVEL_W-1:0]        level_d;
  logic [STAMP_W-1:0]        head_stamp_q;
  logic                      head_phase_q;
  logic [STAMP_W-1:0]        next_stamp_q;
  logic                      next_phase_q;
  logic [STAMP_W:0]          ring_q [RING_DEPTH];
  logic [RING_W-1:0]         ring_read_q;
  logic [RING_W-1:0]         ring_write_q;
  logic [STAMP_W-1:0]        pointer_q;
  logic                      sign_q;
  logic                      last_phase_q;

  logic                      head_valid;
  logic                      next_valid;
  logic                      ring_valid;
  logic                      full;
  logic                      push;
  logic                      pop;
  logic                      ring_push;
  logic                      ring_pop;
  logic [STAMP_W:0]          ring_head;
  logic [STAMP_W-1:0]        distance;
  logic                      reached;
  logic                      late;
  logic                      sign_d;
  logic [BASE_W-1:0]         base;
  logic [STAMP_W-1:0]        offset;
  logic [STAMP_W-1:0]        stamp_stay;
  logic [STAMP_W-1:0]        stamp_move;
  logic [STAMP_W-1:0]        pointer_stay;
  logic [STAMP_W-1:0]        pointer_move;
  logic signed [SAMPLE_W:0]  sample_wide;
  logic signed [SAMPLE_W:0]  sample_negated;

  // queue state
  assign head_valid = level_q != 0;
  assign next_valid = level_q > 1;
  assign ring_valid = level_q > 2;
  assign full = level_q == LEVEL_W'(HOP_QUEUE_DEPTH);
  assign ring_head = (ring_read_q < RING_W'(RING_DEPTH)) ? ring_q[ring_read_q] : ring_q[0];

  // reached or passed: the sign of the modular distance
  assign distance = count - pointer_q;
  assign reached = head_valid & ~distance[STAMP_W-1];
  assign late = distance != 0;
  assign pop = reached & ~start;

  // a start empties the queue, and the hop of that cycle becomes its only entry
  assign push = hop & (start | ~full);
  assign ring_push = push & ~start & (pop ? ring_valid : next_valid);
  assign ring_pop = pop & ring_valid;

  always_comb begin
    level_d = level_q + LEVEL_W'(push) - LEVEL_W'(pop);
    if (start) begin
      level_d = LEVEL_W'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_q <= '0;
      ring_read_q <= '0;
      ring_write_q <= '0;
    end else begin
      level_q <= level_d;
      if (start) begin
        ring_read_q <= ring_write_q;
      end else if (ring_pop) begin
        ring_read_q <= (ring_read_q == RING_W'(RING_DEPTH - 1)) ? '0 : ring_read_q + 1'b1;
      end
      if (ring_push) begin
        ring_write_q <= (ring_write_q == RING_W'(RING_DEPTH - 1)) ? '0 : ring_write_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring_q[ring_write_q] <= {hop_phase, count};
    end
  end

  // head and next entries
  always_ff @(posedge clk) begin
    if (pop & next_valid) begin
      head_stamp_q <= next_stamp_q;
      head_phase_q <= next_phase_q;
    end else if (start | pop | ~head_valid) begin
      head_stamp_q <= count;
      head_phase_q <= hop_phase;
    end
    if (pop & ring_valid) begin
      next_stamp_q <= ring_head[STAMP_W-1:0];
      next_phase_q <= ring_head[STAMP_W];
    end else if (pop | ~next_valid) begin
      next_stamp_q <= count;
      next_phase_q <= hop_phase;
    end
  end

  // pointer of the head entry, recomputed every cycle so that a new correction acts at once
  assign base = BASE_W'(loop_latency) + BASE_W'(delay_hi) + BASE_W'(POINTER_OFFSET);
  assign offset = STAMP_W'(base) + STAMP_W'(correction);
  assign stamp_stay = (head_valid & ~start) ? head_stamp_q : count;
  assign stamp_move = next_valid ? next_stamp_q : count;
  assign pointer_stay = stamp_stay + offset;
  assign pointer_move = stamp_move + offset;

  always_ff @(posedge clk) begin
    pointer_q <= pop ? pointer_move : pointer_stay;
  end

  // dwell sign; a start takes the phase of the last hop, whose entry the start removed
  always_comb begin
    sign_d = sign_q;
    if (pop) begin
      sign_d = head_phase_q;
    end else if (start) begin
      sign_d = last_phase_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sign_q <= 1'b0;
      last_phase_q <= 1'b0;
    end else begin
      sign_q <= sign_d;
      if (hop) begin
        last_phase_q <= hop_phase;
      end
    end
  end

  // 13-bit product, so that -(-2048) is exact
  assign sample_wide = (SAMPLE_W + 1)'(sample);
  assign sample_negated = -sample_wide;

  always_ff @(posedge clk) begin
    sample_signed <= sign_d ? sample_negated : sample_wide;
    first_of_dwell <= pop;
  end

  // status events
  always_ff @(posedge clk) begin
    if (rst) begin
      missed_boundary <= 1'b0;
      queue_overflow <= 1'b0;
    end else begin
      missed_boundary <= pop & late & window_open & run;
      queue_overflow <= hop & ~start & full;
    end
  end

  assign queue_level = (level_q > 31) ? 5'd31 : level_q[4:0];

  // the compare and the sign select act within one cycle
  a_sign_set: assert property (@(posedge clk) disable iff (rst) (pop && head_phase_q) |=> (sign_q && first_of_dwell));
  a_sign_clear: assert property (@(posedge clk) disable iff (rst) (pop && !head_phase_q) |=> (!sign_q && first_of_dwell));

endmodule
