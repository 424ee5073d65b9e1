module rcb_clock_mux (
  input  logic clk_hs,
  input  logic clk_ls,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic presetn,
  input  logic req_hs,
  input  logic req_ls,
  input  logic clear_hs,
  input  logic clear_ls,
  output logic clk_core,
  output logic en_hs,
  output logic en_ls
);

  logic power_on;
  logic clear_hs_n;
  logic clear_ls_n;
  logic drop_hs_n;
  logic drop_ls_n;
  logic clk_hs_n;
  logic clk_ls_n;
  logic req_hs_n;
  logic req_ls_n;
  logic arm_hs;
  logic arm_ls;
  logic arm_hs_n;
  logic arm_ls_n;

  // clears: both resets low, a timeout clear from pclk, or scan_mode
  NOR2x1_ASAP7_75t_R u_power_on (
    .A (rst_n),
    .B (presetn),
    .Y (power_on)
  );

  NOR3x1_ASAP7_75t_R u_clear_hs (
    .A (power_on),
    .B (clear_hs),
    .C (scan_mode),
    .Y (clear_hs_n)
  );

  NOR3x1_ASAP7_75t_R u_clear_ls (
    .A (power_on),
    .B (clear_ls),
    .C (scan_mode),
    .Y (clear_ls_n)
  );

  // the enables themselves never clear on the resets: the cleared first stage takes them low
  // at the next falling edge of their own clock, so both resets together cut no clock phase
  NOR2x1_ASAP7_75t_R u_drop_hs (
    .A (clear_hs),
    .B (scan_mode),
    .Y (drop_hs_n)
  );

  NOR2x1_ASAP7_75t_R u_drop_ls (
    .A (clear_ls),
    .B (scan_mode),
    .Y (drop_ls_n)
  );

  // clk_hs side
  INVx1_ASAP7_75t_R u_clk_inv_hs (
    .A (clk_hs),
    .Y (clk_hs_n)
  );

  INVx1_ASAP7_75t_R u_req_inv_hs (
    .A (req_hs),
    .Y (req_hs_n)
  );

  NOR2x1_ASAP7_75t_R u_arm_hs (
    .A (req_hs_n),
    .B (en_ls),
    .Y (arm_hs)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync1_hs (
    .CLK    (clk_hs_n),
    .D      (arm_hs),
    .RESETN (clear_hs_n),
    .SETN   (1'b1),
    .QN     (arm_hs_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync2_hs (
    .CLK    (clk_hs_n),
    .D      (arm_hs_n),
    .RESETN (1'b1),
    .SETN   (drop_hs_n),
    .QN     (en_hs)
  );

  // clk_ls side
  INVx1_ASAP7_75t_R u_clk_inv_ls (
    .A (clk_ls),
    .Y (clk_ls_n)
  );

  INVx1_ASAP7_75t_R u_req_inv_ls (
    .A (req_ls),
    .Y (req_ls_n)
  );

  NOR2x1_ASAP7_75t_R u_arm_ls (
    .A (req_ls_n),
    .B (en_hs),
    .Y (arm_ls)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync1_ls (
    .CLK    (clk_ls_n),
    .D      (arm_ls),
    .RESETN (clear_ls_n),
    .SETN   (1'b1),
    .QN     (arm_ls_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync2_ls (
    .CLK    (clk_ls_n),
    .D      (arm_ls_n),
    .RESETN (1'b1),
    .SETN   (drop_ls_n),
    .QN     (en_ls)
  );

  // root
  AO222x2_ASAP7_75t_R u_root (
    .A1 (clk_hs),
    .A2 (en_hs),
    .B1 (clk_ls),
    .B2 (en_ls),
    .C1 (scan_clk),
    .C2 (scan_mode),
    .Y  (clk_core)
  );

endmodule
