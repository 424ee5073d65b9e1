`timescale 1ps/1ps

module scan_entry_tb;

  import rcb_model_pkg::*;

  localparam int HS_HALF = 500;
  localparam int LS_HALF = 625;
  localparam int PCLK_HALF = 5000;
  localparam int SCAN_HALF = 5000;
  localparam int SCAN_DRIVE = 2000;
  localparam int MIN_PHASE = 500;
  localparam int LATENCY = 13;
  localparam int MIN_CASES = 8;
  localparam int CHAIN_LOAD = 760;
  localparam int BOTH_LIMIT = 4 * CHAIN_LOAD;
  localparam int SWAP_SLACK = 80;
  localparam int WORKLOAD_BEATS = 600;
  localparam int WORKLOAD_LIMIT = 30000;
  localparam int FAILURE_LIMIT = 40;

  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] CFG_HS = 16'h008;
  localparam logic [15:0] CFG_LS = 16'h00C;
  localparam logic [15:0] DET_CFG = 16'h010;
  localparam logic [15:0] UPDATE = 16'h014;
  localparam logic [15:0] RATE = 16'h018;
  localparam logic [15:0] SEQ_CTRL = 16'h020;
  localparam logic [15:0] IRQ_STATUS = 16'h024;

  localparam int IRQ_SWAP_DONE = 0;
  localparam int IRQ_SWITCH_DONE = 1;
  localparam int IRQ_SWITCH_FAIL = 2;
  localparam int IRQ_OVERFLOW = 5;
  localparam int IRQ_DROPPED = 6;
  localparam int IRQ_CLOCK_LOST = 7;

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

  // both roots and the mux pins, by the kit cells' names that the rtl and the netlist share
  wire core_root;
  wire apb_root;
  wire en_hs;
  wire en_ls;
  wire req_hs;
  wire req_ls;
  wire clear_hs;
  wire clear_ls;
  wire apb_reset_n;
`ifdef NETLIST
  assign core_root = dut.\u_clock_mux/u_root .Y;
  assign apb_root = dut.\u_pclk_mux/u_root .Y;
  assign en_hs = dut.\u_clock_mux/u_root .A2;
  assign en_ls = dut.\u_clock_mux/u_root .B2;
  assign req_hs = !dut.\u_clock_mux/u_arm_hs .A;
  assign req_ls = !dut.\u_clock_mux/u_arm_ls .A;
  assign clear_hs = dut.\u_clock_mux/u_drop_hs .A;
  assign clear_ls = dut.\u_clock_mux/u_drop_ls .A;
  assign apb_reset_n = dut.\u_apb_reset_sync/u_bypass .Y;
