module rcb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic bypass_n,
  input  logic scan_mode,
  output logic reset_sync_n
);

  logic first_n;
  logic released;
  logic scan_mode_n;

  // first stage holds QN high in reset, second stage holds QN low
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (released)
  );

  // scan bypass
  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (released),
    .A2 (scan_mode_n),
    .B1 (bypass_n),
    .B2 (scan_mode),
    .Y  (reset_sync_n)
  );

endmodule
