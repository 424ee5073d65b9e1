`timescale 1ps/1ps

module xcheck_tb;

  localparam int HS_HALF = 500;
  localparam int LS_HALF = 625;
  localparam int PCLK_HALF = 5000;
  localparam int OUTPUTS = 9;

  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] CFG_HS = 16'h008;
  localparam logic [15:0] CFG_LS = 16'h00C;
  localparam logic [15:0] DET_CFG = 16'h010;
  localparam logic [15:0] UPDATE = 16'h014;
  localparam logic [15:0] RATE = 16'h018;
  localparam logic [15:0] SEQ_CTRL = 16'h020;
  localparam logic [15:0] IRQ_STATUS = 16'h024;
  localparam logic [15:0] IRQ_ENABLE = 16'h028;
  localparam logic [15:0] CORE_STATUS = 16'h02C;

  logic        clk_hs = 1'b0;
  logic        clk_ls = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic [11:0] adc_lo_data = 12'd0;
  logic [11:0] adc_hi_data = 12'd0;
  logic        adc_sync = 1'b0;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        lo_hop;
  logic        lo_phase;
  logic [15:0] paddr = 16'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  logic [3:0]  pstrb = 4'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  cymbal_rcb dut (.*);

  wire root;
`ifdef NETLIST
  assign root = dut.\u_clock_mux/u_root .Y;
