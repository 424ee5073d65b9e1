`timescale 1ps/1ps

module tb_clock_mux;

  logic clk_hs = 1'b0;
  logic clk_ls = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_hs = 1'b0;
  logic req_ls = 1'b0;
  logic clear_hs = 1'b0;
  logic clear_ls = 1'b0;
  logic clk_core;
  logic en_hs;
  logic en_ls;
  bit   ls_run = 1'b1;
  int   failures = 0;
  int   root_edges = 0;
  realtime last_edge = 0;

  rcb_clock_mux dut (.*);

  always #500 clk_hs = !clk_hs;
  initial begin
    #211;
    forever #625 if (ls_run) clk_ls = !clk_ls;
  end

  // no phase at the root below half a clk_hs period, once the power-up enables have settled
  // at the first falling edge of each clock
  always @(clk_core) begin
    if (root_edges > 0 && $realtime > 2500 && ($realtime - last_edge) < 500) begin
      failures++;
      $error("%0t root phase of %0t ps", $time, $realtime - last_edge);
    end
    last_edge = $realtime;
    root_edges++;
  end

  always @(posedge clk_hs)
    if (en_hs && en_ls) begin
      failures++;
      $error("%0t both enables high", $time);
    end

  initial begin
    #3000;
    rst_n = 1'b1;
    presetn = 1'b1;
    req_hs = 1'b1;
    #20000;
    if (!en_hs || en_ls) begin
      failures++;
      $error("clk_hs not enabled after power-up");
    end

    // switches at random phases
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(3000, 60000));
      req_hs = !req_hs;
      #($urandom_range(0, 3000));
      req_ls = !req_ls;
    end
    #20000;

    // a stopped clk_ls, cleared after the request is dropped
    req_ls = 1'b0;
    req_hs = 1'b1;
    #20000;
    ls_run = 1'b0;
    req_hs = 1'b0;
    #($urandom_range(1000, 5000));
    req_ls = 1'b1;
    #50000;
    if (en_ls || en_hs) begin
      failures++;
      $error("enable high with no live clock");
    end
    req_ls = 1'b0;
    #40000;
    clear_ls = 1'b1;
    #40000;
    clear_ls = 1'b0;
    #10000;
    req_hs = 1'b1;
    #20000;
    if (!en_hs) begin
      failures++;
      $error("clk_hs not back after the clear");
    end
    ls_run = 1'b1;

    // both resets clear the enables, one alone does not
    rst_n = 1'b0;
    #20000;
    if (!en_hs) begin
      failures++;
      $error("rst_n alone cleared the enable");
    end
    presetn = 1'b0;
    #5000;
    if (en_hs) begin
      failures++;
      $error("power-on clear missing");
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    #20000;

    // scan_mode forces the enables low and passes scan_clk
    scan_mode = 1'b1;
    #1000;
    if (en_hs || en_ls) begin
      failures++;
      $error("enables high in scan_mode");
    end

    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d", failures);
    $finish;
  end

endmodule