`else
  assign core_root = dut.u_clock_mux.u_root.Y;
  assign apb_root = dut.u_pclk_mux.u_root.Y;
  assign en_hs = dut.u_clock_mux.u_root.A2;
  assign en_ls = dut.u_clock_mux.u_root.B2;
  assign req_hs = !dut.u_clock_mux.u_arm_hs.A;
  assign req_ls = !dut.u_clock_mux.u_arm_ls.A;
  assign clear_hs = dut.u_clock_mux.u_drop_hs.A;
  assign clear_ls = dut.u_clock_mux.u_drop_ls.A;
  assign apb_reset_n = dut.u_apb_reset_sync.u_bypass.Y;
`endif

  int failures = 0;

  function automatic void fail(input string what);
    failures++;
    $error("%0t %s", $time, what);
    if (failures >= FAILURE_LIMIT) begin
      $display("SCAN ENTRY FAIL %0d, stopped at the limit", failures);
      $finish;
    end
  endfunction

  // random numbers, the same for every simulator
  int unsigned seed = 1;
  int unsigned rng_state;

  function automatic logic [31:0] random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned draw(input int unsigned low, input int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  // clocks record each edge before making it, so that a monitor in the same time step sees its cause
  int      hs_start;
  int      ls_start;
  int      pclk_start;
  int      hs_slip = 0;
  int      ls_slip = 0;
  int      pclk_slip = 0;
  realtime hs_rise = -1;
  realtime hs_fall = -1;
  realtime ls_rise = -1;
  realtime ls_fall = -1;
  realtime pclk_rise = -1;
  realtime pclk_fall = -1;
  realtime scan_rise = -1;
  realtime scan_fall = -1;
  realtime mode_at = -1;

  initial begin
    #1;
    #(hs_start);
    forever begin
      hs_rise = $realtime;
      clk_hs = 1'b1;
      #(HS_HALF);
      hs_fall = $realtime;
      clk_hs = 1'b0;
      #(HS_HALF + hs_slip);
      hs_slip = 0;
    end
  end

  initial begin
    #1;
    #(ls_start);
    forever begin
      ls_rise = $realtime;
      clk_ls = 1'b1;
      #(LS_HALF);
      ls_fall = $realtime;
      clk_ls = 1'b0;
      #(LS_HALF + ls_slip);
      ls_slip = 0;
    end
  end

  initial begin
    #1;
    #(pclk_start);
    forever begin
      pclk_rise = $realtime;
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk_fall = $realtime;
      pclk = 1'b0;
      #(PCLK_HALF + pclk_slip);
      pclk_slip = 0;
    end
  end

  int shift_cycles = 0;
  int captures = 0;
  int both_wanted = 0;
  int both_requested = 0;

  // one tester cycle, with the inputs changed in the window after the rising edge
  task automatic scan_cycle(input bit enable_after);
    scan_rise = $realtime;
    scan_clk = 1'b1;
    #(SCAN_DRIVE);
    scan_in = 8'(draw(0, 255));
    scan_en = enable_after;
    #(SCAN_HALF - SCAN_DRIVE);
    scan_fall = $realtime;
    scan_clk = 1'b0;
    #(SCAN_HALF);
  endtask

  task automatic shift(input int count, input bit enable_after);
    for (int k = 0; k < count; k++)
      scan_cycle((k == count - 1) ? enable_after : 1'b1);
    shift_cycles += count;
  endtask

  // root monitors
  bit      monitor_armed = 1'b0;
  bit      free_window = 1'b0;
  bit      exit_ordered = 1'b0;
  bit      combined_seen = 1'b0;

  logic    root_value = 1'bx;
  realtime root_last = 0;
  int      root_source = -1;
  bit      root_prev_clock = 1'b0;
  realtime min_phase = 1.0e9;
  realtime free_min_phase = 1.0e9;
  int      free_edges = 0;
  int      runts = 0;
  realtime runt_min = 1.0e9;
  realtime runt_max = 0;
  int      root_edges_checked = 0;

  logic    apb_value = 1'bx;
  realtime apb_last = 0;
  bit      apb_prev_pclk = 1'b0;
  int      apb_cuts = 0;
  int      apb_exit_edges = 0;
  int      runts_expected = 0;
  int      apb_cuts_expected = 0;
  int      apb_exit_expected = 0;
  realtime apb_min_phase = 1.0e9;

  function automatic int half_of(input int source);
    return (source == 1) ? LS_HALF : (source == 2) ? SCAN_HALF : HS_HALF;
  endfunction

  function automatic string clock_name(input int source);
    return (source == 1) ? "clk_ls" : (source == 2) ? "scan_clk" : "clk_hs";
  endfunction

  always @(core_root) begin
    realtime now;
    realtime phase;
    bit      rising;
    bit      by_hs;
    bit      by_ls;
    bit      by_scan;
    string   direction;
    now = $realtime;
    phase = now - root_last;
    rising = (core_root === 1'b1);
    direction = rising ? "rose" : "fell";
    by_hs = rising ? (hs_rise == now) : (hs_fall == now);
    by_ls = rising ? (ls_rise == now) : (ls_fall == now);
    by_scan = rising ? (scan_rise == now) : (scan_fall == now);
    if (!monitor_armed) begin
      root_source = -1;
      root_prev_clock = 1'b0;
    end else if (core_root !== 1'b0 && core_root !== 1'b1) begin
      fail($sformatf("core root went to %b", core_root));
    end else if (core_root === root_value || now == root_last) begin
      fail($sformatf("core root glitch of zero width at %0t ps", now));
    end else if (free_window) begin
      free_edges++;
      if (phase < free_min_phase)
        free_min_phase = phase;
      root_source = -1;
      root_prev_clock = 1'b0;
    end else if (scan_mode === 1'b1 && mode_at == now) begin
      if (rising) begin
        fail("core root rose at scan-mode entry");
      end else begin
        runts++;
        if (phase < runt_min)
          runt_min = phase;
        if (phase > runt_max)
          runt_max = phase;
      end
      root_source = -1;
      root_prev_clock = 1'b0;
    end else if (scan_mode === 1'b1) begin
      if (!by_scan)
        fail($sformatf("core root %s in test with no scan_clk edge", direction));
      else if (root_source == 2 && phase != SCAN_HALF)
        fail($sformatf("core root %s phase of %0t ps in test", rising ? "low" : "high", phase));
      root_source = 2;
      root_prev_clock = 1'b0;
    end else if (mode_at == now) begin
      fail($sformatf("core root %s at scan-mode exit", direction));
    end else if (rst_n === 1'b0 && presetn === 1'b0) begin
      fail($sformatf("core root %s with both resets low after exit", direction));
    end else begin
      // a rise from exactly one enabled clock, then a full high phase of it
      root_edges_checked++;
      if (rising) begin
        if (by_hs && en_hs === 1'b1 && !(by_ls && en_ls === 1'b1))
          root_source = 0;
        else if (by_ls && en_ls === 1'b1 && !(by_hs && en_hs === 1'b1))
          root_source = 1;
        else begin
          fail("core root rose with no edge of exactly one enabled clock");
          root_source = -1;
        end
        if (root_prev_clock) begin
          if (phase < min_phase)
            min_phase = phase;
          if (phase < MIN_PHASE)
            fail($sformatf("core root low phase of %0t ps", phase));
        end
        root_prev_clock = (root_source >= 0);
      end else begin
        if (!((root_source == 0 && by_hs) || (root_source == 1 && by_ls))) begin
          fail($sformatf("core root fell with no falling edge of %s",
                         (root_source >= 0) ? clock_name(root_source) : "the clock that raised it"));
          root_prev_clock = 1'b0;
        end else begin
          if (phase < min_phase)
            min_phase = phase;
          if (phase != half_of(root_source))
            fail($sformatf("core root high phase of %0t ps, a full phase of %s is %0d ps", phase,
                           clock_name(root_source), half_of(root_source)));
          root_prev_clock = 1'b1;
        end
      end
    end
    root_last = now;
    root_value = core_root;
  end

  always @(apb_root) begin
    realtime now;
    realtime phase;
    bit      rising;
    bit      by_pclk;
    bit      by_scan;
    string   direction;
    now = $realtime;
    phase = now - apb_last;
    rising = (apb_root === 1'b1);
    direction = rising ? "rose" : "fell";
    by_pclk = rising ? (pclk_rise == now) : (pclk_fall == now);
    by_scan = rising ? (scan_rise == now) : (scan_fall == now);
    if (!monitor_armed) begin
      apb_prev_pclk = 1'b0;
    end else if (apb_root !== 1'b0 && apb_root !== 1'b1) begin
      fail($sformatf("clk_apb went to %b", apb_root));
    end else if (apb_root === apb_value || now == apb_last) begin
      fail($sformatf("clk_apb glitch of zero width at %0t ps", now));
    end else if (scan_mode === 1'b1 && mode_at == now) begin
      if (rising)
        fail("clk_apb rose at scan-mode entry");
      else
        apb_cuts++;
      apb_prev_pclk = 1'b0;
    end else if (scan_mode === 1'b1) begin
      if (!by_scan)
        fail($sformatf("clk_apb %s in test with no scan_clk edge", direction));
      apb_prev_pclk = 1'b0;
    end else if (mode_at == now) begin
      // pclk takes over from scan_clk, so clk_apb rises once if pclk is high, with the APB side still in reset
      if (!rising)
        fail("clk_apb fell at scan-mode exit");
      else if (pclk !== 1'b1)
        fail("clk_apb rose at scan-mode exit with pclk low");
      else begin
        apb_exit_edges++;
        if (exit_ordered && apb_reset_n !== 1'b0)
          fail("the clk_apb edge at scan-mode exit found the APB reset released");
      end
      apb_prev_pclk = 1'b0;
    end else begin
      if (!by_pclk)
        fail($sformatf("clk_apb %s with no pclk edge", direction));
      else if (apb_prev_pclk) begin
        if (phase < apb_min_phase)
          apb_min_phase = phase;
        if (rising ? (phase < PCLK_HALF) : (phase != PCLK_HALF))
          fail($sformatf("clk_apb %s phase of %0t ps", rising ? "low" : "high", phase));
      end
      apb_prev_pclk = by_pclk;
    end
    apb_last = now;
    apb_value = apb_root;
  end

  // in test every scan_clk edge reaches both trees
  always @(scan_clk) begin
    if (monitor_armed && scan_mode === 1'b1) begin
      #1;
      if (core_root !== scan_clk)
        fail($sformatf("scan_clk %s without the core root", scan_clk ? "rose" : "fell"));
      if (apb_root !== scan_clk)
        fail($sformatf("scan_clk %s without clk_apb", scan_clk ? "rose" : "fell"));
    end
  end

  always @(en_hs or en_ls)
    if (free_window && en_hs === 1'b1 && en_ls === 1'b1)
      combined_seen = 1'b1;

  // a clock declared lost in test
  int clears_in_test = 0;

  always @(posedge clear_hs or posedge clear_ls)
    if (monitor_armed && scan_mode === 1'b1)
      clears_in_test++;

  // converter and output check
  localparam int SB_IDLE = 0;
  localparam int SB_FALL = 1;
  localparam int SB_RISE = 2;
  localparam int SB_LIVE = 3;

  rcb_model model;
  rcb_cfg_t cfg;
  int       cyc = 0;
  int       sb_state = SB_IDLE;
  bit       outputs_watch = 1'b0;
  int       last_valid_n = -1000;
  int       start_cycle = 0;
  int       held_edge[$];
  bit       held_phase[$];
  int       sync_next = 0;
  int       beats_checked = 0;
  int       case_beats = 0;
  int       hops_checked = 0;

  // sequence schedule as software wrote it
  logic [15:0] descriptor[2][16];
  int       seq_last = 1;
  bit       sched_on = 1'b0;
  int       sched_next = 0;
  int       sched_word = 0;
  int       sched_index = 0;
  int       sched_running = 0;
  bit       sched_wrap = 1'b0;
  bit       sched_phase = 1'b0;
  bit       swap_pending = 1'b0;
  int       swap_start_edge = 0;
  int       swap_edge = 0;
  int       wraps = 0;
  int       swaps = 0;
  int       wraps_after_swap = 0;

  function automatic int dwell(input logic [15:0] value);
    return (value[11:0] < 8) ? 8 : int'(value[11:0]);
  endfunction

  function automatic void schedule_hop(input int at, input bit phase);
    logic [15:0] value;
    bit taken;
    if (!sched_on) begin
      fail($sformatf("lo_hop at edge %0d with the sequencer idle", at));
      return;
    end
    if (at != sched_next)
      fail($sformatf("lo_hop at edge %0d, expected at %0d (buffer %0d word %0d descriptor %0d)", at, sched_next,
                     sched_running, sched_word, sched_index));
    if (sched_wrap) begin
      wraps++;
      if (swap_pending) begin
        taken = (phase == descriptor[1 - sched_running][0][15]);
        if (taken && at < swap_start_edge)
          fail($sformatf("wrap at edge %0d took a swap written from edge %0d", at, swap_start_edge));
        if (taken) begin
          sched_running = 1 - sched_running;
          swap_pending = 1'b0;
          swaps++;
        end else if (swap_edge >= 0 && at > swap_edge + SWAP_SLACK) begin
          fail($sformatf("wrap at edge %0d did not take the swap written at edge %0d", at, swap_edge));
        end
      end else if (swaps > 0) begin
        wraps_after_swap++;
      end
      sched_wrap = 1'b0;
    end
    value = descriptor[sched_running][4 * sched_word + sched_index];
    if (phase !== value[15])
      fail($sformatf("lo_phase %b at the hop of edge %0d, buffer %0d word %0d descriptor %0d is %04h", phase, at,
                     sched_running, sched_word, sched_index, value));
    hops_checked++;
    sched_phase = value[15];
    sched_next = at + dwell(value);
    sched_index++;
    if (sched_index == 4) begin
      sched_index = 0;
      sched_word++;
      if (sched_word > seq_last) begin
        sched_word = 0;
        sched_wrap = 1'b1;
      end
    end
  endfunction

  function automatic void check_beat(input int n, input logic [31:0] data, input logic [1:0] user);
    logic [31:0] expected_data;
    logic [1:0] expected_user;
    model.beat(n, 1'b1, expected_data, expected_user);
    if (user !== expected_user)
      fail($sformatf("beat %0d tuser %b, expected %b", n, user, expected_user));
    if (data !== expected_data)
      fail($sformatf("beat %0d tdata %08h, expected %08h", n, data, expected_data));
    if (model.history_misses != 0) begin
      fail("the model asked for a sample older than its history");
      model.history_misses = 0;
    end
    beats_checked++;
    case_beats++;
  endfunction

  // start cycle from the first valid beat, and the hops held until then
  function automatic void start_window(input int n);
    start_cycle = start_from_first_beat(cfg, n, 0);
    if (last_valid_n != start_cycle - LATENCY)
      fail($sformatf("update window: last valid beat %0d, start cycle %0d from the first valid beat %0d",
                     last_valid_n, start_cycle, n));
    model.restart(start_cycle, cfg);
    sched_on = 1'b1;
    sched_next = start_cycle;
    sched_word = 0;
    sched_index = 0;
    sched_running = 0;
    sched_wrap = 1'b0;
    foreach (held_edge[k]) begin
      if (held_edge[k] < start_cycle) begin
        fail($sformatf("lo_hop at edge %0d before the start cycle %0d", held_edge[k], start_cycle));
        continue;
      end
      schedule_hop(held_edge[k], held_phase[k]);
      model.put_hop(held_edge[k], held_phase[k]);
    end
    held_edge.delete();
    held_phase.delete();
  endfunction

  function automatic void observe();
    logic        valid;
    logic        hop;
    logic        phase;
    logic [31:0] data;
    logic [1:0]  user;
    int          n;
    valid = m_axis_tvalid;
    hop = lo_hop;
    phase = lo_phase;
    data = m_axis_tdata;
    user = m_axis_tuser;
    n = cyc - LATENCY;
    if (!outputs_watch)
      return;
    if ($isunknown(valid) || $isunknown(hop) || $isunknown(phase)) begin
      fail($sformatf("m_axis_tvalid %b, lo_hop %b, lo_phase %b at edge %0d", valid, hop, phase, cyc));
      return;
    end
    if (!valid && user !== 2'b00)
      fail($sformatf("m_axis_tuser %b on beat %0d with m_axis_tvalid low", user, n));

    if (hop) begin
      if (sb_state == SB_LIVE) begin
        schedule_hop(cyc, phase);
        model.put_hop(cyc, phase);
      end else begin
        held_edge.push_back(cyc);
        held_phase.push_back(phase);
      end
    end else if (sb_state == SB_LIVE && sched_on) begin
      if (cyc >= sched_next) begin
        fail($sformatf("no lo_hop at edge %0d", sched_next));
        sched_on = 1'b0;
      end else if (phase !== sched_phase) begin
        fail($sformatf("lo_phase changed to %b without lo_hop at edge %0d", phase, cyc));
        sched_phase = phase;
      end
    end else if (sb_state != SB_LIVE && phase !== 1'b0 && rst_n === 1'b1 && held_edge.size() == 0) begin
      fail($sformatf("lo_phase %b before any hop after the reset", phase));
    end

    case (sb_state)
      SB_FALL:
        if (!valid)
          sb_state = SB_RISE;
      SB_RISE:
        if (valid) begin
          start_window(n);
          check_beat(n, data, user);
          sb_state = SB_LIVE;
        end
      SB_LIVE:
        if (!valid) begin
          fail($sformatf("m_axis_tvalid fell at beat %0d outside a flushed window", n));
          sb_state = SB_IDLE;
        end else begin
          check_beat(n, data, user);
        end
      default: ;
    endcase
    if (valid)
      last_valid_n = n;
  endfunction

  function automatic int random_sample();
    int pick;
    pick = draw(0, 99);
    if (pick < 3)
      return -2048;
    if (pick < 6)
      return 2047;
    return int'(draw(0, 4095)) - 2048;
  endfunction

  function automatic void drive_converter();
    int lo;
    int hi;
    bit sync;
    lo = random_sample();
    hi = random_sample();
    sync = (cyc >= sync_next);
    if (sync)
      sync_next = cyc + int'(draw(16, 40));
    adc_lo_data = 12'(lo);
    adc_hi_data = 12'(hi);
    adc_sync = sync;
    if (model != null)
      model.put_sample(cyc, lo, hi, sync);
  endfunction

  // a sample stands on the ports from a falling edge of the core root to the rising edge that takes it
  always @(negedge core_root) begin
    if (core_root === 1'b0) begin
      cyc++;
      observe();
      drive_converter();
    end
  end

  // apb master
  int apb_waits;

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
      if (apb_waits > 2000) begin
        fail($sformatf("apb hang at %h", addr));
        break;
      end
    end
    rdata = prdata;
    err = pslverr;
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

  task automatic wait_run(output logic [31:0] data);
    int polls;
    polls = 0;
    do begin
      rd(RATE, data);
      polls++;
    end while (!(data[6:4] === 3'd0 && data[8] === 1'b1) && polls < 400);
    if (!(data[6:4] === 3'd0 && data[8] === 1'b1))
      fail($sformatf("rate switch never reached RUN with the core ready, RATE %h", data));
  endtask

  function automatic logic [15:0] seq_addr(input int buffer, input int entry, input int word);
    return 16'h2000 + 16'(buffer * 'h800 + entry * 8 + word * 4);
  endfunction

  function automatic logic [15:0] coef_addr(input int table_index, input int entry, input int word);
    return 16'h4000 + 16'(table_index * 'h1000 + entry * 16 + word * 4);
  endfunction

  // Memories start with random words, as silicon holds some value at power-up. Unknown words would otherwise
  // reach the rate switch through a capture, and the reversed exit runs on its state.
  task automatic fill_memories();
`ifdef NETLIST
    for (int a = 0; a < 256; a++) begin
      dut.\u_core/u_coef_lo0/u_ram .mem[a] = {random_word(), random_word(), random_word(), random_word()};
      dut.\u_core/u_coef_lo1/u_ram .mem[a] = {random_word(), random_word(), random_word(), random_word()};
      dut.\u_core/u_coef_hi0/u_ram .mem[a] = {random_word(), random_word(), random_word(), random_word()};
      dut.\u_core/u_coef_hi1/u_ram .mem[a] = {random_word(), random_word(), random_word(), random_word()};
      dut.\u_core/u_seq_a/u_ram .mem[a] = {random_word(), random_word()};
      dut.\u_core/u_seq_b/u_ram .mem[a] = {random_word(), random_word()};
    end
    for (int a = 0; a < 64; a++) begin
      dut.\u_core/u_datapath/u_delay_lo/u_ram/u_macro .mem[a] = {random_word(), random_word()};
      dut.\u_core/u_datapath/u_delay_hi/u_ram/u_macro .mem[a] = {random_word(), random_word()};
    end
`else
    for (int a = 0; a < 256; a++) begin
      dut.u_core.u_coef_lo0.u_ram.mem[a] = {random_word(), random_word(), random_word(), random_word()};
      dut.u_core.u_coef_lo1.u_ram.mem[a] = {random_word(), random_word(), random_word(), random_word()};
      dut.u_core.u_coef_hi0.u_ram.mem[a] = {random_word(), random_word(), random_word(), random_word()};
      dut.u_core.u_coef_hi1.u_ram.mem[a] = {random_word(), random_word(), random_word(), random_word()};
      dut.u_core.u_seq_a.u_ram.mem[a] = {random_word(), random_word()};
      dut.u_core.u_seq_b.u_ram.mem[a] = {random_word(), random_word()};
    end
    for (int a = 0; a < 64; a++) begin
      dut.u_core.u_datapath.u_delay_lo.u_ram.u_macro.mem[a] = {random_word(), random_word()};
      dut.u_core.u_datapath.u_delay_hi.u_ram.u_macro.mem[a] = {random_word(), random_word()};
    end
`endif
  endtask

  // software start after power-up or exit
  int workloads = 0;

  task automatic workload();
    logic [31:0] data;
    int          lanes[4][8];
    int          polls;
    bit          det_en;
    int          window;
    int          thresh;
    int          corr_max;

    cfg.delay_lo = (draw(0, 3) == 0) ? draw(8, 248) : draw(0, 40);
    cfg.delay_hi = (draw(0, 3) == 0) ? draw(8, 248) : draw(0, 40);
    cfg.step = draw(0, 255);
    cfg.loop = draw(0, 63);
    det_en = draw(0, 1);
    window = draw(1, 3);
    thresh = draw(1, 6);
    corr_max = draw(0, 6);
    cfg.seq_en = 1'b1;
    cfg.det_en = det_en;
    cfg.window = window;
    cfg.thresh = thresh;
    cfg.corr_max = corr_max;
    cfg.coef_known = 1'b1;
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < TAPS; i++) begin
        lanes[t][i] = int'(draw(0, 6000)) - 3000;
        cfg.coef[t][i] = lanes[t][i];
      end

    // buffer A starts at 0 degrees and buffer B at 180, so the phase at a wrap tells which buffer plays
    seq_last = draw(1, 3);
    for (int b = 0; b < 2; b++)
      for (int d = 0; d < 16; d++)
        descriptor[b][d] = {(d == 0) ? 1'(b) : 1'(draw(0, 1)), 3'd0, 12'(draw(4, 40))};

    model = new();
    sb_state = SB_IDLE;
    sched_on = 1'b0;
    swap_pending = 1'b0;
    wraps = 0;
    swaps = 0;
    wraps_after_swap = 0;
    case_beats = 0;
    held_edge.delete();
    held_phase.delete();

    for (int t = 0; t < 4; t++)
      for (int j = 0; j < 4; j++)
        wr(coef_addr(t, cfg.step, j), {16'(lanes[t][2 * j + 1]), 16'(lanes[t][2 * j])});
    for (int b = 0; b < 2; b++)
      for (int e = 0; e <= seq_last; e++) begin
        wr(seq_addr(b, e, 0), {descriptor[b][4 * e + 1], descriptor[b][4 * e]});
        wr(seq_addr(b, e, 1), {descriptor[b][4 * e + 3], descriptor[b][4 * e + 2]});
      end
    wr(SEQ_CTRL, seq_last);
    wr(CFG_HS, {2'b00, 6'(cfg.loop), 8'(cfg.step), 8'(cfg.delay_hi), 8'(cfg.delay_lo)});
    wr(CFG_LS, {2'b00, 6'(draw(0, 63)), 8'(cfg.step), 8'(draw(0, 40)), 8'(draw(0, 40))});
    wr(DET_CFG, {10'd0, 6'(corr_max), 4'd0, 8'(thresh), 2'd0, 2'(window)});
    wr(CTRL, {30'd0, det_en, 1'b1});
    sb_state = SB_FALL;
    wr(UPDATE, 32'd0);

    // the first wrap, then a swap to buffer B and one wrap on it
    polls = 0;
    while (!(sb_state == SB_LIVE && wraps > 0) && polls < WORKLOAD_LIMIT / 10) begin
      @(posedge pclk);
      polls++;
    end
    if (sb_state != SB_LIVE)
      fail("no checked traffic after the update");
    // the swap can reach the core, and be taken at a wrap, before the write returns
    swap_start_edge = cyc;
    swap_edge = -1;
    swap_pending = 1'b1;
    wr(SEQ_CTRL, 32'h0001_0000 | seq_last);
    swap_edge = cyc;
    polls = 0;
    while (!(swaps > 0 && wraps_after_swap > 0 && case_beats >= WORKLOAD_BEATS) && polls < WORKLOAD_LIMIT / 10
           && sb_state == SB_LIVE) begin
      @(posedge pclk);
      polls++;
    end
    if (swaps == 0)
      fail("the swap to buffer B never took place");
    if (case_beats < WORKLOAD_BEATS)
      fail($sformatf("only %0d beats checked in the workload", case_beats));

    rd(IRQ_STATUS, data);
    if (data[IRQ_SWAP_DONE] !== 1'b1 || data[IRQ_SWITCH_DONE] !== 1'b0 || data[IRQ_SWITCH_FAIL] !== 1'b0 ||
        data[IRQ_OVERFLOW] !== 1'b0 || data[IRQ_DROPPED] !== 1'b0 || data[IRQ_CLOCK_LOST] !== 1'b0 ||
        data[31:8] !== 24'd0)
      fail($sformatf("IRQ_STATUS %h after the workload, only SWAP_DONE, MISSED_BOUNDARY and WRAP_NO_SWAP allowed",
                     data));
    wr(IRQ_STATUS, 32'hFF);
    workloads++;
    $display("%0t workload %0d: DELAY_LO %0d DELAY_HI %0d LOOP %0d STEP %0d DET_EN %0d SEQ_LAST %0d, %0d beats",
             $time, workloads, cfg.delay_lo, cfg.delay_hi, cfg.loop, cfg.step, det_en, seq_last, case_beats);
  endtask

  task automatic stop_checking();
    sb_state = SB_IDLE;
    sched_on = 1'b0;
    outputs_watch = 1'b0;
  endtask

  task automatic switch_to_ls();
    logic [31:0] data;
    stop_checking();
    wr(RATE, 32'd1);
    wait_run(data);
    if (data !== 32'h0000_0103)
      fail($sformatf("RATE %h after a switch to clk_ls", data));
    rd(IRQ_STATUS, data);
    if (data[IRQ_SWITCH_DONE] !== 1'b1 || data[IRQ_SWITCH_FAIL] !== 1'b0 || data[IRQ_CLOCK_LOST] !== 1'b0)
      fail($sformatf("IRQ_STATUS %h after a switch to clk_ls", data));
    wr(IRQ_STATUS, 32'hFF);
  endtask

  // new clock phases for every case
  task automatic slip_clocks();
    hs_slip = draw(0, 2 * HS_HALF - 1);
    ls_slip = draw(0, 2 * LS_HALF - 1);
    pclk_slip = draw(0, 2 * PCLK_HALF - 1);
    repeat (2) @(posedge pclk);
    #1;
  endtask

  // scan_mode never changes in the time step of a pclk edge, where the order of the two would be the simulator's
  task automatic clear_of_pclk();
    realtime next;
    next = (pclk === 1'b1) ? pclk_rise + PCLK_HALF : pclk_fall + PCLK_HALF + pclk_slip;
    if ($realtime == next || $realtime == pclk_rise || $realtime == pclk_fall)
      #3;
  endtask

  // entry at a chosen level of the core clock and of pclk, a random time into that phase
  task automatic enter_test(input bit on_ls, input bit core_high, input bit pclk_high, input bit mid_switch);
    int half;
    half = on_ls ? LS_HALF : HS_HALF;
    if (pclk_high)
      @(posedge pclk);
    else
      @(negedge pclk);
    #(draw(0, 2500));
    if (on_ls) begin
      if (core_high) @(posedge clk_ls); else @(negedge clk_ls);
    end else begin
      if (core_high) @(posedge clk_hs); else @(negedge clk_hs);
    end
    #(draw(1, half - 4));
    clear_of_pclk();
    if (core_root === 1'b1)
      runts_expected++;
    if (pclk === 1'b1)
      apb_cuts_expected++;
    if (!mid_switch && ((on_ls ? en_ls : en_hs) !== 1'b1 || (on_ls ? en_hs : en_ls) !== 1'b0))
      fail($sformatf("bench setup: the core root does not carry %s alone before entry", on_ls ? "clk_ls" : "clk_hs"));
    mode_at = $realtime;
    scan_mode = 1'b1;
    #1;
    if (core_root !== 1'b0)
      fail("core root still high after scan-mode entry");
    if (apb_root !== 1'b0)
      fail("clk_apb still high after scan-mode entry");
    if (en_hs !== 1'b0 || en_ls !== 1'b0)
      fail($sformatf("mux enables %b %b after scan-mode entry", en_hs, en_ls));
  endtask

  // full load, capture, part of an unload. For a reversed exit in the netlist the shift goes on until the rate
  // switch requests both clocks and clears neither
  function automatic bit both_open();
    return req_hs === 1'b1 && req_ls === 1'b1 && clear_hs === 1'b0 && clear_ls === 1'b0;
  endfunction

  task automatic patterns(input bit want_both);
    int tries;
    #(draw(100, 2000));
    scan_en = 1'b1;
    #(draw(1000, 4000));
    shift(CHAIN_LOAD + draw(0, 40), 1'b0);
    scan_cycle(1'b1);
    captures++;
    shift(draw(8, 120), 1'b1);
    tries = 0;
    while (want_both && !both_open() && tries < BOTH_LIMIT) begin
      shift(1, 1'b1);
      tries++;
    end
    scan_en = 1'b0;
    scan_in = 8'd0;
    if (want_both) begin
      both_wanted++;
      if (both_open())
        both_requested++;
      else
        fail($sformatf("bench setup: %0d more shifts left no state that requests both clocks", tries));
    end
  endtask

  // exit in the tester's order (resets, then scan_mode) or the reversed one, then both resets released together
  int mid_switches = 0;
  int ordered_exits = 0;
  int reversed_exits = 0;
  int combined_cases = 0;

  task automatic leave_test(input bit reversed, input bit pclk_high, input bit want_both);
    bit first_hs;
    bit first_ls;
    #(draw(0, 3000));
    if (!reversed) begin
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (draw(1, 3)) @(posedge pclk);
    end
    if (want_both) begin
      // Both first stages must take their request before either enable rises. The exit is placed just after a
      // clk_ls fall that closely follows a clk_hs fall, with pclk low so that the rate switch takes no edge.
      @(negedge pclk);
      do
        @(negedge clk_ls);
      while ($realtime - hs_fall > 300);
      #(draw(1, 100));
    end else begin
      if (pclk_high)
        @(posedge pclk);
      else
        @(negedge pclk);
      #(draw(1, PCLK_HALF - 1));
    end
    clear_of_pclk();
    if (pclk === 1'b1)
      apb_exit_expected++;
    combined_seen = 1'b0;
    exit_ordered = !reversed;
    free_window = reversed;
    mode_at = $realtime;
    scan_mode = 1'b0;
    #1;
    if (apb_root !== pclk)
      fail($sformatf("clk_apb %b after scan-mode exit with pclk %b", apb_root, pclk));
    if (reversed) begin
      #(draw(2000, 30000));
      rst_n = 1'b0;
      presetn = 1'b0;
      #1;
      fork
        wait (en_hs === 1'b0 && en_ls === 1'b0);
        #(4 * LS_HALF);
      join_any
      disable fork;
      if (en_hs !== 1'b0 || en_ls !== 1'b0)
        fail($sformatf("mux enables %b %b two clk_ls periods after both resets", en_hs, en_ls));
      #1;
      free_window = 1'b0;
      if (combined_seen)
        combined_cases++;
      reversed_exits++;
    end else begin
      ordered_exits++;
    end
    if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 2'b00 || lo_hop !== 1'b0)
      fail($sformatf("m_axis_tvalid %b, m_axis_tuser %b, lo_hop %b with rst_n low after exit", m_axis_tvalid,
                     m_axis_tuser, lo_hop));
    repeat (5 + draw(0, 2)) @(posedge pclk);
    #(draw(1, 2 * PCLK_HALF - 1));
    if (en_hs !== 1'b0 || en_ls !== 1'b0)
      fail($sformatf("mux enables %b %b with both resets low after exit", en_hs, en_ls));
    if (req_hs !== 1'b1 || req_ls !== 1'b0)
      fail($sformatf("requests hs %b ls %b at the end of both resets, clk_hs alone expected", req_hs, req_ls));
    rst_n = 1'b1;
    presetn = 1'b1;

    // clk_hs is requested first, and its enable is the first to rise
    fork
      @(posedge en_hs);
      @(posedge en_ls);
      #(20 * PCLK_HALF);
    join_any
    disable fork;
    first_hs = (en_hs === 1'b1);
    first_ls = (en_ls === 1'b1);
    if (!first_hs || first_ls || req_ls !== 1'b0)
      fail($sformatf("after the resets: enables hs %b ls %b, request ls %b, clk_hs alone expected first", en_hs,
                     en_ls, req_ls));
  endtask

  // state after exit
  task automatic check_after_exit();
    logic [31:0] data;
    wait_run(data);
    if (data !== 32'h0000_0100)
      fail($sformatf("RATE %h after exit, 00000100 expected (RUN on clk_hs, ready, nothing lost)", data));
    rd(IRQ_STATUS, data);
    if (data !== 32'd0)
      fail($sformatf("IRQ_STATUS %h after exit, 0 expected", data));
    if (irq !== 1'b0)
      fail("irq high after exit");
    last_valid_n = -1000;
    outputs_watch = 1'b1;
  endtask

  initial begin : watchdog
    #20ms;
    fail("watchdog");
    $display("SCAN ENTRY FAIL watchdog");
    $finish;
  end

  initial begin
    int cases;
    int order[];

    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    repeat (8) void'(draw(0, 1));
    hs_start = draw(0, 2 * HS_HALF - 1);
    ls_start = draw(0, 2 * LS_HALF - 1);
    pclk_start = draw(0, 2 * PCLK_HALF - 1);
    cases = MIN_CASES;
    void'($value$plusargs("cases=%d", cases));
    if (cases < MIN_CASES)
      fail($sformatf("%0d cases asked for, at least %0d run", cases, MIN_CASES));
    fill_memories();

    // power-up
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    if (core_root !== 1'b0 || apb_root !== pclk)
      fail($sformatf("roots %b %b at the end of the power-up reset", core_root, apb_root));
    monitor_armed = 1'b1;
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    check_after_exit();
    workload();

    // every combination of clock, exit order and core level at entry, in a drawn order
    order = new[cases];
    foreach (order[k])
      order[k] = k % 8;
    for (int k = cases - 1; k > 0; k--) begin
      int other;
      int kept;
      other = draw(0, k);
      kept = order[k];
      order[k] = order[other];
      order[other] = kept;
    end

    foreach (order[k]) begin
      bit on_ls;
      bit reversed;
      bit core_high;
      bit want_both;
      bit mid_switch;
      on_ls = order[k][0];
      reversed = order[k][1];
      core_high = order[k][2];
      mid_switch = reversed ^ core_high;
`ifdef NETLIST
      want_both = reversed && core_high;
`else
      want_both = 1'b0;
`endif
      if (on_ls)
        switch_to_ls();
      stop_checking();
      repeat (draw(10, 100)) @(posedge pclk);
      slip_clocks();
      // a switch that starts just before entry waits in test on enables that scan_mode holds off
      if (mid_switch) begin
        wr(RATE, {31'd0, !on_ls});
        mid_switches++;
      end
      enter_test(on_ls, core_high, draw(0, 1), mid_switch);
      patterns(want_both);
      leave_test(reversed, draw(0, 1), want_both);
      check_after_exit();
      workload();
      $display("%0t case %0d: entry on %s %s%s, %s exit%s", $time, k, on_ls ? "clk_ls" : "clk_hs",
               core_high ? "high" : "low", mid_switch ? " in a switch" : "", reversed ? "reversed" : "ordered",
               want_both ? ", both clocks requested" : "");
    end

    stop_checking();
    $display("FIGURE cases %0d", cases);
    $display("FIGURE ordered_exits %0d", ordered_exits);
    $display("FIGURE reversed_exits %0d", reversed_exits);
    $display("FIGURE entries_in_a_switch %0d", mid_switches);
    $display("FIGURE clear_rises_in_test %0d", clears_in_test);
    $display("FIGURE entry_runts %0d", runts);
    $display("FIGURE entry_runt_ps %0d to %0d", int'(runts ? runt_min : 0), int'(runt_max));
    $display("FIGURE entry_pclk_cuts %0d", apb_cuts);
    $display("FIGURE exit_clk_apb_edges %0d", apb_exit_edges);
    $display("FIGURE reversed_both_requested %0d", both_requested);
    $display("FIGURE reversed_combined %0d", combined_cases);
    $display("FIGURE reversed_root_edges %0d", free_edges);
    $display("FIGURE reversed_min_phase_ps %0d", int'(free_edges ? free_min_phase : 0));
    $display("FIGURE min_root_phase_ps %0d", int'(min_phase));
    $display("FIGURE min_clk_apb_phase_ps %0d", int'(apb_min_phase));
    $display("FIGURE root_edges_checked %0d", root_edges_checked);
    $display("FIGURE shift_cycles %0d", shift_cycles);
    $display("FIGURE captures %0d", captures);
    $display("FIGURE workloads %0d", workloads);
    $display("FIGURE beats_checked %0d", beats_checked);
    $display("FIGURE hops_checked %0d", hops_checked);

    if (ordered_exits + reversed_exits < MIN_CASES || ordered_exits == 0 || reversed_exits == 0)
      fail("too few cases of each exit order");
    if (runts == 0)
      fail("no entry cut a high phase of the core clock");
    if (mid_switches > 0 && clears_in_test == 0)
      fail("bench setup: no switch declared a clock lost in test");
    if (both_wanted > 0 && combined_cases == 0)
      fail("bench setup: no reversed exit had both clocks enabled at once");
    if (runts != runts_expected)
      fail($sformatf("%0d cut phases at the core root for %0d entries in a high phase", runts, runts_expected));
    if (apb_cuts != apb_cuts_expected)
      fail($sformatf("%0d cut phases at clk_apb for %0d entries with pclk high", apb_cuts, apb_cuts_expected));
    if (apb_exit_edges != apb_exit_expected)
      fail($sformatf("%0d clk_apb edges at exit for %0d exits with pclk high", apb_exit_edges, apb_exit_expected));
    if (workloads != cases + 1)
      fail($sformatf("%0d workloads ran, %0d expected", workloads, cases + 1));
    if (failures == 0)
      $display("SCAN ENTRY PASS");
    else
      $display("SCAN ENTRY FAIL %0d", failures);
    $finish;
  end

endmodule
