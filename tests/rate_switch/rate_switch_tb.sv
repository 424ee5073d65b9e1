`timescale 1ps/1ps

module rate_switch_tb;

  localparam int HS_HALF = 500;
  localparam int LS_HALF = 625;
  localparam int PCLK_HALF = 5000;
  localparam int MIN_PHASE = 500;
  // root phases are compared with the rule in whole steps of the time precision of the `timescale above, 1 ps, so
  // that a phase fails only when it is at least one step short of the rule. Every time of the run is a whole number
  // of steps, and rounding a difference of two times to that number undoes the rounding of the subtraction
  localparam real TIME_STEP_PS = 1.0;
  localparam int CYCLE_LIMIT = 50000;
  localparam int SWITCHES_EACH_WAY = 20;
  localparam int LATENCY = 13;
  localparam int HISTORY = 1 << 16;
  localparam int SAMPLE_DELAY = 100;
`ifdef ANNOTATED
  // with cell delays the converter inputs change 300 ps after a root edge, which is 120 to 230 ps after the
  // clock reaches the registers at SS and FF, inside the input budget of 0 to 0.4 of a period. The outputs are
  // read at 0.75 of a period, after the output budget of 0.5 of a period from the registers' clock. APB inputs
  // change 2 ns after a pclk edge, inside their budget of 0 to 4.5 ns
  localparam int ROOT_DRIVE = 300;
  localparam int APB_DRIVE = 2000;
  localparam int ROOT_WINDOW = 200;
`endif

  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] CFG_HS = 16'h008;
  localparam logic [15:0] CFG_LS = 16'h00C;
  localparam logic [15:0] UPDATE = 16'h014;
  localparam logic [15:0] RATE = 16'h018;
  localparam logic [15:0] SWITCH_TIMEOUT = 16'h01C;
  localparam logic [15:0] SEQ_CTRL = 16'h020;
  localparam logic [15:0] IRQ_STATUS = 16'h024;
  localparam logic [15:0] IRQ_ENABLE = 16'h028;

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

  // the AO222 at the core clock root, the same cell in the rtl and the flat netlist
  wire root;
`ifdef NETLIST
  assign root = dut.\u_clock_mux/u_root .Y;
`else
  assign root = dut.u_clock_mux.u_root.Y;
`endif

  int failures = 0;

`ifdef ANNOTATED
  string sdf_file;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file))
      $fatal(1, "no SDF file given with +sdf=");
    $sdf_annotate(sdf_file, dut);
  end
`endif

  task automatic fail(input string what);
    failures++;
    $error("%0t %s", $time, what);
  endtask

  // a span of time in whole steps of the time precision; a real assigned to an integer rounds to the nearest
  function automatic longint steps(input realtime span);
    return span / TIME_STEP_PS;
  endfunction

  // TIME_STEP_PS must be the precision that the `timescale gives: a delay of 0.4 of a step rounds to nothing, and a
  // delay of one step is one step
  initial begin
    #(0.4 * TIME_STEP_PS);
    if ($realtime != 0)
      $fatal(1, "the time precision is finer than TIME_STEP_PS");
    #(TIME_STEP_PS);
    if (steps($realtime) != 1)
      $fatal(1, "the time precision is not TIME_STEP_PS");
  end

  // random numbers, the same for every simulator
  int unsigned seed = 1;
  int unsigned rng_state;

  function automatic int unsigned draw(input int unsigned low, input int unsigned high);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return low + rng_state % (high - low + 1);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    repeat (8) void'(draw(0, 1));
  end

  // clocks at random start phases; a slip stretches one low phase to move the relative phase
  int      hs_start;
  int      ls_start;
  int      pclk_start;
  int      hs_slip = 0;
  int      ls_slip = 0;
  int      pclk_slip = 0;
  bit      ls_run = 1'b1;
  bit      ls_hold = 1'b0;
  realtime hs_rise = -1;
  realtime ls_rise = -1;

  initial begin
    #1;
    #(hs_start);
    forever begin
      hs_rise = $realtime;
      clk_hs = 1'b1;
      #(HS_HALF);
      clk_hs = 1'b0;
      #(HS_HALF + hs_slip);
      hs_slip = 0;
    end
  end

  initial begin
    #1;
    #(ls_start);
    forever begin
      if (ls_run) begin
        ls_rise = $realtime;
        clk_ls = 1'b1;
        #(LS_HALF);
        clk_ls = 1'b0;
        #(LS_HALF + ls_slip);
        ls_slip = 0;
      end else begin
        clk_ls = ls_hold;
        #(LS_HALF);
      end
    end
  end

  initial begin
    #1;
    #(pclk_start);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF + pclk_slip);
      pclk_slip = 0;
    end
  end

  // root phases, on both edges; a value that repeats means two changes in one time step
  realtime root_last = 0;
  logic    root_value = 1'bx;
  realtime min_phase = 1.0e9;

  // power-up: the enables settle at the first falling edge of each clock, while both resets are low
  bit root_armed = 1'b0;

  initial begin
    fork
      @(negedge clk_hs);
      @(negedge clk_ls);
    join
    root_armed = 1'b1;
  end

