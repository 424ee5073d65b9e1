`timescale 1ps/1fs

module sync_intervals_tb;

  localparam int LS_HALF = 625;
  localparam int PCLK_HALF = 5000;
  localparam realtime PCLK_PERIOD = 2 * PCLK_HALF;
  localparam int SWITCHES = 40;
  localparam int READY_POLLS = 2000;
  localparam realtime TIME_LIMIT = 100_000_000;
  localparam logic [15:0] RATE = 16'h018;

  logic        clk_hs = 1'b0;
  logic        clk_ls = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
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

  // synchronizer inputs and rate switch status
  wire arm_hs = dut.u_clock_mux.arm_hs;
  wire arm_ls = dut.u_clock_mux.arm_ls;
  wire core_reset_n = dut.core_reset_in_n;
  wire active = dut.u_rate_switch.active;
  wire switch_done = dut.u_rate_switch.switch_done;

  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $error("%0.3f us: %s", $realtime / 1e6, what);
  endtask

  // run options
  realtime     hs_period = 0;
  int unsigned seed = 1;
  int          parity = 0;
  int unsigned rng_state;

  function automatic int unsigned draw(input int unsigned low, input int unsigned high);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return low + rng_state % (high - low + 1);
  endfunction

  // clocks at start phases drawn from the seed
  realtime hs_start;
  realtime ls_start;
  realtime pclk_start;

  initial begin
    void'($value$plusargs("hs_period_ps=%f", hs_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("parity=%d", parity));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    repeat (8) void'(draw(0, 1));
    hs_start = draw(0, 999) * hs_period / 1000;
    ls_start = draw(0, 2 * LS_HALF - 1);
    pclk_start = draw(0, 2 * PCLK_HALF - 1);
  end

  initial begin
    #1;
    #(hs_start);
    if (hs_period > 0)
      forever begin
        clk_hs = 1'b1;
        #(hs_period / 2);
        clk_hs = 1'b0;
        #(hs_period / 2);
      end
  end

  initial begin
    #1;
    #(ls_start);
    forever begin
      clk_ls = 1'b1;
      #(LS_HALF);
      clk_ls = 1'b0;
      #(LS_HALF);
    end
  end

  initial begin
    #1;
    #(pclk_start);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // shortest time between two changes of each input
  localparam int ENABLE_HS = 0;
  localparam int ENABLE_LS = 1;
  localparam int RESET = 2;
  localparam int INPUTS = 3;

  string   names [INPUTS] = '{"enable_hs", "enable_ls", "reset"};
  bit      armed = 1'b0;
  int      changes [INPUTS] = '{0, 0, 0};
  realtime last_change [INPUTS];
  realtime shortest [INPUTS];

  task automatic note(input int index, input logic value);
    if (!armed)
      return;
    if (value !== 1'b0 && value !== 1'b1) begin
      fail($sformatf("%s input went to %b", names[index], value));
      return;
    end
    if (changes[index] == 1 || (changes[index] > 1 && $realtime - last_change[index] < shortest[index]))
      shortest[index] = $realtime - last_change[index];
    last_change[index] = $realtime;
    changes[index]++;
  endtask

  always @(arm_hs)
    note(ENABLE_HS, arm_hs);

  always @(arm_ls)
    note(ENABLE_LS, arm_ls);

  // releases only
  always @(core_reset_n)
    if (core_reset_n !== 1'b0)
      note(RESET, core_reset_n);

  int switches = 0;

  always @(posedge pclk)
    if (armed && switch_done === 1'b1)
      switches <= switches + 1;

  // apb master
  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do
      @(posedge pclk);
    while (pready !== 1'b1);
    read_data = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("%s %h: pslverr %b", write ? "write" : "read", address, pslverr));
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb(1'b0, RATE, 32'd0, data);
      polls++;
      if (polls > READY_POLLS) begin
        fail("core never became ready");
        break;
      end
    end while (data[8] !== 1'b1 || data[6:4] !== 3'd0);
  endtask

  task automatic report();
    if (armed) begin
      $display("FIGURE switches %0d", switches);
      $display("FIGURE changes enable_hs %0d enable_ls %0d reset %0d", changes[ENABLE_HS], changes[ENABLE_LS],
               changes[RESET]);
      for (int index = 0; index < INPUTS; index++)
        if (changes[index] > 1)
          $display("FIGURE min_interval %s %0.2f pclk %0.3f ns", names[index], shortest[index] / PCLK_PERIOD,
                   shortest[index] / 1000);
    end
    if (failures == 0)
      $display("SYNC INTERVALS PASS");
    else
      $display("SYNC INTERVALS FAIL %0d", failures);
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("%0d of %0d switches in %0.0f us", switches, SWITCHES, TIME_LIMIT / 1e6));
    report();
  end

  // back-to-back RATE writes, each for the clock that is not active. A write outside RUN changes nothing, so the
  // first one that meets RUN starts the next switch
  initial begin
    int switches_seen;
    logic [31:0] data;

    #1;
    $display("FIGURE hs_period_ps %0.1f", hs_period);
    $display("FIGURE seed %0d", seed);
    $display("FIGURE parity %0d", parity);
    if (hs_period <= 0) begin
      fail("no clk_hs period given with +hs_period_ps=");
      report();
    end
    if (parity != 0 && parity != 1) begin
      fail($sformatf("parity %0d, not 0 or 1", parity));
      report();
    end

    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready();
    if (failures > 0)
      report();

    armed = 1'b1;
    switches_seen = 0;
    while (switches < SWITCHES) begin
      // an idle cycle after every other switch moves the writes to the other pclk parity
      if (switches != switches_seen) begin
        switches_seen = switches;
        if (switches % 2 == parity)
          @(posedge pclk);
      end
      apb(1'b1, RATE, {31'd0, !active}, data);
    end

    for (int index = 0; index < INPUTS; index++)
      if (changes[index] < SWITCHES)
        fail($sformatf("%s input changed %0d times in %0d switches", names[index], changes[index], switches));
    report();
  end

endmodule
