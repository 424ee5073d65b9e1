module rcb_handshake_src #(
  parameter int REQ_W  = 1,
  parameter int RESP_W = 1
) (
  input  logic              clk,
  input  logic              rst,

  // local side
  input  logic              start,
  input  logic [REQ_W-1:0]  start_data,
  input  logic              abort,
  output logic              ready,
  output logic              done,
  output logic              accepted,
  output logic [RESP_W-1:0] resp_data,

  // crossing
  output logic              req,
  output logic [REQ_W-1:0]  req_data,
  input  logic              ack,
  input  logic              ack_accepted,
  input  logic [RESP_W-1:0] ack_data
);

  logic ack_seen;
  logic returning;

  rcb_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign ready = !req && !returning && !ack_seen;
  assign done = req && ack_seen;

  // held by the other side until ack falls
  assign accepted = ack_accepted;
  assign resp_data = ack_data;

  // after a reset, wait for ack low so that a transfer in flight is never taken for a new one
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      returning <= 1'b1;
    end else if (start && ready) begin
      req <= 1'b1;
    end else if (req && (ack_seen || abort)) begin
      req <= 1'b0;
      returning <= 1'b1;
    end else if (returning && !ack_seen) begin
      returning <= 1'b0;
    end
  end

  // held data
  always_ff @(posedge clk)
    if (start && ready)
      req_data <= start_data;

endmodule
