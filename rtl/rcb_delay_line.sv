module rcb_delay_line
  import rcb_pkg::*;
#(
  parameter int WIDTH = SAMPLE_W + 1
)
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               write_enable,
  input  logic [DELAY_W-1:0] delay,
  input  logic [DELAY_W-1:0] write_index,
  input  logic [WIDTH-1:0]   data_in,
  output logic [WIDTH-1:0]   data_out
);

  localparam int LANE_W = 16;
  localparam int WORD_LANES = 4;
  localparam int WORD_W = LANE_W * WORD_LANES;

  logic [WORD_W-1:0]    write_data;
  logic [WORD_W-1:0]    write_mask;
  logic [WORD_W-1:0]    read_data;
  logic [WIDTH-1:0]     lane_data [WORD_LANES];
  logic [DELAY_W-1:0]   read_index;
  logic [1:0]           select_lane;
  logic                 short_delay;
  logic                 read_enable;
  logic [WIDTH-1:0]     short_head_q;
  logic [WIDTH-1:0]     short_q [DELAY_REG_PATH];

  // one lane written per cycle through the bit mask
  for (genvar lane = 0; lane < WORD_LANES; lane++) begin : g_lane
    assign write_data[lane*LANE_W +: LANE_W] = LANE_W'(data_in);
    assign write_mask[lane*LANE_W +: LANE_W] = LANE_W'({WIDTH{write_index[1:0] == 2'(lane)}});
    assign lane_data[lane] = read_data[lane*LANE_W +: WIDTH];
  end

  // read_index is write_index - delay - 1, the first sample of the word needed next;
  // the word is read once, as the read pointer enters it, and the macro output holds it
  assign short_delay = delay < DELAY_W'(DELAY_REG_PATH);
  assign read_index = write_index + ~delay;
  assign read_enable = ~short_delay & (read_index[1:0] == 2'd0);
  assign select_lane = read_index[1:0] - 2'd1;

  rcb_ram_2p64x64 u_ram (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_address (write_index[DELAY_W-1:2]),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_index[DELAY_W-1:2]),
    .read_data     (read_data)
  );

  // register path for delays too short for the macro, with the same latency
  always_ff @(posedge clk) begin
    short_head_q <= data_in;
    short_q[0] <= short_head_q;
    for (int stage = 1; stage < DELAY_REG_PATH; stage++) begin
      short_q[stage] <= short_q[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (short_delay) begin
      data_out <= short_q[delay[2:0]];
    end else begin
      data_out <= lane_data[select_lane];
    end
  end

  a_no_collision: assert property (@(posedge clk) disable iff (rst) !(read_enable && write_enable && read_index[DELAY_W-1:2] == write_index[DELAY_W-1:2]));

endmodule