`ifndef ANNOTATED
  always @(root) begin
    if (!root_armed) begin
      root_last = $realtime;
      root_value = 1'bx;
    end else if (root !== 1'b0 && root !== 1'b1) begin
      if (root_value !== 1'bx)
        fail($sformatf("root went to %b", root));
    end else begin
      if (root_value !== 1'bx) begin
        if (root === root_value) begin
          min_phase = 0;
          fail("root glitch of zero width");
        end else begin
          if ($realtime - root_last < min_phase)
            min_phase = $realtime - root_last;
          if (steps($realtime - root_last) < steps(MIN_PHASE))
            fail($sformatf("root %s phase of %0t ps", root_value ? "high" : "low", $realtime - root_last));
        end
      end
      root_last = $realtime;
      root_value = root;
    end
  end
`else
  // the path from a clock port through the mux delays a fall more than a rise, which shifts the duty cycle at
  // the root with no switch at all. Each root edge is therefore moved back to the port by the delay of its own
  // leg and direction, the shortest seen from a source edge, and the phases are measured between those times
  realtime hs_fall = -1;
  realtime ls_fall = -1;
  realtime leg_delay [4] = '{-1.0, -1.0, -1.0, -1.0};
  realtime root_refer_last = 0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  wire     enable_hs = dut.\u_clock_mux/u_root .A2;
  wire     enable_ls = dut.\u_clock_mux/u_root .B2;

  always @(negedge clk_hs)
    hs_fall = $realtime;

  always @(negedge clk_ls)
    ls_fall = $realtime;

  // index 2 * leg + value, and an edge without exactly one enable on takes the shorter delay of its direction
  function automatic realtime root_delay(input logic value);
    realtime since [2];
    realtime shortest;
    int leg;
    since[0] = $realtime - (value ? hs_rise : hs_fall);
    since[1] = $realtime - (value ? ls_rise : ls_fall);
    leg = ((enable_hs === 1'b1) == (enable_ls === 1'b1)) ? -1 : (enable_hs === 1'b1) ? 0 : 1;
    if (leg >= 0 && since[leg] >= 0 && since[leg] <= ROOT_WINDOW &&
        (leg_delay[2 * leg + value] < 0 || since[leg] < leg_delay[2 * leg + value]))
      leg_delay[2 * leg + value] = since[leg];
    if (leg >= 0 && leg_delay[2 * leg + value] >= 0)
      return leg_delay[2 * leg + value];
    shortest = -1;
    for (int other = 0; other < 2; other++)
      if (leg_delay[2 * other + value] >= 0 && (shortest < 0 || leg_delay[2 * other + value] < shortest))
        shortest = leg_delay[2 * other + value];
    return (shortest < 0) ? 0 : shortest;
  endfunction

  always @(root) begin
    realtime refer;
    if (!root_armed) begin
      root_last = $realtime;
      root_refer_last = $realtime;
      root_value = 1'bx;
    end else if (root !== 1'b0 && root !== 1'b1) begin
      if (root_value !== 1'bx)
        fail($sformatf("root went to %b", root));
    end else begin
      refer = $realtime - root_delay(root);
      if (root_value !== 1'bx) begin
        if (root === root_value) begin
          min_phase = 0;
          fail("root glitch of zero width");
        end else begin
          if (root_value === 1'b1 && $realtime - root_last < min_high)
            min_high = $realtime - root_last;
          if (root_value === 1'b0 && $realtime - root_last < min_low)
            min_low = $realtime - root_last;
          if (refer - root_refer_last < min_phase)
            min_phase = refer - root_refer_last;
          if (steps(refer - root_refer_last) < steps(MIN_PHASE))
            fail($sformatf("root %s phase of %0t ps at the ports (%0t ps at the root)", root_value ? "high" : "low",
                           refer - root_refer_last, $realtime - root_last));
        end
      end
      root_last = $realtime;
      root_refer_last = refer;
      root_value = root;
    end
  end

  // outputs must settle before they are read, checked in the cycles that follow a valid beat
  realtime root_rise = -1;
  realtime settle_max = 0;
  realtime sample_offset = 0;
  bit      settle_watch = 1'b0;
  logic    rst_n_at_edge = 1'b0;

  always @(posedge root)
    root_rise = $realtime;

  always @(m_axis_tdata or m_axis_tuser or m_axis_tvalid or lo_hop or lo_phase)
    if (settle_watch && rst_n === 1'b1) begin
      if ($realtime - root_rise > settle_max)
        settle_max = $realtime - root_rise;
      if ($realtime - root_rise >= sample_offset)
        fail($sformatf("outputs changed %0t ps after the root edge, after they were read", $realtime - root_rise));
    end

  // apb inputs change APB_DRIVE after a pclk edge
  realtime pclk_rise = -1;

  always @(posedge pclk)
    pclk_rise = $realtime;

  task automatic apb_align();
    if ($realtime != pclk_rise + APB_DRIVE) begin
      @(posedge pclk);
      #(APB_DRIVE);
    end
  endtask
`endif

  // configuration: what the APB registers hold, and the physical loop of each rate
  logic [7:0] cfg_delay_lo [2];
  logic [7:0] cfg_delay_hi [2];
  logic [5:0] cfg_loop [2];
  logic [7:0] cfg_step [2];
  logic [5:0] phys_loop [2];
  logic [7:0] draw_delay_lo [2];
  logic [7:0] draw_delay_hi [2];
  logic [7:0] draw_step [2];
  localparam int SEQ_LAST = 3;
  logic [15:0] descriptors [4 * (SEQ_LAST + 1)];

  // converter model and output check, one core edge at a time
  int unsigned edges = 0;
  bit          rate_now = 1'b0;
  logic        phase_hist [HISTORY];
  logic        hop_hist [HISTORY];
  realtime     last_edge_time = 0;
  logic        stopped_phase = 1'b0;
  logic        last_phase = 1'b0;
  bit          data_armed = 1'b0;
  bit          run_open = 1'b0;
  bit          run_checked = 1'b0;
  bit          run_hi_checked = 1'b0;
  int          run_delay_lo;
  int          run_delay_hi;
  int          run_loop;
  logic [15:0] prev_even;
  logic [15:0] prev_odd;
  int unsigned valid_beats = 0;
  int unsigned runs = 0;
  bit          outputs_armed = 1'b0;
  int unsigned release_edge = 0;

  // no window can end this soon after a core reset: synchronizer, load and pipeline
  localparam int RESET_QUIET = LATENCY + 5;

  always @(posedge rst_n)
    release_edge = edges;

  function automatic logic [11:0] lo_value(input int m);
    return 12'(m);
  endfunction

  // the high-band ramp skips -2048, whose negation does not fit in 12 bits
  function automatic logic [11:0] hi_value(input int m);
    return 12'(((m + 1000) % 4095) - 2047);
  endfunction

  function automatic logic [15:0] widen(input logic [11:0] value);
    return {{4{value[11]}}, value};
  endfunction

  function automatic logic [15:0] hi_next(input logic [15:0] value);
    return (value == 16'sd2047) ? -16'sd2047 : value + 16'd1;
  endfunction

  task automatic check_beat(input int k);
    int n;
    logic [15:0] even;
    logic [15:0] odd;
    n = k + 1 - LATENCY;
    if (m_axis_tvalid !== 1'b1) begin
      if (m_axis_tvalid !== 1'b0 && outputs_armed)
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      run_open = 1'b0;
      return;
    end
`ifndef ANNOTATED
    if (rst_n !== 1'b1 || edges - release_edge < RESET_QUIET)
`else
    // the clear takes the reset path's delay, so the beat of an edge before rst_n fell may still be valid
    if (rst_n_at_edge !== 1'b1 || edges - release_edge < RESET_QUIET)
`endif
      fail($sformatf("valid beat %0d edges after rst_n", edges - release_edge));
    valid_beats++;
    even = m_axis_tdata[15:0];
    odd = m_axis_tdata[31:16];
    if (!run_open) begin
      run_open = 1'b1;
      runs++;
      run_checked = data_armed;
      run_delay_lo = cfg_delay_lo[rate_now];
      run_delay_hi = cfg_delay_hi[rate_now];
      run_loop = cfg_loop[rate_now];
      run_hi_checked = data_armed && (cfg_loop[rate_now] == phys_loop[rate_now]);
    end else if (run_checked) begin
      if (even[11:0] !== prev_even[11:0] + 12'd1)
        fail($sformatf("even sample %0d after %0d: low band lost or repeated", $signed(even), $signed(prev_even)));
      if (run_hi_checked && odd !== hi_next(prev_odd))
        fail($sformatf("odd sample %0d after %0d: high band lost, repeated or of wrong sign", $signed(odd), $signed(prev_odd)));
    end
    prev_even = even;
    prev_odd = odd;
    if (!run_checked)
      return;
    if (even !== widen(lo_value(n - run_delay_lo)))
      fail($sformatf("beat %0d even %h, expected %h", n, even, widen(lo_value(n - run_delay_lo))));
    if (m_axis_tuser[1] !== ((n - run_delay_lo) % 16 == 0))
      fail($sformatf("beat %0d tuser[1] %b", n, m_axis_tuser[1]));
    if (!run_hi_checked)
      return;
    if (odd !== widen(hi_value(n - run_delay_hi)))
      fail($sformatf("beat %0d odd %h, expected %h", n, odd, widen(hi_value(n - run_delay_hi))));
    if (m_axis_tuser[0] !== hop_hist[(n - run_delay_hi - run_loop) % HISTORY])
      fail($sformatf("beat %0d tuser[0] %b, expected %b", n, m_axis_tuser[0], hop_hist[(n - run_delay_hi - run_loop) % HISTORY]));
  endtask

  always @(posedge root) begin
    int k;
    int m;
    logic [11:0] value;
    if (root === 1'b1) begin
      k = edges;
      edges++;
`ifndef ANNOTATED
      if (hs_rise == $realtime && ls_rise != $realtime)
        rate_now = 1'b0;
      else if (ls_rise == $realtime && hs_rise != $realtime)
        rate_now = 1'b1;
`else
      // the root follows its source by the mux delay
      if ($realtime - hs_rise <= ROOT_WINDOW && $realtime - ls_rise > ROOT_WINDOW)
        rate_now = 1'b0;
      else if ($realtime - ls_rise <= ROOT_WINDOW && $realtime - hs_rise > ROOT_WINDOW)
        rate_now = 1'b1;
      rst_n_at_edge = rst_n;
`endif
      if ($realtime - last_edge_time > 3000)
        stopped_phase = last_phase;
      last_edge_time = $realtime;

      // outputs after edge k are taken at edge k + 1
`ifndef ANNOTATED
      #(SAMPLE_DELAY);
`else
      // the inputs of edge k + 1 change first, and the outputs of edge k are read once they have settled
      #(ROOT_DRIVE);
      drive_converter(k + 1);
      sample_offset = 3 * (rate_now ? LS_HALF : HS_HALF) / 2;
      #(sample_offset - ROOT_DRIVE);
      settle_watch = (m_axis_tvalid === 1'b1 && rst_n === 1'b1);
`endif
      phase_hist[(k + 1) % HISTORY] = lo_phase;
      hop_hist[(k + 1) % HISTORY] = lo_hop;
      last_phase = lo_phase;
      check_beat(k);

      // converter: the high band takes the LO phase that the capture side saw LOOP edges earlier
`ifndef ANNOTATED
      m = k + 1;
      value = hi_value(m);
      adc_lo_data <= lo_value(m);
      adc_sync <= (m % 16 == 0);
      if (m - int'(phys_loop[rate_now]) >= 0 && phase_hist[(m - phys_loop[rate_now]) % HISTORY] === 1'b1)
        adc_hi_data <= -value;
      else
        adc_hi_data <= value;
`endif
    end
  end

`ifdef ANNOTATED
  // the same converter, driven before this edge's outputs are read, so LOOP must be 1 or more
  task automatic drive_converter(input int m);
    logic [11:0] value;
    value = hi_value(m);
    adc_lo_data <= lo_value(m);
    adc_sync <= (m % 16 == 0);
    if (m - int'(phys_loop[rate_now]) >= 0 && phase_hist[(m - phys_loop[rate_now]) % HISTORY] === 1'b1)
      adc_hi_data <= -value;
    else
      adc_hi_data <= value;
  endtask
`endif

  // apb master
  task automatic apb(input bit write, input logic [15:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output bit err);
    int waits;
`ifndef ANNOTATED
    #1;
`else
    apb_align();
`endif
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
`ifndef ANNOTATED
    #1;
`else
    #(APB_DRIVE);
`endif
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
`ifndef ANNOTATED
    #1;
`else
    #(APB_DRIVE);
`endif
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb(1'b1, addr, data, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("write %h: pslverr %b", addr, err));
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data);
    bit err;
    apb(1'b0, addr, 32'd0, data, err);
    if (err !== 1'b0)
      fail($sformatf("read %h: pslverr %b", addr, err));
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

  task automatic wait_switch_start();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      rd(RATE, data);
      polls++;
      if (polls > 100) begin
        fail("switch never left RUN");
        break;
      end
    end while (data[6:4] === 3'd0);
  endtask

  task automatic wait_edges(input int count);
    int unsigned target;
    target = edges + count;
    wait (edges >= target);
  endtask

  // a run of valid beats, then traffic for a while
  task automatic wait_traffic(input int low, input int high);
    int unsigned first;
    int polls;
    polls = 0;
    while (!run_open && polls < 2000) begin
      @(posedge pclk);
      polls++;
    end
    if (!run_open) begin
      fail("no valid beats after the window");
      return;
    end
    first = valid_beats;
    wait_edges(draw(low, high));
    if (valid_beats - first < low / 2)
      fail($sformatf("only %0d valid beats of traffic", valid_beats - first));
  endtask

  // registers
  function automatic logic [31:0] cfg_word(input bit rate);
    return {2'b00, cfg_loop[rate], cfg_step[rate], cfg_delay_hi[rate], cfg_delay_lo[rate]};
  endfunction

  task automatic write_registers();
    wr(SWITCH_TIMEOUT, 32'd64);
    wr(IRQ_ENABLE, 32'h0000_0006);
    wr(SEQ_CTRL, SEQ_LAST);
    wr(CFG_HS, cfg_word(1'b0));
    wr(CFG_LS, cfg_word(1'b1));
    wr(CTRL, 32'h1);
  endtask

  // identity on both bands: even = low band, odd = high band, both exact
  task automatic write_coefficients(input int entry);
    for (int t = 0; t < 4; t++)
      for (int j = 0; j < 4; j++)
        wr(16'h4000 + 16'(t * 16'h1000) + 16'(entry * 16) + 16'(j * 4),
           (j != 0) ? 32'd0 : (t == 0) ? 32'h0000_0800 : (t == 3) ? 32'h0000_F800 : 32'd0);
  endtask

  task automatic write_sequence();
    for (int e = 0; e <= SEQ_LAST; e++) begin
      wr(16'h2000 + 16'(e * 8), {descriptors[4 * e + 1], descriptors[4 * e]});
      wr(16'h2004 + 16'(e * 8), {descriptors[4 * e + 3], descriptors[4 * e + 2]});
    end
  endtask

  // switches
  int switches_up = 0;
  int switches_down = 0;
  int switches_at_180 = 0;
  int timeouts = 0;

  task automatic check_irq(input logic [31:0] expected);
    logic [31:0] data;
    rd(IRQ_STATUS, data);
    if ((data & 32'h6) !== expected)
      fail($sformatf("IRQ_STATUS %h, expected %h in bits 2:1", data, expected));
    if (irq !== 1'b1)
      fail("irq low after a switch");
    wr(IRQ_STATUS, 32'h7F);
    #1;
    if (irq !== 1'b0)
      fail("irq still high after the status was cleared");
  endtask

  task automatic slip_clocks();
    hs_slip = draw(0, 2 * HS_HALF - 1);
    ls_slip = draw(0, 2 * LS_HALF - 1);
    pclk_slip = draw(0, 2 * PCLK_HALF - 1);
    repeat (2) @(posedge pclk);
  endtask

  task automatic switch_rate(input bit target, input bit at_180);
    logic [31:0] data;
    int polls;
    polls = 0;
    while (at_180 && lo_phase !== 1'b1 && polls < 60) begin
      @(posedge pclk);
      polls++;
    end
    slip_clocks();
    wr(RATE, {31'd0, target});
    wait_switch_start();
    wait_ready();
    rd(RATE, data);
    if (data !== {23'd0, 1'b1, 6'd0, target, target})
      fail($sformatf("RATE %h after a switch to %0d", data, target));
    check_irq(32'h2);
    wait_edges(4);
    if (rate_now !== target)
      fail($sformatf("core clock is not clk_%s", target ? "ls" : "hs"));
    if (target)
      switches_up++;
    else
      switches_down++;
    if (stopped_phase === 1'b1)
      switches_at_180++;
    $display("%0t switch to clk_%s, LO at %0d degrees", $time, target ? "ls" : "hs", stopped_phase ? 180 : 0);
  endtask

  // clk_ls held still for a whole switch: the timeout returns to clk_hs
  task automatic switch_timeout();
    logic [31:0] data;
    ls_hold = draw(0, 1);
    slip_clocks();
    ls_run = 1'b0;
    wr(RATE, 32'h1);
    wait_switch_start();
    wait_ready();
    rd(RATE, data);
    if (data !== 32'h0000_0100)
      fail($sformatf("RATE %h after a switch timeout", data));
    check_irq(32'h4);
    wait_edges(4);
    if (rate_now !== 1'b0)
      fail("core clock is not clk_hs after the timeout");
    timeouts++;
    $display("%0t switch to a still clk_ls timed out, back on clk_hs", $time);
    wait_traffic(100, 200);
    ls_run = 1'b1;
  endtask

  task automatic reset_core_alone();
    @(posedge pclk);
    #(draw(1, 2 * PCLK_HALF - 1));
    rst_n = 1'b0;
    repeat (4 + draw(0, 2)) @(posedge pclk);
    #(draw(1, 2 * PCLK_HALF - 1));
    rst_n = 1'b1;
    wait_ready();
    $display("%0t rst_n alone on clk_%s", $time, rate_now ? "ls" : "hs");
  endtask

  task automatic reset_apb_alone();
    logic [31:0] data;
    bit rate;
    rate = rate_now;
    @(posedge pclk);
    #(draw(1, 2 * PCLK_HALF - 1));
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge pclk);
    rd(RATE, data);
    if (data[1:0] !== {rate, rate})
      fail($sformatf("RATE %h after presetn alone", data));
    write_registers();
    wait_edges(4);
    if (rate_now !== rate)
      fail("presetn alone moved the core clock");
    $display("%0t presetn alone on clk_%s", $time, rate ? "ls" : "hs");
  endtask

  // both resets: the enables clear, the core restarts on clk_hs with the reset configuration
  task automatic reset_both();
    @(posedge pclk);
    #(draw(1, 2 * PCLK_HALF - 1));
    rst_n = 1'b0;
    presetn = 1'b0;
    for (int r = 0; r < 2; r++) begin
      cfg_delay_lo[r] = 0;
      cfg_delay_hi[r] = 0;
      cfg_loop[r] = 0;
      cfg_step[r] = 0;
    end
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready();
    $display("%0t both resets", $time);
    wait_traffic(50, 100);
  endtask

  task automatic restore_registers();
    for (int r = 0; r < 2; r++) begin
      cfg_delay_lo[r] = draw_delay_lo[r];
      cfg_delay_hi[r] = draw_delay_hi[r];
      cfg_loop[r] = phys_loop[r];
      cfg_step[r] = draw_step[r];
    end
    write_registers();
    wr(UPDATE, 32'h0);
  endtask

  initial begin : watchdog
    #3ms;
    fail("watchdog");
    $finish;
  end

  initial begin
    int timeout_at;
    int core_reset_at [2];
    int apb_reset_at;
    int both_at;
    int index;
    bit skip_power_cycle;
    bit timeout_done;
    bit apb_reset_done;

    // draws for this seed
    hs_start = draw(0, 2 * HS_HALF - 1);
    ls_start = draw(0, 2 * LS_HALF - 1);
    pclk_start = draw(0, 2 * PCLK_HALF - 1);

    // each rate has one band below 8 (register path) and one through the macro
    draw_delay_lo[0] = draw(0, 7);
    draw_delay_hi[0] = draw(8, 248);
    draw_delay_lo[1] = draw(8, 248);
    draw_delay_hi[1] = draw(0, 7);
    phys_loop[0] = draw(0, 63);
    do phys_loop[1] = draw(0, 63); while (phys_loop[1] == phys_loop[0]);
    draw_step[0] = draw(1, 255);
    do draw_step[1] = draw(1, 255); while (draw_step[1] == draw_step[0]);
    for (int r = 0; r < 2; r++) begin
      cfg_delay_lo[r] = 0;
      cfg_delay_hi[r] = 0;
      cfg_loop[r] = 0;
      cfg_step[r] = 0;
    end

    // descriptor 0 is at 0 degrees, so a restart inside a 180 degree dwell turns the LO
    for (int d = 0; d < 4 * (SEQ_LAST + 1); d++)
      if (d % 2 == 0)
        descriptors[d] = {1'b0, 3'd0, 12'(draw(8, 120))};
      else
        descriptors[d] = {1'(draw(0, 3) != 0), 3'd0, 12'(draw(40, 300))};

    timeout_at = 2 * draw(2, 18);
    core_reset_at[0] = 2 * draw(2, 18);
    core_reset_at[1] = 2 * draw(2, 18) + 1;
    apb_reset_at = 2 * draw(2, 18) + 1;
    both_at = 2 * draw(2, 18) + 1;
    skip_power_cycle = $test$plusargs("no_power_cycle");
`ifdef ANNOTATED
    // LOOP 0 takes lo_phase back into the converter within one cycle, sooner than the port budgets allow
    if (phys_loop[0] == 0 || phys_loop[1] == 0)
      fail("LOOP 0 drawn, which the annotated run cannot model: take another seed");
`endif

    $display("seed %0d: clk_hs DELAY_LO %0d DELAY_HI %0d LOOP %0d STEP %0d, clk_ls DELAY_LO %0d DELAY_HI %0d LOOP %0d STEP %0d",
             seed, draw_delay_lo[0], draw_delay_hi[0], phys_loop[0], draw_step[0],
             draw_delay_lo[1], draw_delay_hi[1], phys_loop[1], draw_step[1]);

    // power-up: both resets for 4 pclk cycles, asserted after time 0 so that the clears see an edge
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    outputs_armed = 1'b1;
    wait_ready();

    // tables and registers, then the first window of checked traffic
    write_coefficients(0);
    write_coefficients(draw_step[0]);
    write_coefficients(draw_step[1]);
    write_sequence();
    data_armed = 1'b1;
    restore_registers();
    wait_traffic(200, 400);

    // forty switches, alternating, with the timeout and resets between them
    index = 0;
    timeout_done = 1'b0;
    apb_reset_done = 1'b0;
    while ((switches_up < SWITCHES_EACH_WAY || switches_down < SWITCHES_EACH_WAY) && failures < 20) begin
      if (index >= timeout_at && rate_now == 1'b0 && !timeout_done) begin
        switch_timeout();
        timeout_done = 1'b1;
      end
      if (index == core_reset_at[0] || index == core_reset_at[1]) begin
        reset_core_alone();
        wait_traffic(100, 200);
      end
      if (index >= apb_reset_at && rate_now == 1'b1 && !apb_reset_done) begin
        reset_apb_alone();
        apb_reset_done = 1'b1;
      end
      if (index == both_at && !skip_power_cycle) begin
        reset_both();
        restore_registers();
        wait_traffic(100, 200);
      end
      switch_rate(!rate_now, index % 3 != 0);
      wait_traffic(100, 250);
      index++;
    end

    // results
    $display("FIGURE switches %0d", switches_up + switches_down);
    $display("FIGURE switches_to_ls %0d", switches_up);
    $display("FIGURE switches_to_hs %0d", switches_down);
    $display("FIGURE switches_at_180 %0d", switches_at_180);
    $display("FIGURE switch_timeouts %0d", timeouts);
    $display("FIGURE valid_runs %0d", runs);
    $display("FIGURE valid_beats %0d", valid_beats);
    $display("FIGURE core_cycles %0d", edges);
    $display("FIGURE time_step_ps %0.3f", TIME_STEP_PS);
    $display("FIGURE min_root_phase_ps %0d", int'(min_phase));
`ifdef ANNOTATED
    $display("FIGURE min_root_high_ps %0d", int'(min_high));
    $display("FIGURE min_root_low_ps %0d", int'(min_low));
    $display("FIGURE root_delay_ps clk_hs rise %0d fall %0d, clk_ls rise %0d fall %0d",
             int'(leg_delay[1]), int'(leg_delay[0]), int'(leg_delay[3]), int'(leg_delay[2]));
    $display("FIGURE output_settle_ps %0d", int'(settle_max));
    for (int index = 0; index < 4; index++)
      if (leg_delay[index] <= 0)
        fail("a clock reaches the root without delay, so the SDF did not reach the mux");
`endif

    if (switches_up < SWITCHES_EACH_WAY || switches_down < SWITCHES_EACH_WAY)
      fail("switch count short");
    if (timeouts != 1)
      fail("timeout case not run");
    if (switches_at_180 < 5)
      fail($sformatf("only %0d switches inside a 180 degree dwell", switches_at_180));
    if (edges > CYCLE_LIMIT)
      fail($sformatf("%0d core cycles, above %0d", edges, CYCLE_LIMIT));
    if (valid_beats < 100 * SWITCHES_EACH_WAY)
      fail($sformatf("only %0d valid beats", valid_beats));

    if (failures == 0)
      $display("RATE SWITCH PASS");
    else
      $display("RATE SWITCH FAIL %0d", failures);
    $finish;
  end

endmodule
