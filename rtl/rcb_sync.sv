module rcb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_n;

  // both stages invert, so q has the polarity of d
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_R u_stage1 (
      .CLK (clk),
      .D   (d[i]),
      .QN  (first_n[i])
    );

    DFFHQNx1_ASAP7_75t_R u_stage2 (
      .CLK (clk),
      .D   (first_n[i]),
      .QN  (q[i])
    );
  end

endmodule
