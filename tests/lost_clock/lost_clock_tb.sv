`timescale 1ps/1ps

module lost_clock_tb;

  localparam int PCLK_HALF = 5000;
  localparam int HS_HALF = 500;
  localparam int LS_HALF = 625;
  localparam int SLOW_HALF = 82000;
  localparam int MIN_PHASE = 500;
  localparam int WAIT_FLOOR = 256;
  localparam int APB_WAIT_LIMIT = 128;

  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] UPDATE = 16'h014;
  localparam logic [15:0] RATE = 16'h018;
  localparam logic [15:0] SWITCH_TIMEOUT = 16'h01C;
  localparam logic [15:0] SEQ_CTRL = 16'h020;
  localparam logic [15:0] IRQ_STATUS = 16'h024;
  localparam logic [15:0] IRQ_ENABLE = 16'h028;
  localparam logic [15:0] CORE_STATUS = 16'h02C;

  localparam logic [7:0] SWITCH_DONE = 8'h02;
  localparam logic [7:0] SWITCH_FAIL = 8'h04;
  localparam logic [7:0] CLOCK_LOST = 8'h80;

  logic        clk_hs = 1'b0;
  logic        clk_ls = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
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

  // the clock mux is built of kit cells by name, so the same pins exist in the rtl and the netlist. The request
  // reaches each arm gate inverted
  wire root;
  wire en_hs;
  wire en_ls;
  wire req_hs;
  wire req_ls;
  wire clear_hs;
  wire clear_ls;
`ifdef NETLIST
  assign root = dut.\u_clock_mux/u_root .Y;
  assign en_hs = dut.\u_clock_mux/u_root .A2;
  assign en_ls = dut.\u_clock_mux/u_root .B2;
  assign req_hs = !dut.\u_clock_mux/u_arm_hs .A;
  assign req_ls = !dut.\u_clock_mux/u_arm_ls .A;
  assign clear_hs = dut.\u_clock_mux/u_drop_hs .A;
  assign clear_ls = dut.\u_clock_mux/u_drop_ls .A;
