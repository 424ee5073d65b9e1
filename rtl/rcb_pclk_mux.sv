module rcb_pclk_mux (
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_apb
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_root (
    .A1 (pclk),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_apb)
  );

endmodule
