module rcb_handshake_dst #(
  parameter int REQ_W  = 1,
  parameter int RESP_W = 1
) (
  input  logic              clk,
  input  logic              rst,

  // crossing
  input  logic              req,
  input  logic [REQ_W-1:0]  req_data,
  output logic              ack,
  output logic              ack_accepted,
  output logic [RESP_W-1:0] ack_data,

  // local side
  output logic              take,
  output logic [REQ_W-1:0]  take_data,
  input  logic              finish,
  input  logic [RESP_W-1:0] finish_data
);

  logic req_seen;
  logic armed;
  logic busy;

  rcb_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // the source holds req_data from req high until it has seen ack
  assign take_data = req_data;
  assign take = armed && req_seen && !ack && !busy;

  // a request already high when this side leaves reset is acknowledged as dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
    end else if (!armed) begin
      if (!req_seen) begin
        armed <= 1'b1;
        ack <= 1'b0;
      end else begin
        ack <= 1'b1;
      end
    end else if (finish && (busy || take)) begin
      busy <= 1'b0;
      ack <= 1'b1;
    end else if (take) begin
      busy <= 1'b1;
    end else if (ack && !req_seen) begin
      ack <= 1'b0;
    end
  end

  // held response
  always_ff @(posedge clk) begin
    if (!rst && !armed && req_seen && !ack)
      ack_accepted <= 1'b0;
    else if (!rst && armed && finish && (busy || take))
      ack_accepted <= 1'b1;
  end

  always_ff @(posedge clk)
    if (!rst && armed && finish && (busy || take))
      ack_data <= finish_data;

endmodule