`else
  assign root = dut.u_clock_mux.u_root.Y;
  assign en_hs = dut.u_clock_mux.u_root.A2;
  assign en_ls = dut.u_clock_mux.u_root.B2;
  assign req_hs = !dut.u_clock_mux.u_arm_hs.A;
  assign req_ls = !dut.u_clock_mux.u_arm_ls.A;
  assign clear_hs = dut.u_clock_mux.u_drop_hs.A;
  assign clear_ls = dut.u_clock_mux.u_drop_ls.A;
`endif

  string case_name = "";
  string release_name = "1.1";
  int unsigned seed = 1;
  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $error("%0t %s: %s", $time, case_name, what);
  endtask

  // clocks; a stopped clock holds its level, and a running one can be slowed
  int  half[2] = '{HS_HALF, LS_HALF};
  bit  stopped[2] = '{1'b0, 1'b0};
  bit  stop_level[2] = '{1'b0, 1'b0};
  realtime edge_at[2] = '{-1.0, -1.0};

  initial begin
    #(1 + $urandom_range(999));
    forever begin
      #(half[0]);
      clk_hs = stopped[0] ? stop_level[0] : !clk_hs;
    end
  end

  initial begin
    #(1 + $urandom_range(1249));
    forever begin
      #(half[1]);
      clk_ls = stopped[1] ? stop_level[1] : !clk_ls;
    end
  end

  initial begin
    #(1 + $urandom_range(9999));
    forever begin
      #(PCLK_HALF);
      pclk = !pclk;
    end
  end

  always @(clk_hs)
    edge_at[0] = $realtime;

  always @(clk_ls)
    edge_at[1] = $realtime;

  task automatic clock_stop(input bit rate, input bit level);
    stop_level[rate] = level;
    stopped[rate] = 1'b1;
  endtask

  task automatic clock_start(input bit rate);
    stopped[rate] = 1'b0;
  endtask

  function automatic string clock_name(input bit rate);
    return rate ? "clk_ls" : "clk_hs";
  endfunction

  // mux events in pclk edges; every one of them leaves a register on a rising pclk edge
  int pclk_edges = 0;
  int req_fall_edge[2] = '{-1, -1};
  int req_rise_edge[2] = '{-1, -1};
  int clear_rise_edge[2] = '{-1, -1};
  int clear_fall_edge[2] = '{-1, -1};
  realtime clear_rise_at[2] = '{-1.0, -1.0};
  realtime req_fall_at[2] = '{-1.0, -1.0};
  realtime en_fall_at[2] = '{-1.0, -1.0};

  always @(posedge pclk)
    pclk_edges++;

  always @(negedge req_hs) begin
    req_fall_edge[0] = pclk_edges;
    req_fall_at[0] = $realtime;
  end

  always @(negedge req_ls) begin
    req_fall_edge[1] = pclk_edges;
    req_fall_at[1] = $realtime;
  end

  always @(posedge req_hs)
    req_rise_edge[0] = pclk_edges;

  always @(posedge req_ls)
    req_rise_edge[1] = pclk_edges;

  always @(posedge clear_hs) begin
    clear_rise_edge[0] = pclk_edges;
    clear_rise_at[0] = $realtime;
  end

  always @(posedge clear_ls) begin
    clear_rise_edge[1] = pclk_edges;
    clear_rise_at[1] = $realtime;
  end

  always @(negedge clear_hs)
    clear_fall_edge[0] = pclk_edges;

  always @(negedge clear_ls)
    clear_fall_edge[1] = pclk_edges;

  always @(negedge en_hs)
    en_fall_at[0] = $realtime;

  always @(negedge en_ls)
    en_fall_at[1] = $realtime;

  // root phases. An edge with no clock edge in its time step comes from an enable that a clear took away; it is
  // legal only at a clear, and a phase that it cuts short only where the case allows a cut
  bit      root_armed = 1'b0;
  logic    root_value = 1'bx;
  realtime root_last = 0;
  realtime min_phase = 1.0e9;
  bit      cut_allowed = 1'b0;
  int      forced_edges = 0;
  int      cut_phases = 0;

  initial begin
    fork
      @(negedge clk_hs);
      @(negedge clk_ls);
    join
    root_armed = 1'b1;
  end

  always @(root) begin
    bit      forced;
    bit      at_clear;
    realtime phase;
    forced = (edge_at[0] != $realtime) && (edge_at[1] != $realtime);
    at_clear = (clear_hs === 1'b1) || (clear_ls === 1'b1) || (rst_n === 1'b0 && presetn === 1'b0);
    if (!root_armed) begin
      root_last = $realtime;
      root_value = 1'bx;
    end else if (root !== 1'b0 && root !== 1'b1) begin
      if (root_value !== 1'bx)
        fail($sformatf("root went to %b", root));
    end else begin
      phase = $realtime - root_last;
      if (root_value !== 1'bx) begin
        if (root === root_value) begin
          fail("root glitch of zero width");
        end else begin
          if (forced) begin
            forced_edges++;
            if (!at_clear)
              fail($sformatf("root %s with no clock edge and no clear", root ? "rose" : "fell"));
          end
          if (forced && at_clear && cut_allowed) begin
            if (phase < 2 * HS_HALF)
              cut_phases++;
          end else begin
            if (phase < min_phase)
              min_phase = phase;
            if (phase < MIN_PHASE)
              fail($sformatf("root %s phase of %0t ps", root_value ? "high" : "low", phase));
          end
        end
      end
      root_last = $realtime;
      root_value = root;
    end
  end

  // converter ramp on the low band and the output check: identity coefficients and no delays put sample n of the
  // low band in the even half of beat n, so consecutive valid beats step by one
  int   valid_run = 0;
  int   valid_beats = 0;
  logic [11:0] last_even;
  bit   outputs_armed = 1'b0;

  always @(posedge root) begin
    #100;
    adc_lo_data <= adc_lo_data + 12'd1;
    adc_sync <= (adc_lo_data[3:0] == 4'hF);
    if (m_axis_tvalid === 1'b1 && rst_n === 1'b1) begin
      if (valid_run > 0 && m_axis_tdata[11:0] !== last_even + 12'd1)
        fail($sformatf("even sample %h after %h: a sample lost or repeated", m_axis_tdata[11:0], last_even));
      last_even = m_axis_tdata[11:0];
      valid_run++;
      valid_beats++;
    end else begin
      if (outputs_armed && rst_n === 1'b1 && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if (outputs_armed && rst_n === 1'b1 && m_axis_tuser !== 2'b00)
        fail($sformatf("m_axis_tuser %b with m_axis_tvalid low", m_axis_tuser));
      valid_run = 0;
    end
  end

  // apb master; waits counts the access cycles with PREADY low
  int apb_waits;
  int apb_edge;

  task automatic apb(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                     output bit err);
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
    apb_waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      apb_waits++;
      if (apb_waits > 5000) begin
        fail($sformatf("apb hang at %h", addr));
        break;
      end
    end
    if (apb_waits > APB_WAIT_LIMIT)
      fail($sformatf("access to %h held PREADY low for %0d cycles", addr, apb_waits));
    rdata = prdata;
    err = pslverr;
    apb_edge = pclk_edges;
    #1;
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

  // a core access that times out, or one refused at once
  task automatic access_expect(input bit write, input logic [15:0] addr, input logic [31:0] data, input int waits,
                               output logic [31:0] rdata);
    bit err;
    apb(write, addr, data, rdata, err);
    if (err !== 1'b1 || apb_waits != waits)
      fail($sformatf("%s %h: pslverr %b after %0d wait cycles, PSLVERR after %0d expected", write ? "write" : "read",
                     addr, err, apb_waits, waits));
    if (!write && rdata !== 32'd0)
      fail($sformatf("read %h ended with PSLVERR returned %h", addr, rdata));
  endtask

  task automatic access_refused(input bit write, input logic [15:0] addr, input logic [31:0] data = 32'd0);
    logic [31:0] rdata;
    access_expect(write, addr, data, 0, rdata);
  endtask

  task automatic access_timed_out(input bit write, input logic [15:0] addr, input logic [31:0] data = 32'd0);
    logic [31:0] rdata;
    access_expect(write, addr, data, APB_WAIT_LIMIT, rdata);
  endtask

  function automatic logic [15:0] seq_addr(input int buffer, input int entry, input int word);
    return 16'h2000 + 16'(buffer * 'h800 + entry * 8 + word * 4);
  endfunction

  function automatic logic [15:0] coef_addr(input int table_index, input int entry, input int word);
    return 16'h4000 + 16'(table_index * 'h1000 + entry * 16 + word * 4);
  endfunction

  task automatic check_rate(input logic [31:0] expected, input string when);
    logic [31:0] data;
    rd(RATE, data);
    if (data !== expected)
      fail($sformatf("RATE %h %s, expected %h", data, when, expected));
  endtask

  // IRQ_STATUS against the bits expected, then cleared
  task automatic check_irq(input logic [7:0] expected, input logic [7:0] mask, input string when);
    logic [31:0] data;
    rd(IRQ_STATUS, data);
    if ((data[7:0] & mask) !== (expected & mask) || data[31:8] !== 24'd0)
      fail($sformatf("IRQ_STATUS %h %s, expected %h in the bits %h", data, when, expected, mask));
    wr(IRQ_STATUS, 32'hFF);
  endtask

  task automatic wait_run(input int limit, output logic [31:0] data);
    int polls;
    polls = 0;
    do begin
      rd(RATE, data);
      polls++;
    end while (!(data[6:4] == 3'd0 && data[8] === 1'b1) && polls < limit);
    if (!(data[6:4] == 3'd0 && data[8] === 1'b1))
      fail($sformatf("rate switch never returned to RUN with the core ready, RATE %h", data));
  endtask

  task automatic wait_stream(input int beats);
    int waited;
    waited = 0;
    while (valid_run < beats && waited < 4000) begin
      @(posedge pclk);
      waited++;
    end
    if (valid_run < beats)
      fail($sformatf("the stream did not restart: %0d valid beats in a row", valid_run));
  endtask

  function automatic logic [31:0] rate_word(input bit lost_hs, input bit lost_ls, input bit ready,
                                            input bit active, input bit select);
    return {21'd0, lost_ls, lost_hs, ready, 1'b0, 3'd0, 2'd0, active, select};
  endfunction

  function automatic int wait_bound(input int timeout);
    return (timeout > WAIT_FLOOR) ? timeout : WAIT_FLOOR;
  endfunction

  // fallback from the edge that declares the loss, in pclk cycles
  int figure_clear_rise = -1;
  int figure_clear_fall = -1;
  int figure_request = -1;

  task automatic check_fallback(input bit lost_rate, input int declared, input string what);
    int clear_rise;
    int clear_fall;
    int request;
    int expected[3];
    expected = (release_name == "1.0") ? '{5, 10, 11} : '{33, 38, 39};
    wait (req_rise_edge[!lost_rate] > declared || pclk_edges > declared + 200);
    clear_rise = clear_rise_edge[lost_rate] - declared;
    clear_fall = clear_fall_edge[lost_rate] - declared;
    request = req_rise_edge[!lost_rate] - declared;
    $display("FIGURE fallback %s: clear of %s rises %0d, falls %0d, %s requested %0d pclk cycles after the loss",
             what, clock_name(lost_rate), clear_rise, clear_fall, clock_name(!lost_rate), request);
    if (clear_rise != expected[0] || clear_fall != expected[1] || request != expected[2])
      fail($sformatf("fallback after %s took %0d/%0d/%0d pclk cycles, release %s gives %0d/%0d/%0d", what,
                     clear_rise, clear_fall, request, release_name, expected[0], expected[1], expected[2]));
    figure_clear_rise = clear_rise;
    figure_clear_fall = clear_fall;
    figure_request = request;
  endtask

  // set-up: both resets, identity coefficients at step 0 for both rates, and a sequence of four entries
  task automatic power_up();
    logic [31:0] data;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    outputs_armed = 1'b1;
    wait_run(400, data);
    for (int t = 0; t < 4; t++)
      for (int j = 0; j < 4; j++)
        wr(coef_addr(t, 0, j), (j != 0) ? 32'd0 : (t == 0) ? 32'h0000_0800 : (t == 3) ? 32'h0000_F800 : 32'd0);
    wr(SEQ_CTRL, 32'd3);
    for (int b = 0; b < 2; b++)
      for (int e = 0; e < 4; e++) begin
        wr(seq_addr(b, e, 0), {1'b1, 3'd0, 12'(20 + 3 * e), 1'b0, 3'd0, 12'(17 + e + b)});
        wr(seq_addr(b, e, 1), {1'b1, 3'd0, 12'(25 + e), 1'b0, 3'd0, 12'(30 - e)});
      end
    repeat (20) @(posedge pclk);
    wr(CTRL, 32'd1);
    wr(UPDATE, 32'd0);
    wr(IRQ_ENABLE, 32'h86);
    wait_stream(50);
  endtask

  bit rate_now = 1'b0;
  bit lost_now[2] = '{1'b0, 1'b0};

  // a switch with both clocks running
  task automatic switch_healthy(input bit target);
    logic [31:0] data;
    wr(RATE, {31'd0, target});
    wait_run(400, data);
    rate_now = target;
    lost_now[target] = 1'b0;
    check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, target, target), "after a healthy switch");
    check_irq(SWITCH_DONE, 8'h86, "after a healthy switch");
    wait_stream(50);
  endtask

  // the RATE write, with the old clock stopped at a level either before the core sees the request (DRAIN) or at
  // the fall of its request (STOP), which leaves it no falling edge to drop its enable with
  task automatic switch_with_stop(input bit target, input bit in_stop, input bit level, output int write_edge);
    bit old_rate;
    old_rate = !target;
    if (!in_stop) begin
      fork
        wr(RATE, {31'd0, target});
        begin
          #($urandom_range(20000));
          clock_stop(old_rate, level);
        end
      join
      write_edge = apb_edge;
    end else begin
      fork
        wr(RATE, {31'd0, target});
        begin
          @(negedge (old_rate ? req_ls : req_hs));
          clock_stop(old_rate, level);
        end
      join
      write_edge = apb_edge;
      wait (stopped[old_rate]);
    end
  endtask

  // the old clock stops in DRAIN or STOP: it is declared lost at the bound and the switch completes on the new one
  task automatic old_stopped(input bit target, input bit in_stop, input bit level, input int timeout);
    logic [31:0] data;
    bit old_rate;
    int write_edge;
    int declared;
    int stop_edge;
    int bound;
    string what;
    old_rate = !target;
    bound = wait_bound(timeout);
    what = $sformatf("%s stopped %s in %s", clock_name(old_rate), level ? "high" : "low", in_stop ? "STOP" : "DRAIN");
    wr(SWITCH_TIMEOUT, timeout);
    switch_with_stop(target, in_stop, level, write_edge);
    stop_edge = req_fall_edge[old_rate];
    if (!in_stop) begin
      // the request of the lost clock falls at the loss, and the outputs clear with no clock edge
      wait (req_fall_edge[old_rate] > write_edge || pclk_edges > write_edge + bound + 40);
      #1;
      declared = req_fall_edge[old_rate];
      if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 2'b00 || lo_hop !== 1'b0)
        fail($sformatf("%s: outputs %b %b %b right after the loss", what, m_axis_tvalid, m_axis_tuser, lo_hop));
      if (declared - write_edge < bound || declared - write_edge > bound + 4)
        fail($sformatf("%s: declared lost %0d pclk cycles after the RATE write, bound %0d", what,
                       declared - write_edge, bound));
      $display("FIGURE %s: lost %0d pclk cycles after the RATE write, SWITCH_TIMEOUT %0d", what,
               declared - write_edge, timeout);
      check_fallback(old_rate, declared, what);
    end else begin
      // the request fell on entry to STOP, so the loss is found from the clear
      wait (clear_rise_edge[old_rate] > stop_edge || pclk_edges > stop_edge + bound + 80);
      declared = clear_rise_edge[old_rate] - (release_name == "1.0" ? 5 : 33);
      if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 2'b00 || lo_hop !== 1'b0)
        fail($sformatf("%s: outputs %b %b %b at the clear", what, m_axis_tvalid, m_axis_tuser, lo_hop));
      if (declared - stop_edge < bound || declared - stop_edge > bound + 2)
        fail($sformatf("%s: declared lost %0d pclk cycles into STOP, bound %0d", what, declared - stop_edge, bound));
      $display("FIGURE %s: lost %0d pclk cycles into STOP, SWITCH_TIMEOUT %0d", what, declared - stop_edge, timeout);
    end
    wait_run(600, data);
    rate_now = target;
    lost_now[old_rate] = 1'b1;
    lost_now[target] = 1'b0;
    check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, target, target), what);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low with SWITCH_DONE and CLOCK_LOST enabled", what));
    check_irq(SWITCH_DONE | CLOCK_LOST, 8'h86, what);
    wait_stream(64);
  endtask

  // cases

  task automatic case_drain_stop();
    int order[8];
    for (int k = 0; k < 8; k++)
      order[k] = k;
    order.shuffle();
    foreach (order[k]) begin
      bit in_stop;
      bit level;
      int timeouts[4];
      timeouts = '{20, 100, 256, 330};
      in_stop = order[k][1];
      level = order[k][0];
      old_stopped(!rate_now, in_stop, level, timeouts[$urandom_range(3)]);
      repeat (50) @(posedge pclk);
      clock_start(!rate_now);
      repeat (20) @(posedge pclk);
      if ((rate_now ? en_hs : en_ls) !== 1'b0)
        fail("a lost clock got its enable back when it started again");
    end
  endtask

  // the old clock starts again: before the wait expires, during the settle wait, at the clear and after it
  task automatic old_restarts(input string when);
    logic [31:0] data;
    bit target;
    bit old_rate;
    int write_edge;
    int forced_before;
    realtime clear_due;
    target = !rate_now;
    old_rate = rate_now;
    forced_before = forced_edges;
    wr(SWITCH_TIMEOUT, 100);
    switch_with_stop(target, 1'b0, $urandom_range(1), write_edge);
    if (when == "timeout") begin
      repeat ($urandom_range(200, 40)) @(posedge pclk);
      #($urandom_range(9999));
      clock_start(old_rate);
      wait_run(600, data);
      rate_now = target;
      lost_now[target] = 1'b0;
      check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, target, target), "after the old clock ran again in DRAIN");
      check_irq(SWITCH_DONE, 8'h86, "after the old clock ran again in DRAIN");
    end else begin
      wait (req_fall_edge[old_rate] > write_edge);
      clear_due = req_fall_at[old_rate] + 33 * 2 * PCLK_HALF;
      case (when)
        "settle": begin
          repeat ($urandom_range(20, 1)) @(posedge pclk);
          #($urandom_range(9999));
          clock_start(old_rate);
        end
        "clear": begin
          // the first edge lands within two periods of the clear, where a cut is allowed
          cut_allowed = 1'b1;
          #(clear_due - $realtime - half[old_rate] - $urandom_range(3 * half[old_rate]));
          clock_start(old_rate);
        end
        default: begin
          wait (clear_rise_edge[old_rate] > write_edge);
          repeat ($urandom_range(20, 0)) @(posedge pclk);
          #($urandom_range(9999));
          clock_start(old_rate);
        end
      endcase
      wait (clear_rise_edge[old_rate] > write_edge);
      #1;
      if (when == "settle" && (old_rate ? en_ls : en_hs) !== 1'b0)
        fail("a clock that ran through the settle wait still had its enable at the clear");
      wait_run(600, data);
      cut_allowed = 1'b0;
      rate_now = target;
      lost_now[old_rate] = 1'b1;
      lost_now[target] = 1'b0;
      check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, target, target), $sformatf("old clock back %s", when));
      check_irq(SWITCH_DONE | CLOCK_LOST, 8'h86, $sformatf("old clock back %s", when));
      if ((old_rate ? en_ls : en_hs) !== 1'b0)
        fail($sformatf("old clock back %s has its enable again", when));
    end
    if (when != "clear" && !stop_level[old_rate] && forced_edges != forced_before)
      fail($sformatf("old clock back %s: %0d root edges forced by the clear", when, forced_edges - forced_before));
    $display("FIGURE old clock back %s: %0d root edges forced, %0d phases cut", when, forced_edges - forced_before,
             cut_phases);
    wait_stream(64);
  endtask

  task automatic case_old_restart();
    old_restarts("timeout");
    old_restarts("settle");
    old_restarts("clear");
    old_restarts("after");
  endtask

  // a running old clock at 6.1 MHz: three posted transfers keep DRAIN past its bound, so the clock is declared lost
  // while it runs, and it must drop its enable before the clear
  task automatic case_slow_old();
    logic [31:0] data;
    int write_edge;
    int forced_before;
    if (rate_now == 1'b0)
      switch_healthy(1'b1);
    wr(SWITCH_TIMEOUT, 40);
    for (int k = 0; k < 6; k++) begin
      bit old_rate;
      old_rate = rate_now;
      forced_before = forced_edges;
      half[old_rate] = SLOW_HALF;
      repeat ($urandom_range(40, 20)) @(posedge pclk);
      #($urandom_range(9999));
      for (int e = 0; e < 3; e++) begin
        wr(seq_addr(1, 10 + e, 0), $urandom());
        wr(seq_addr(1, 10 + e, 1), $urandom());
      end
      wr(RATE, {31'd0, !old_rate});
      write_edge = apb_edge;
      wait (req_fall_edge[old_rate] > write_edge || pclk_edges > write_edge + 400);
      if (req_fall_edge[old_rate] <= write_edge)
        fail("the request of the slow clock never fell");
      wait (clear_rise_edge[old_rate] > write_edge);
      $display("FIGURE slow %s: request withdrawn %0d pclk cycles after the RATE write, enable off %0d ns later",
               clock_name(old_rate), req_fall_edge[old_rate] - write_edge,
               int'((en_fall_at[old_rate] - req_fall_at[old_rate]) / 1000.0));
      if (en_fall_at[old_rate] < req_fall_at[old_rate] || en_fall_at[old_rate] >= clear_rise_at[old_rate])
        fail($sformatf("slow %s still enabled at the clear", clock_name(old_rate)));
      wait_run(600, data);
      rate_now = !old_rate;
      lost_now[old_rate] = (req_fall_edge[old_rate] - write_edge >= WAIT_FLOOR);
      lost_now[rate_now] = 1'b0;
      check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, rate_now, rate_now), "after a slow old clock");
      check_irq(SWITCH_DONE | (lost_now[old_rate] ? CLOCK_LOST : 8'h00), 8'h86, "after a slow old clock");
      if (!lost_now[old_rate])
        fail("bench setup: the slow clock finished its drain before the bound");
      if (forced_edges != forced_before)
        fail($sformatf("the clear cut %0d root phases of a running 6.1 MHz clock", forced_edges - forced_before));
      half[old_rate] = old_rate ? LS_HALF : HS_HALF;
      wait_stream(64);
    end
  endtask

  // presetn, alone or with rst_n, or rst_n alone, while a switch waits on a stopped old clock
  task automatic reset_while_held(input bit in_stop, input bit apb_reset, input bit core_reset);
    logic [31:0] data;
    bit target;
    bit old_rate;
    int write_edge;
    string what;
    target = !rate_now;
    old_rate = rate_now;
    what = $sformatf("%s%s in %s", apb_reset ? "presetn" : "rst_n", (apb_reset && core_reset) ? " with rst_n" : "",
                     in_stop ? "STOP" : "DRAIN");
    wr(SWITCH_TIMEOUT, 2000);
    switch_with_stop(target, in_stop, $urandom_range(1), write_edge);
    repeat ($urandom_range(60, 20)) @(posedge pclk);
    rd(RATE, data);
    if (data[6:4] != (in_stop ? 3'd2 : 3'd1))
      fail($sformatf("%s: RATE %h before the reset", what, data));
    #($urandom_range(9999));
    if (apb_reset)
      presetn = 1'b0;
    if (core_reset)
      rst_n = 1'b0;
    repeat (4 + $urandom_range(2)) @(posedge pclk);
    #($urandom_range(9999));
    presetn = 1'b1;
    rst_n = 1'b1;
    if (apb_reset)
      lost_now = '{1'b0, 1'b0};
    repeat (8) @(posedge pclk);

    if (!apb_reset) begin
      // the core reset counts as halted, so the switch waits in STOP for the old enable
      wait_run(2500, data);
      if (rate_now == data[1])
        fail($sformatf("%s: the switch did not complete", what));
      rate_now = data[1];
      lost_now[old_rate] = 1'b1;
      lost_now[rate_now] = 1'b0;
      check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, rate_now, rate_now), what);
      check_irq(SWITCH_DONE | CLOCK_LOST, 8'h86, what);
    end else if (in_stop) begin
      // the halted core restarts on the old clock, whose RESTART expires; the registers hold their reset values
      rd(SWITCH_TIMEOUT, data);
      if (data !== 32'd200)
        fail($sformatf("%s: SWITCH_TIMEOUT %h after presetn", what, data));
      rd(RATE, data);
      if (data[6:4] != 3'd4)
        fail($sformatf("%s: RATE %h, RESTART on the old clock expected", what, data));
      wait_run(400, data);
      rate_now = data[1];
      if (rate_now == old_rate)
        fail($sformatf("%s: the core stayed on the stopped clock", what));
      lost_now[old_rate] = 1'b1;
      check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, rate_now, rate_now), what);
      check_irq(SWITCH_FAIL | CLOCK_LOST, 8'h86, what);
    end else begin
      // the core had not halted, or its reset is held until a clock runs: the state is RUN on the stopped clock
      rd(RATE, data);
      if (data !== rate_word(1'b0, 1'b0, data[8], old_rate, old_rate) || (core_reset && data[8]))
        fail($sformatf("%s: RATE %h, RUN on the stopped clock expected", what, data));
      if (!core_reset && data[8]) begin
        access_timed_out(1'b0, CORE_STATUS);
      end else if (!core_reset) begin
        fail($sformatf("%s: RATE.CORE_READY 0 before the first core access", what));
      end
      access_refused(1'b0, CORE_STATUS);
      access_refused(1'b1, UPDATE, 32'd0);
      rd(RATE, data);
      if (data[8] !== 1'b0 || data[6:4] !== 3'd0)
        fail($sformatf("%s: RATE %h after the refused accesses", what, data));
      wr(IRQ_ENABLE, 32'h86);
      wr(RATE, {31'd0, target});
      wait_run(1000, data);
      rate_now = data[1];
      if (rate_now != target)
        fail($sformatf("%s: the requested switch ended on %s", what, clock_name(rate_now)));
      lost_now[old_rate] = 1'b1;
      check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, rate_now, rate_now), what);
      check_irq(SWITCH_DONE | CLOCK_LOST, 8'h86, what);
    end
    wr(IRQ_ENABLE, 32'h86);
    wr(SEQ_CTRL, 32'd3);
    wr(CTRL, 32'd1);
    wr(UPDATE, 32'd0);
    wait_stream(64);
    clock_start(old_rate);
    repeat (20) @(posedge pclk);
  endtask

  // the new clock stops in RESTART: declared lost, and the core restarts on the old one
  task automatic case_new_restart();
    for (int k = 0; k < 2; k++) begin
      logic [31:0] data;
      bit target;
      int write_edge;
      int declared;
      int restart_edge;
      target = !rate_now;
      wr(SWITCH_TIMEOUT, k ? 300 : 50);
      wr(RATE, {31'd0, target});
      write_edge = apb_edge;
      do
        rd(RATE, data);
      while (data[6:4] != 3'd4 && apb_edge < write_edge + 200);
      restart_edge = apb_edge;
      if (data[6:4] != 3'd4)
        fail("bench setup: RESTART was not seen");
      #($urandom_range(9999));
      clock_stop(target, $urandom_range(1));
      wait (req_fall_edge[target] > write_edge || pclk_edges > restart_edge + 400);
      #1;
      declared = req_fall_edge[target];
      if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 2'b00 || lo_hop !== 1'b0)
        fail($sformatf("outputs %b %b %b right after the loss in RESTART", m_axis_tvalid, m_axis_tuser, lo_hop));
      if (declared - restart_edge < wait_bound(k ? 300 : 50) || declared - restart_edge > wait_bound(k ? 300 : 50) + 12)
        fail($sformatf("%s declared lost %0d pclk cycles after RESTART was seen", clock_name(target),
                       declared - restart_edge));
      $display("FIGURE %s lost in RESTART %0d pclk cycles after RESTART was seen", clock_name(target),
               declared - restart_edge);
      check_fallback(target, declared, $sformatf("%s lost in RESTART", clock_name(target)));
      wait_run(600, data);
      lost_now[target] = 1'b1;
      check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, rate_now, rate_now), "after the loss in RESTART");
      check_irq(SWITCH_FAIL | CLOCK_LOST, 8'h86, "after the loss in RESTART");
      wait_stream(64);
      clock_start(target);
      repeat (20) @(posedge pclk);
      switch_healthy(target);
    end
  endtask

  // one kind of core access with the core clock stopped, the access after it, and the recovery
  task automatic stopped_access(input string kind);
    logic [31:0] data;
    logic [31:0] value;
    bit err;
    int accepted;
    logic [31:0] written[6];
    for (int e = 0; e < 6; e++) begin
      written[e] = $urandom();
      wr(seq_addr(1, 40 + e, 0), 32'd0);
      wr(seq_addr(1, 40 + e, 1), written[e]);
    end
    for (int j = 0; j < 3; j++)
      wr(coef_addr(2, 9, j), $urandom());
    repeat (40) @(posedge pclk);
    clock_stop(rate_now, $urandom_range(1));
    repeat (2) @(posedge pclk);
    case (kind)
      "update": access_timed_out(1'b1, UPDATE, 32'd0);
      "core_status": access_timed_out(1'b0, CORE_STATUS);
      "coef_commit": access_timed_out(1'b1, coef_addr(2, 9, 3), 32'h1234_5678);
      "coef_read": access_timed_out(1'b0, coef_addr(0, 0, 0));
      "seq_read": access_timed_out(1'b0, seq_addr(0, 1, 1));
      "swap": access_timed_out(1'b1, SEQ_CTRL, 32'h0001_0002);
      default: begin
        accepted = 0;
        for (int e = 0; e < 6; e++) begin
          value = $urandom();
          apb(1'b1, seq_addr(1, 40 + e, 0), 32'd0, data, err);
          apb(1'b1, seq_addr(1, 40 + e, 1), value, data, err);
          if (!err && apb_waits == 0) begin
            written[e] = value;
            accepted++;
          end else begin
            if (err !== 1'b1 || apb_waits != APB_WAIT_LIMIT)
              fail($sformatf("commit behind a full queue: pslverr %b after %0d wait cycles", err, apb_waits));
            break;
          end
        end
        $display("FIGURE %0d sequence commits posted with the core clock stopped", accepted);
        if (accepted < 2 || accepted > 3)
          fail($sformatf("%0d sequence commits posted with the core clock stopped", accepted));
      end
    endcase

    // the access after it, and every other core resource, is refused at once while the request is held
    access_refused(1'b0, CORE_STATUS);
    access_refused(1'b1, UPDATE);
    access_refused(1'b0, coef_addr(1, 0, 2));
    access_refused(1'b1, coef_addr(1, 3, 0), 32'd5);
    access_refused(1'b0, seq_addr(1, 1, 0));
    access_refused(1'b1, seq_addr(1, 50, 0), 32'd5);
    check_rate(rate_word(lost_now[0], lost_now[1], 1'b0, rate_now, rate_now), {"with a ", kind, " held"});
    rd(SEQ_CTRL, data);
    if (data[7:0] !== 8'd3)
      fail($sformatf("SEQ_CTRL %h after a %s on a stopped clock", data, kind));

    clock_start(rate_now);
    accepted = pclk_edges;
    do
      rd(RATE, data);
    while (data[8] !== 1'b1 && pclk_edges < accepted + 60);
    if (data[8] !== 1'b1)
      fail($sformatf("RATE.CORE_READY still 0 after the clock returned to a held %s", kind));
    rd(CORE_STATUS, data);
    rd(SEQ_CTRL, data);
    if (data[7:0] !== 8'd3)
      fail($sformatf("SEQ_LAST %0d after a late SWAP", data[7:0]));
    for (int e = 0; e < 6; e++) begin
      rd(seq_addr(1, 40 + e, 1), data);
      if (data !== written[e])
        fail($sformatf("sequence entry %0d reads %h, %h expected", 40 + e, data, written[e]));
    end
    if (kind == "swap") begin
      wr(SEQ_CTRL, 32'd3);
      repeat (300) @(posedge pclk);
      rd(SEQ_CTRL, data);
      $display("FIGURE late SWAP: SEQ_CTRL %h", data);
    end
    wait_stream(64);
  endtask

  task automatic case_stopped_access();
    string kinds[7];
    kinds = '{"update", "core_status", "coef_commit", "coef_read", "seq_read", "seq_full", "swap"};
    foreach (kinds[k])
      stopped_access(kinds[k]);
  endtask

  // SWITCH_TIMEOUT 0 with the posted queue full and a transfer in flight: the floor covers the drain
  task automatic case_busy_switch();
    logic [31:0] data;
    logic [31:0] value[3];
    bit err;
    wr(SWITCH_TIMEOUT, 0);
    for (int e = 0; e < 3; e++) begin
      value[e] = $urandom();
      wr(seq_addr(1, 60 + e, 0), 32'd0);
      apb(1'b1, seq_addr(1, 60 + e, 1), value[e], data, err);
      if (err !== 1'b0 || apb_waits != 0)
        fail($sformatf("posted commit %0d: pslverr %b after %0d wait cycles", e, err, apb_waits));
    end
    wr(RATE, {31'd0, !rate_now});
    wait_run(600, data);
    if (data[1] == rate_now)
      fail("the switch at SWITCH_TIMEOUT 0 fell back");
    rate_now = data[1];
    check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, rate_now, rate_now), "after a switch at SWITCH_TIMEOUT 0");
    check_irq(SWITCH_DONE, 8'h86, "after a switch at SWITCH_TIMEOUT 0");
    for (int e = 0; e < 3; e++) begin
      rd(seq_addr(1, 60 + e, 1), data);
      if (data !== value[e])
        fail($sformatf("posted write %0d lost by the switch: %h, %h expected", e, data, value[e]));
    end
    wait_stream(64);
  endtask

  // both clocks frozen where an output is high; the loss must clear them with no clock edge
  task automatic case_outputs_clear();
    for (int k = 0; k < 2; k++) begin
      logic [31:0] data;
      bit target;
      bit old_rate;
      int write_edge;
      realtime frozen;
      old_rate = rate_now;
      target = !rate_now;
      wr(SWITCH_TIMEOUT, 30);
      clock_stop(target, 1'b0);
      if (k == 0)
        @(posedge lo_hop);
      else
        wait (m_axis_tuser != 2'b00 && m_axis_tvalid === 1'b1);
      clock_stop(old_rate, 1'b1);
      frozen = $realtime;
      if (m_axis_tvalid !== 1'b1 || (k == 0 && lo_hop !== 1'b1))
        fail("bench setup: outputs not high when the clocks stopped");
      wr(RATE, {31'd0, target});
      write_edge = apb_edge;
      wait (req_fall_edge[old_rate] > write_edge || pclk_edges > write_edge + 400);
      #1;
      if (edge_at[0] > frozen || edge_at[1] > frozen)
        fail("bench setup: a clock moved while frozen");
      if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 2'b00 || lo_hop !== 1'b0)
        fail($sformatf("m_axis_tvalid %b, m_axis_tuser %b, lo_hop %b in the cycle of the loss", m_axis_tvalid,
                       m_axis_tuser, lo_hop));
      clock_start(target);
      wait_run(600, data);
      rate_now = target;
      lost_now[old_rate] = 1'b1;
      lost_now[target] = 1'b0;
      check_irq(SWITCH_DONE | CLOCK_LOST, 8'h86, "after frozen outputs");
      wait_stream(64);
      clock_start(old_rate);
      repeat (20) @(posedge pclk);
    end
  endtask

  // fallback after a SWITCH timeout on a stopped new clock; release 1.0 runs only this
  task automatic case_fallback();
    logic [31:0] data;
    int write_edge;
    bit target;
    target = !rate_now;
    rd(ID, data);
    if (data !== (release_name == "1.0" ? 32'h5243_0100 : 32'h5243_0101))
      fail($sformatf("ID %h is not release %s", data, release_name));
    wr(SWITCH_TIMEOUT, 40);
    clock_stop(target, $urandom_range(1));
    wr(RATE, {31'd0, target});
    write_edge = apb_edge;
    wait (req_fall_edge[target] > write_edge || pclk_edges > write_edge + 400);
    check_fallback(target, req_fall_edge[target], "SWITCH timeout");
    wait_run(600, data);
    check_irq(SWITCH_FAIL | (release_name == "1.0" ? 8'h00 : CLOCK_LOST), 8'h86, "after the SWITCH timeout");
    clock_start(target);
    repeat (20) @(posedge pclk);
    if (release_name != "1.0") begin
      lost_now[target] = 1'b1;
      old_stopped(target, 1'b0, $urandom_range(1), 50);
      clock_start(!target);
    end
  endtask

  // both clocks stopped: the state machine alternates between them until one runs
  task automatic case_both_lost();
    logic [31:0] data;
    int write_edge;
    int rises[$];
    bit target;
    int timeout;
    timeout = 30;
    target = !rate_now;
    wr(SWITCH_TIMEOUT, timeout);
    clock_stop(target, $urandom_range(1));
    switch_with_stop(target, 1'b0, $urandom_range(1), write_edge);
    for (int k = 0; k < 6; k++) begin
      int seen;
      seen = pclk_edges;
      wait (req_rise_edge[0] > seen || req_rise_edge[1] > seen || pclk_edges > seen + 600);
      rises.push_back(pclk_edges);
      if (k == 3) begin
        rd(RATE, data);
        if (data[6:4] !== 3'd3 || data[10:9] !== 2'b11 || data[8] !== 1'b0)
          fail($sformatf("RATE %h with both clocks lost", data));
        wr(IRQ_STATUS, 32'hFF);
      end
      if (k == 5) begin
        rd(IRQ_STATUS, data);
        if (data[7] !== 1'b1)
          fail("CLOCK_LOST not set again at a later timeout");
      end
    end
    for (int k = 2; k < rises.size(); k++)
      if (rises[k] - rises[k - 1] < timeout + 38 || rises[k] - rises[k - 1] > timeout + 41)
        fail($sformatf("requests %0d pclk cycles apart with both clocks lost, SWITCH_TIMEOUT %0d", rises[k] - rises[k - 1],
                       timeout));
    $display("FIGURE both lost: requests %0d pclk cycles apart at SWITCH_TIMEOUT %0d", rises[3] - rises[2], timeout);
    clock_start(target);
    wait_run(800, data);
    rate_now = data[1];
    if (rate_now != target)
      fail($sformatf("both lost: restarted on %s, the one that ran was %s", clock_name(rate_now), clock_name(target)));
    lost_now[target] = 1'b0;
    lost_now[!target] = 1'b1;
    check_rate(rate_word(lost_now[0], lost_now[1], 1'b1, target, target), "after both were lost");
    rd(IRQ_STATUS, data);
    if (data[7] !== 1'b1 || data[1] === data[2])
      fail($sformatf("IRQ_STATUS %h after both clocks were lost", data));
    wr(IRQ_STATUS, 32'hFF);
    wait_stream(64);
    clock_start(!target);
  endtask

  initial begin : watchdog
    #5ms;
    fail("watchdog");
    $display("LOST CLOCK FAIL %s watchdog", case_name);
    $finish;
  end

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("release=%s", release_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    power_up();
    case (case_name)
      "drain_stop": case_drain_stop();
      "old_restart": case_old_restart();
      "slow_old": case_slow_old();
      "presetn_drain": reset_while_held(1'b0, 1'b1, 1'b0);
      "presetn_stop": reset_while_held(1'b1, 1'b1, 1'b0);
      "presetn_rst_drain": reset_while_held(1'b0, 1'b1, 1'b1);
      "presetn_rst_stop": reset_while_held(1'b1, 1'b1, 1'b1);
      "rst_drain": reset_while_held(1'b0, 1'b0, 1'b1);
      "rst_stop": reset_while_held(1'b1, 1'b0, 1'b1);
      "new_restart": case_new_restart();
      "stopped_access": case_stopped_access();
      "busy_switch": case_busy_switch();
      "outputs_clear": case_outputs_clear();
      "fallback": case_fallback();
      "both_lost": case_both_lost();
      default: fail($sformatf("no case named '%s'", case_name));
    endcase
    repeat (20) @(posedge pclk);
    $display("FIGURE min_root_phase_ps %0d", int'(min_phase));
    $display("FIGURE root_edges_forced %0d", forced_edges);
    $display("FIGURE cut_phases %0d", cut_phases);
    $display("FIGURE valid_beats %0d", valid_beats);
    if (failures == 0)
      $display("LOST CLOCK PASS %s", case_name);
    else
      $display("LOST CLOCK FAIL %s %0d", case_name, failures);
    $finish;
  end

endmodule