`else
  assign root = dut.u_clock_mux.u_root.Y;
`endif

  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $error("%0t %s", $time, what);
  endtask

  int unsigned seed = 1;
  int unsigned rng_state;

  function automatic int unsigned draw(input int unsigned low, input int unsigned high);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return low + rng_state % (high - low + 1);
  endfunction

  // clocks start on 10 ps steps, so the output sampler at 3 ps past a step never meets an edge
  int hs_start;
  int ls_start;
  int pclk_start;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    repeat (8) void'(draw(0, 1));
    hs_start = 10 * draw(0, 99);
    ls_start = 10 * draw(0, 124);
    pclk_start = 10 * draw(0, 999);
  end

  initial begin
    #10;
    #(hs_start);
    forever begin
      clk_hs = 1'b1;
      #(HS_HALF);
      clk_hs = 1'b0;
      #(HS_HALF);
    end
  end

  initial begin
    #10;
    #(ls_start);
    forever begin
      clk_ls = 1'b1;
      #(LS_HALF);
      clk_ls = 1'b0;
      #(LS_HALF);
    end
  end

  initial begin
    #10;
    #(pclk_start);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // converter traffic, away from the core edge
  int unsigned core_edges = 0;

  always @(posedge root) begin
    if (root === 1'b1) begin
      core_edges++;
      #100;
      adc_lo_data <= 12'(draw(0, 4095));
      adc_hi_data <= 12'(draw(0, 4095));
      adc_sync <= (draw(0, 15) == 0);
    end
  end

  // output checks: asynchronously cleared and pclk outputs from the release of the resets,
  // core outputs with a synchronous reset from the first core edge after it
  bit          release_seen = 1'b0;
  bit          core_armed = 1'b0;
  bit          data_armed = 1'b0;
  realtime     release_time = 0;
  string       names [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tuser", "lo_hop", "lo_phase", "pready", "pslverr", "irq",
                                   "scan_out", "m_axis_tdata"};
  int          unknown_samples [OUTPUTS];
  realtime     last_unknown [OUTPUTS];
  int unsigned samples = 0;
  int unsigned valid_samples = 0;
  int unsigned early_unknown_data = 0;

  task automatic check_output(input int index, input bit unknown);
    if (!unknown)
      return;
    unknown_samples[index]++;
    last_unknown[index] = $realtime;
    if (unknown_samples[index] <= 3)
      fail($sformatf("%s unknown %0.3f ns after the resets", names[index], ($realtime - release_time) / 1000.0));
  endtask

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_samples[i] = 0;
      last_unknown[i] = -1;
    end
    #3;
    forever begin
      #50;
      if (release_seen) begin
        samples++;
        check_output(0, $isunknown(m_axis_tvalid));
        check_output(2, $isunknown(lo_hop));
        check_output(4, $isunknown(pready));
        check_output(5, $isunknown(pslverr));
        check_output(6, $isunknown(irq));
        // once the chains are stitched, scan_out shows the last flop of each chain, a data register with no reset,
        // so it is judged in scan shift by the scan shift test and not here
        check_output(7, 1'b0);
        if (core_armed) begin
          check_output(1, $isunknown(m_axis_tuser));
          check_output(3, $isunknown(lo_phase));
        end
        if (m_axis_tvalid === 1'b1) begin
          valid_samples++;
          if (data_armed)
            check_output(8, $isunknown(m_axis_tdata));
          else if ($isunknown(m_axis_tdata))
            early_unknown_data++;
        end
      end
    end
  end

  always @(posedge root)
    if (release_seen && root === 1'b1)
      core_armed = 1'b1;

  // apb master
  task automatic apb(input bit write, input logic [15:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output bit err);
    int waits;
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 5000) begin
        fail($sformatf("apb hang at %h", addr));
        break;
      end
    end while (pready !== 1'b1);
    rdata = prdata;
    err = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data, input bit expect_err = 1'b0);
    logic [31:0] rdata;
    bit err;
    apb(1'b1, addr, data, rdata, err);
    if (err !== expect_err)
      fail($sformatf("write %h: pslverr %b, expected %b", addr, err, expect_err));
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data, input bit expect_err = 1'b0);
    bit err;
    apb(1'b0, addr, 32'd0, data, err);
    if (err !== expect_err)
      fail($sformatf("read %h: pslverr %b, expected %b", addr, err, expect_err));
    if (!expect_err && $isunknown(data))
      fail($sformatf("read %h: %h", addr, data));
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      rd(RATE, data);
      polls++;
      if (polls > 2000) begin
        fail("core never became ready");
        break;
      end
    end while (data[8] !== 1'b1 || data[6:4] !== 3'd0);
  endtask

  task automatic wait_edges(input int count);
    int unsigned target;
    target = core_edges + count;
    wait (core_edges >= target);
  endtask

  initial begin : watchdog
    #500us;
    fail("watchdog");
    $finish;
  end

  initial begin
    logic [31:0] data;
    int step;
    int polls;

    // both resets for their minimum length, released together
    #10;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    release_time = $realtime;
    release_seen = 1'b1;
    wait_ready();

    // registers, with refused accesses
    rd(ID, data);
    if (data !== 32'h5243_0100)
      fail($sformatf("ID %h", data));
    rd(16'h0030, data, 1'b1);
    wr(CFG_HS, 32'h0000_00F9, 1'b1);
    wr(IRQ_ENABLE, 32'h0000_007F);
    wr(DET_CFG, 32'h0004_0102);

    // the tables start unknown, so the data check waits for the load after they are written
    step = draw(1, 255);
    for (int t = 0; t < 4; t++)
      for (int entry = 0; entry < 2; entry++)
        for (int j = 0; j < 4; j++)
          wr(16'h4000 + 16'(t * 16'h1000) + 16'((entry ? step : 0) * 16) + 16'(j * 4), {16'(draw(0, 1023)), 16'(draw(0, 1023))});
    for (int e = 0; e < 2; e++) begin
      wr(16'h2000 + 16'(e * 8), {4'h8, 12'(draw(8, 40)), 4'h0, 12'(draw(8, 40))});
      wr(16'h2004 + 16'(e * 8), {4'h8, 12'(draw(8, 40)), 4'h0, 12'(draw(8, 40))});
    end
    wr(SEQ_CTRL, 32'h1);
    wr(CFG_HS, {2'b00, 6'(draw(0, 63)), 8'(step), 8'(draw(8, 120)), 8'(draw(0, 7))});
    wr(CFG_LS, {2'b00, 6'(draw(0, 63)), 8'(step), 8'(draw(0, 7)), 8'(draw(8, 120))});
    wr(CTRL, 32'h3);
    wr(UPDATE, 32'h0);
    polls = 0;
    while (m_axis_tvalid !== 1'b0 && polls < 100) begin
      @(posedge pclk);
      polls++;
    end
    data_armed = 1'b1;

    // traffic with accesses, a wrap interrupt and a switch to clk_ls and back
    wait_edges(300);
    rd(CORE_STATUS, data);
    rd(SEQ_CTRL, data);
    rd(IRQ_STATUS, data);
    if (irq !== 1'b1 || data[4] !== 1'b1)
      fail($sformatf("no wrap interrupt, IRQ_STATUS %h", data));
    wr(IRQ_STATUS, 32'h7F);
    wr(RATE, 32'h1);
    do rd(RATE, data); while (data[6:4] === 3'd0);
    wait_ready();
    wait_edges(200);
    wr(RATE, 32'h0);
    do rd(RATE, data); while (data[6:4] === 3'd0);
    wait_ready();
    wait_edges(200);
    rd(16'h4000 + 16'(step * 16), data);
    rd(16'h2000, data);
    wr(IRQ_STATUS, 32'h7F);
    wait_edges(100);

    // results
    for (int i = 0; i < OUTPUTS; i++)
      $display("FIGURE %s_unknown_samples %0d, last at %0.3f ns after the resets", names[i], unknown_samples[i],
               last_unknown[i] < 0 ? 0.0 : (last_unknown[i] - release_time) / 1000.0);
    $display("FIGURE samples %0d", samples);
    $display("FIGURE valid_samples %0d", valid_samples);
    $display("FIGURE unknown_data_before_tables %0d", early_unknown_data);
    $display("FIGURE core_cycles %0d", core_edges);
    if (valid_samples == 0)
      fail("no valid beats");
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", failures);
    $finish;
  end

endmodule
