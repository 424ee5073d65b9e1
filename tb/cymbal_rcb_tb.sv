`timescale 1ns/100fs

module cymbal_rcb_tb;

  import rcb_model_pkg::*;

  // register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_CFG_HS = 16'h0008;
  localparam logic [15:0] A_CFG_LS = 16'h000C;
  localparam logic [15:0] A_DET_CFG = 16'h0010;
  localparam logic [15:0] A_UPDATE = 16'h0014;
  localparam logic [15:0] A_RATE = 16'h0018;
  localparam logic [15:0] A_TIMEOUT = 16'h001C;
  localparam logic [15:0] A_SEQ_CTRL = 16'h0020;
  localparam logic [15:0] A_IRQ_STATUS = 16'h0024;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0028;
  localparam logic [15:0] A_CORE_STATUS = 16'h002C;
  localparam logic [15:0] A_SEQ = 16'h2000;
  localparam logic [15:0] A_COEF = 16'h4000;

  localparam int IRQ_SWAP_DONE = 0;
  localparam int IRQ_SWITCH_DONE = 1;
  localparam int IRQ_SWITCH_FAIL = 2;
  localparam int IRQ_MISSED = 3;
  localparam int IRQ_WRAP_NO_SWAP = 4;
  localparam int IRQ_OVERFLOW = 5;
  localparam int IRQ_DROPPED = 6;

  localparam int ERR_ANY = 2;

  // bound on a core event reaching IRQ_STATUS: the four-phase handshake into pclk and back
  localparam int EVENT_CROSSING_CYCLES = 10;
  localparam realtime EVENT_CROSSING_NS = 40.0;
  localparam realtime IRQ_LATENCY_NS = 50.0;

  // scoreboard states and window kinds
  localparam int LIVE = 0;
  localparam int PAUSED = 1;
  localparam int KIND_RESET = 0;
  localparam int KIND_UPDATE = 1;
  localparam int KIND_RESTART = 2;

  // plant data modes
  localparam int DATA_RANDOM = 0;
  localparam int DATA_CORRELATED = 1;
  localparam int DATA_IMPULSE = 2;
  localparam int DATA_FULL_SCALE = 3;

  // ports
  logic clk_hs = 0;
  logic clk_ls = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic [11:0] adc_lo_data = '0;
  logic [11:0] adc_hi_data = '0;
  logic adc_sync = 0;
  wire [31:0] m_axis_tdata;
  wire [1:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire lo_hop;
  wire lo_phase;
  logic [15:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  cymbal_rcb dut (
    .clk_hs(clk_hs),
    .clk_ls(clk_ls),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .adc_lo_data(adc_lo_data),
    .adc_hi_data(adc_hi_data),
    .adc_sync(adc_sync),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .lo_hop(lo_hop),
    .lo_phase(lo_phase),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  int seed = 1;
  bit trace = 0;
  int errors = 0;
  real hs_half = 0.5;
  real ls_half = 0.625;
  bit ls_hold = 0;
  bit hs_hold = 0;

  // clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      hs_half = period / 2.0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      void'($urandom(1));
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    fork
      begin
        #0.113;
        forever begin
          #(hs_half);
          clk_hs = hs_hold ? 1'b0 : ~clk_hs;
        end
      end
      begin
        #(0.05 + $urandom_range(600) / 1000.0);
        forever begin
          #(ls_half);
          clk_ls = ls_hold ? 1'b0 : ~clk_ls;
        end
      end
      begin
        #(0.21 + $urandom_range(4000) / 1000.0);
        forever begin
          #5.0;
          pclk = ~pclk;
        end
      end
    join_none
  end

  // the clock that the mux is believed to carry
  bit rate_active = 0;
  wire core_clk = rate_active ? clk_ls : clk_hs;

  // rst_n as it was before the current time step. The outputs are low from the first edge after the fall, and an
  // edge at the same instant may see either value.
  logic rst_n_before = 1'b0;

  // bench failure
  function automatic void fail(string msg);
    errors++;
    $display("[%0t] %s", $realtime, msg);
    $error("%s", msg);
    if (errors >= 12) begin
      $display("too many mismatches, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // register and memory shadows

  logic [31:0] reg_ctrl;
  logic [31:0] reg_cfg[2];
  logic [31:0] reg_det;
  logic [31:0] reg_rate_sel;
  logic [31:0] reg_timeout;
  logic [31:0] reg_seq_last;
  logic [31:0] reg_irq_enable;

  int coef_mem[4][256][8];
  bit coef_known[4][256];
  logic [63:0] seq_mem[2][256];
  bit seq_known[2][256];

  // staging as the map describes it: one slot per word, with its entry
  int stage_seq_entry;
  bit stage_seq_valid;
  int stage_coef_entry[3];
  bit stage_coef_valid[3];
  logic [31:0] stage_data[3];
  logic [31:0] stage_seq_data;

  function automatic void shadow_apb_reset();
    reg_ctrl = 0;
    reg_cfg[0] = 0;
    reg_cfg[1] = 0;
    reg_det = 32'h101;
    reg_rate_sel = {31'b0, rate_active};
    reg_timeout = 200;
    reg_seq_last = 8'hFF;
    reg_irq_enable = 0;
    stage_seq_valid = 0;
    foreach (stage_coef_valid[j]) stage_coef_valid[j] = 0;
  endfunction

  function automatic rcb_cfg_t core_cfg_now(bit rate);
    rcb_cfg_t c;
    c.seq_en = reg_ctrl[0];
    c.det_en = reg_ctrl[1];
    c = with_rate_cfg(c, reg_cfg[rate]);
    c = with_det_cfg(c, reg_det);
    c.coef_known = 1;
    for (int t = 0; t < 4; t++) begin
      if (!coef_known[t][c.step])
        c.coef_known = 0;
      for (int i = 0; i < TAPS; i++)
        c.coef[t][i] = coef_mem[t][c.step][i];
    end
    return c;
  endfunction

  // scoreboard and converter plant, one step per core edge

  rcb_model model = new();
  int cyc = 0;
  realtime cyc_time = 0;
  bit checking = 0;
  int sb_state = PAUSED;
  bit window_expected = 0;
  int window_kind = KIND_RESET;
  int window_since = 0;
  int window_limit = 8000;
  rcb_cfg_t pending_cfg;
  int last_valid_n = -1;
  int last_start = 0;
  int windows_seen = 0;
  int held_edge[$];
  bit held_phase[$];
  bit held_in_model[$];
  int reset_at = 0;
  bit prev_hop = 0;
  bit restart_sched_live = 0;
  bit reset_seen = 0;
  bit exp_phase = 0;
  bit phase_known = 0;
  int phase_settle = 0;
  int beats_checked = 0;
  realtime late_seen_at = 0;
  realtime late_first_at = 0;
  bit missed_in_flight = 0;
  bit missed_dropped = 0;
  realtime wrap_seen_at = 0;
  realtime irq_rise_at = 0;
  int beats_unchecked = 0;
  int hops_seen = 0;
  int reset_edges = 0;
  bit clock_parked = 0;
  int hop_log_edge[$];
  bit hop_log_phase[$];
  bit hop_base_phase = 0;

  // detector registers as CORE_STATUS reads them, by core edge: correction and accumulator after edge e
  localparam int STATUS_RING = 4096;
  int status_corr[STATUS_RING];
  int status_acc[STATUS_RING];
  int status_tag[STATUS_RING] = '{default: -1};
  int status_corr_last[2] = '{0, 0};
  int status_acc_last[2] = '{0, 0};
  bit status_decided = 0;
  int status_sum = 0;
  bit status_cleared = 1;

  // the detector at the last start cycle: its last step and decision, and the accumulator before edge S. Detector
  // edges are counted as cyc counts them, so edge S is last_start + 1: the monitor sees the last valid beat as it
  // leaves the output register, one edge before the capture side takes it
  int start_step_edge = -1;
  int start_decision_edge = -1;
  int start_decision = 0;
  int start_acc = 0;
  int start_corr = 0;

  // sequence schedule
  bit sched_on = 0;
  int sched_next = 0;
  int sched_word = 0;
  int sched_index = 0;
  bit sched_wrap = 0;

  // SEQ_LAST as the core holds it: a presetn resets the register but not the core's copy
  int sched_last = 255;
  int running = 0;
  int swap_state = 0;
  int swap_start_edge = 0;
  int swap_ack_edge = -1;
  int swaps_done = 0;
  int wraps_no_swap = 0;
  int wrap_edge_last = -1;

  // plant
  int data_mode = DATA_RANDOM;
  int plant_loop = 0;
  int plant_err = 0;

  // a turn of the plant error at a chosen core edge, placed by the update aim against the start it predicts
  int turn_at = -1;
  int turn_to = 0;
  int turn_seen = -1;
  int turn_before_start = -1;

  // a plant error that moves by one sample at every hop, between -plant_drift and +plant_drift
  int plant_drift = 0;
  int plant_drift_step = 1;

  // each hop seen and the sample at which the plant takes its phase
  int plant_hop[$];
  int plant_switch[$];
  bit plant_phase = 0;
  int plant_at[$];
  bit plant_ph[$];
  int impulse_lo_edge = -1;
  int impulse_hi_edge = -1;
  int sync_gap_min = 24;
  int sync_next = 0;
  int sync_edges[$];
  bit traffic_on = 1;

  // figures
  bit measure = 0;
  int measure_cycles = 0;
  int measure_beats = 0;
  int latency_worst = -1;
  int latency_seen = 0;
  int impulse_band = -1;
  int impulse_edge = -1;
  int impulse_delay = 0;

  function automatic logic [15:0] seq_desc(int buffer, int word, int index);
    return seq_mem[buffer][word][16 * index +: 16];
  endfunction

  function automatic int dwell_length(logic [15:0] desc);
    return (desc[11:0] < 8) ? 8 : int'(desc[11:0]);
  endfunction

  function automatic void sched_restart(int start, bit enable);
    sched_on = enable;
    sched_next = start;
    sched_word = 0;
    sched_index = 0;
    sched_wrap = 0;
    sched_last = int'(reg_seq_last[7:0]);
  endfunction

  function automatic void sched_hop(int at, bit phase);
    logic [15:0] desc;
    bit take;
    if (!sched_on) begin
      fail($sformatf("lo_hop at edge %0d while the sequencer should be idle", at));
      return;
    end
    if (at != sched_next)
      fail($sformatf("lo_hop at edge %0d, expected at %0d (word %0d descriptor %0d)", at, sched_next,
                     sched_word, sched_index));
    if (sched_wrap) begin
      take = 0;
      if (trace)
        $display("[%0t] cycle %0d wrap at hop %0d, swap state %0d requested %0d answered %0d", $realtime, cyc, at,
                 swap_state, swap_start_edge, swap_ack_edge);
      if (swap_state != 0) begin
        if (swap_ack_edge >= 0 && at > swap_ack_edge + 80)
          take = 1;
        else if (at < swap_start_edge)
          take = 0;
        else if (seq_desc(running, 0, 0)[15] != seq_desc(1 - running, 0, 0)[15])
          take = (phase == seq_desc(1 - running, 0, 0)[15]);
        else
          fail("bench cannot tell whether the swap was taken at this wrap");
      end
      if (take) begin
        sched_last = int'(reg_seq_last[7:0]);
        running = 1 - running;
        swap_state = 0;
        swaps_done++;
      end else begin
        wraps_no_swap++;
      end
      wrap_edge_last = at;
      sched_wrap = 0;
    end
    if (!seq_known[running][sched_word])
      fail($sformatf("sequencer played buffer %0d word %0d, which was never written", running, sched_word));
    desc = seq_desc(running, sched_word, sched_index);
    if (phase != desc[15])
      fail($sformatf("lo_phase %0d at hop %0d, descriptor %04h of buffer %0d word %0d", phase, at, desc,
                     running, sched_word));
    sched_next = at + dwell_length(desc);
    sched_index++;
    if (sched_index == 4) begin
      sched_index = 0;
      sched_word++;
      if (sched_word > sched_last) begin
        sched_word = 0;
        sched_wrap = 1;
      end
    end
  endfunction

  function automatic int status_slot(int edge_index);
    return edge_index & (STATUS_RING - 1);
  endfunction

  // the registers after this edge. The model takes a decision at the edge before the add, so the sum shows one
  // edge after the model has it and the step and clear two
  function automatic void status_record();
    int slot;
    slot = status_slot(cyc);
    status_tag[slot] = cyc;
    if (status_cleared) begin
      status_corr[slot] = 0;
      status_acc[slot] = 0;
      status_corr_last = '{0, 0};
      status_acc_last = '{0, 0};
      status_decided = 0;
    end else begin
      status_corr[slot] = status_corr_last[1];
      status_acc[slot] = status_decided ? status_sum : status_acc_last[1];
      // element by element, oldest first, since a pattern that reads the array it assigns is not safe in every
      // simulator
      status_corr_last[1] = status_corr_last[0];
      status_corr_last[0] = model.corr;
      status_acc_last[1] = status_acc_last[0];
      status_acc_last[0] = model.acc;
      status_decided = model.decided;
      status_sum = model.acc_sum;
    end
    model.decided = 0;
  endfunction

  // from edge first on, the correction is the one that the model holds after a start cycle (the clamp of an
  // update, or 0 after a reset or restart, which also clear the accumulator)
  function automatic void status_rewrite(int first, bit cleared);
    for (int e = first; e <= cyc; e++) begin
      status_tag[status_slot(e)] = e;
      status_corr[status_slot(e)] = model.corr;
      if (cleared)
        status_acc[status_slot(e)] = 0;
    end
    status_corr_last = '{model.corr, model.corr};
    if (cleared)
      status_acc_last = '{0, 0};
    status_cleared = 0;
  endfunction

  function automatic void resume(int n);
    rcb_cfg_t c;
    int start;
    bit anchored;
    bit as_update;
    bit reset_pending;
    bit last_phase;

    // an update that lands before the reset it races is taken as an update
    reset_pending = (window_kind == KIND_RESET && !reset_seen);
    as_update = (window_kind == KIND_UPDATE) || reset_pending;
    c = (window_kind == KIND_UPDATE) ? pending_cfg : core_cfg_now(rate_active);
    start = start_from_first_beat(c, n, as_update ? model.corr_at_start(c) : 0);

    // phase of the last hop before the start cycle, counted from the last reset or restart
    last_phase = hop_base_phase;
    foreach (hop_log_edge[i])
      if (hop_log_edge[i] < start)
        last_phase = hop_log_phase[i];
    while (hop_log_edge.size() > 0 && hop_log_edge[0] < start) begin
      void'(hop_log_edge.pop_front());
      void'(hop_log_phase.pop_front());
    end
    hop_base_phase = as_update ? last_phase : 1'b0;

    // the window is read in time: the last valid beat is the one taken at edge S
    if (as_update && last_valid_n != start - FIXED_LATENCY)
      fail($sformatf("update window: last valid beat %0d, start cycle %0d from the first valid beat %0d",
                     last_valid_n, start, n));
    restart_sched_live = sched_on;
    start_step_edge = model.step_edge;
    start_decision_edge = model.decision_edge;
    start_decision = model.decision_last;
    start_acc = (status_tag[status_slot(start)] == start) ? status_acc[status_slot(start)] : 0;
    start_corr = (status_tag[status_slot(start)] == start) ? status_corr[status_slot(start)] : 0;
    if (as_update) begin
      model.update(start, c, last_phase);
      status_rewrite(start + 2, 0);
    end else begin
      model.restart(start, c);
      running = 0;
      swap_state = 0;
      status_rewrite(start, 1);
    end

    anchored = 0;
    foreach (held_edge[i]) begin
      if (held_edge[i] < start) begin
        if (window_kind == KIND_RESET && !reset_pending) begin
          if (held_edge[i] >= reset_at)
            fail($sformatf("lo_hop at edge %0d between the reset and the start cycle %0d", held_edge[i], start));
          continue;
        end
        if (restart_sched_live && !reset_pending)
          sched_hop(held_edge[i], held_phase[i]);
        continue;
      end else begin
        if (!anchored) begin
          if (c.seq_en && held_edge[i] != start)
            fail($sformatf("first hop of the window at edge %0d, start cycle %0d", held_edge[i], start));
          sched_restart(start, c.seq_en);
          anchored = 1;
        end
        sched_hop(held_edge[i], held_phase[i]);
      end
      model.put_hop(held_edge[i], held_phase[i]);
    end
    if (!anchored)
      sched_restart(start, c.seq_en);
    if (window_kind == KIND_RESTART && !phase_known) begin
      exp_phase = lo_phase;
      phase_known = 1;
    end
    if (sched_on && sched_next < cyc)
      fail($sformatf("no lo_hop at the start cycle %0d", sched_next));
    if (trace)
      $display("[%0t] cycle %0d window kind %0d ends: start %0d first beat %0d last valid %0d, loop %0d delays %0d %0d correction %0d",
               $realtime, cyc, window_kind, start, n, last_valid_n, c.loop, c.delay_lo, c.delay_hi, model.corr);
    held_edge.delete();
    held_phase.delete();
    held_in_model.delete();
    clock_parked = 0;
    last_start = start;
    windows_seen++;
    window_expected = reset_pending;
    sb_state = LIVE;
  endfunction

  // a window that never came: held hops belong to the running schedule
  function automatic void release_held();
    foreach (held_edge[i]) begin
      sched_hop(held_edge[i], held_phase[i]);
      if (!held_in_model[i])
        model.put_hop(held_edge[i], held_phase[i]);
    end
    held_edge.delete();
    held_phase.delete();
    held_in_model.delete();
    window_expected = 0;
  endfunction

  function automatic void check_beat(int n, logic [31:0] data, logic [1:0] user);
    logic [31:0] exp_data;
    logic [1:0] exp_user;
    int late_before;
    late_before = model.late_outside;
    model.beat(n, 1, exp_data, exp_user);
    if (model.late_outside != late_before)
      late_seen_at = $realtime;
    if (late_before == 0 && model.late_outside != 0)
      late_first_at = $realtime;
    if (user !== exp_user)
      fail($sformatf("beat %0d tuser %b, expected %b", n, user, exp_user));
    // the tables hold no known value until they are written
    if (model.cfg.coef_known) begin
      beats_checked++;
      if (data !== exp_data)
        fail($sformatf("beat %0d tdata %08h, expected %08h (even %0d/%0d odd %0d/%0d)", n, data, exp_data,
                       $signed(data[15:0]), $signed(exp_data[15:0]), $signed(data[31:16]),
                       $signed(exp_data[31:16])));
    end else begin
      beats_unchecked++;
    end
    if (model.history_misses != 0) begin
      fail("model asked for a sample older than the history holds");
      model.history_misses = 0;
    end
  endfunction

  function automatic void figures_step(int n, logic valid, logic [31:0] data, logic [1:0] user);
    if (measure) begin
      measure_cycles++;
      if (valid)
        measure_beats++;
    end
    if (!valid)
      return;
    if (user[1] && measure) begin
      while (sync_edges.size() > 0 && sync_edges[0] + model.cfg.delay_lo + 40 < cyc)
        void'(sync_edges.pop_front());
      if (sync_edges.size() > 0) begin
        int lat;
        lat = cyc - sync_edges[0] - model.cfg.delay_lo;
        void'(sync_edges.pop_front());
        latency_seen++;
        if (lat > latency_worst)
          latency_worst = lat;
      end
    end
    if (impulse_band >= 0 && data != 0 && cyc > impulse_edge) begin
      int lat;
      lat = cyc - impulse_edge - impulse_delay;
      latency_seen++;
      if (lat > latency_worst)
        latency_worst = lat;
      impulse_band = -1;
    end
  endfunction

  function automatic void monitor_edge();
    logic valid;
    logic hop;
    logic phase;
    logic [31:0] data;
    logic [1:0] user;
    int n;
    valid = m_axis_tvalid;
    hop = lo_hop;
    phase = lo_phase;
    data = m_axis_tdata;
    user = m_axis_tuser;
    n = cyc - FIXED_LATENCY;

    if (rst_n !== 1'b1) begin
      if (!reset_seen)
        reset_at = cyc;
      reset_seen = 1;
      if (rst_n_before === 1'b0 && valid !== 1'b0)
        fail("m_axis_tvalid high while rst_n is low");
      if (rst_n_before === 1'b0 && hop !== 1'b0)
        fail("lo_hop high while rst_n is low");

      // tuser may lag the asynchronous clear by one edge
      if (reset_edges > 0 && !clock_parked && user !== 2'b00)
        fail($sformatf("m_axis_tuser %b while rst_n is low", user));
      reset_edges = (presetn === 1'b1) ? reset_edges + 1 : 0;
      if (presetn !== 1'b1)
        clock_parked = 1;
      prev_hop = 0;
      status_cleared = 1;
      status_record();
      return;
    end
    reset_edges = 0;
    if ($isunknown(valid) || $isunknown(hop) || $isunknown(phase)) begin
      fail("unknown value on m_axis_tvalid, lo_hop or lo_phase");
      return;
    end

    // LO control
    if (trace && (hop || prev_hop))
      $display("[%0t] cycle %0d lo_hop %b lo_phase %b tvalid %b rst_n %b", $realtime, cyc, hop, phase, valid, rst_n);
    if (hop) begin
      hops_seen++;
      hop_log_edge.push_back(cyc);
      hop_log_phase.push_back(phase);
      if (hop_log_edge.size() > 64) begin
        void'(hop_log_edge.pop_front());
        hop_base_phase = hop_log_phase.pop_front();
      end
      if (plant_drift != 0) begin
        if (plant_err + plant_drift_step > plant_drift || plant_err + plant_drift_step < -plant_drift)
          plant_drift_step = -plant_drift_step;
        plant_err += plant_drift_step;
      end
      plant_at.push_back(cyc + plant_loop + plant_err);
      plant_ph.push_back(phase);
      plant_hop.push_back(cyc);
      plant_switch.push_back(cyc + plant_loop + plant_err);
      if (plant_hop.size() > 64) begin
        void'(plant_hop.pop_front());
        void'(plant_switch.pop_front());
      end
      if (sb_state == LIVE)
        model.put_hop(cyc, phase);
      if (sb_state == LIVE && !window_expected) begin
        sched_hop(cyc, phase);
      end else begin
        held_edge.push_back(cyc);
        held_phase.push_back(phase);
        held_in_model.push_back(sb_state == LIVE);
      end
      exp_phase = phase;
      phase_known = !(window_expected && window_kind == KIND_RESTART);
    end else begin
      if (phase_settle > 0) begin
        phase_settle--;
        if (phase_settle == 0) begin
          exp_phase = 0;
          phase_known = 1;
        end
      end else if (phase_known && phase !== exp_phase) begin
        fail($sformatf("lo_phase changed to %0d without lo_hop", phase));
        exp_phase = phase;
      end
    end
    prev_hop = hop;
    if (sb_state == LIVE && !window_expected && sched_on && cyc > sched_next) begin
      fail($sformatf("no lo_hop at edge %0d", sched_next));
      sched_on = 0;
    end

    // output beats
    if (valid && $isunknown(user))
      fail("unknown tuser in a valid beat");
    // both resets stop the core clock until a mux enable returns, and the bench cannot see that edge
    if (!valid && !clock_parked && user !== 2'b00)
      fail($sformatf("m_axis_tuser %b on beat %0d with m_axis_tvalid low", user, n));
    if (sb_state == LIVE) begin
      if (valid) begin
        check_beat(n, data, user);
      end else begin
        if (!window_expected) begin
          fail($sformatf("m_axis_tvalid fell at beat %0d outside a flushed window", n));
          window_expected = 1;
          window_kind = KIND_UPDATE;
          pending_cfg = model.cfg;
          window_since = cyc;
        end
        sb_state = PAUSED;
      end
    end else if (valid) begin
      if (!window_expected) begin
        fail($sformatf("m_axis_tvalid rose at beat %0d with no flushed window pending", n));
        window_kind = KIND_UPDATE;
        pending_cfg = model.cfg;
      end
      resume(n);
      check_beat(n, data, user);
    end
    if (valid)
      last_valid_n = n;
    if (window_expected && cyc - window_since > window_limit) begin
      fail("flushed window did not end");
      window_since = cyc;
    end
    figures_step(n, valid, data, user);
    status_record();
  endfunction

  function automatic int random_sample();
    int pick;
    pick = $urandom_range(99);
    if (pick < 3)
      return -2048;
    if (pick < 6)
      return 2047;
    return int'($urandom_range(4095)) - 2048;
  endfunction

  function automatic void drive_plant();
    int lo;
    int hi;
    int clean;
    bit sync;
    while (plant_at.size() > 0 && plant_at[0] <= cyc) begin
      plant_phase = plant_ph.pop_front();
      void'(plant_at.pop_front());
    end
    lo = 0;
    hi = 0;
    case (data_mode)
      DATA_RANDOM: begin
        lo = random_sample();
        hi = random_sample();
      end
      DATA_CORRELATED: begin
        clean = $urandom_range(1400, 600);
        lo = clean;
        hi = plant_phase ? -clean : clean;
      end
      DATA_IMPULSE: begin
        lo = (cyc == impulse_lo_edge) ? 1000 : 0;
        hi = (cyc == impulse_hi_edge) ? 1000 : 0;
      end
      DATA_FULL_SCALE: begin
        lo = ((cyc / 5) % 2) ? -2048 : 2047;
        hi = ((cyc / 7) % 2) ? -2048 : 2047;
      end
      default: ;
    endcase
    sync = 0;
    if (cyc >= sync_next) begin
      sync = 1;
      sync_next = cyc + sync_gap_min + $urandom_range(40);
      sync_edges.push_back(cyc);
    end
    if (!traffic_on) begin
      lo = 0;
      hi = 0;
      sync = 0;
    end
    adc_lo_data = 12'(lo);
    adc_hi_data = 12'(hi);
    adc_sync = sync;
    model.put_sample(cyc, lo, hi, sync);
  endfunction

  always @(negedge core_clk) begin
    cyc = cyc + 1;
    cyc_time = $realtime;
    if (cyc == turn_at) begin
      plant_err = turn_to;
      turn_seen = cyc;
      turn_at = -1;
    end
    if (checking)
      monitor_edge();
    drive_plant();
  end

  // rst_n clears these two outputs at once
  always @(posedge core_clk) begin
    if (checking && rst_n === 1'b0 && rst_n_before === 1'b0) begin
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not cleared by rst_n");
      if (lo_hop !== 1'b0)
        fail("lo_hop not cleared by rst_n");
    end
  end

  // pslverr only with pready
  always @(negedge pclk) begin
    if (checking && presetn === 1'b1 && pslverr === 1'b1 && pready !== 1'b1)
      fail("pslverr high while pready is low");
  end

  // APB master

  int apb_waits;
  int apb_timeout = 4000;

  // requests to the one APB master process, so that each call site stays small
  bit rq_pending = 0;
  bit rq_write;
  logic [15:0] rq_addr;
  logic [31:0] rq_wdata;
  logic [3:0] rq_strb;
  int rq_exp_err;
  bit rq_compare;
  logic [31:0] rq_expect;
  logic [31:0] rq_mask;
  logic [31:0] rs_rdata;
  logic rs_err;
  int rs_edge;
  int pclk_edges = 0;

  // core cycle count at the setup edge of the current transfer and at the last pclk edges
  int rq_setup_cyc;
  int pclk_cycle[8];

  always @(posedge pclk) begin
    pclk_edges++;
    pclk_cycle[pclk_edges % 8] = cyc;
  end

  function automatic bit is_register(logic [15:0] addr);
    return addr < 16'h0030;
  endfunction

  // a transfer starts just after a rising pclk edge and ends just after the completing edge
  initial forever begin
    wait (rq_pending);
    psel = 1;
    penable = 0;
    pwrite = rq_write;
    paddr = rq_addr;
    pwdata = rq_write ? rq_wdata : 32'h0;
    pstrb = rq_write ? rq_strb : 4'h0;
    @(posedge pclk);
    rq_setup_cyc = cyc;
    #1;
    penable = 1;
    apb_waits = 0;
    forever begin
      @(negedge pclk);
      if (!presetn)
        break;
      if (pready === 1'b1)
        break;
      if ($isunknown(pready))
        fail($sformatf("pready unknown, address %04h", rq_addr));
      apb_waits++;
      if (apb_waits > apb_timeout) begin
        fail($sformatf("APB access to %04h never completed", rq_addr));
        break;
      end
    end
    rs_rdata = prdata;
    rs_err = pslverr;
    rs_edge = pclk_edges;
    if (trace)
      $display("[%0t] cycle %0d apb %s %04h %08h strobe %h -> %08h err %b waits %0d", $realtime, cyc,
               rq_write ? "write" : "read", rq_addr, rq_wdata, rq_strb, rs_rdata, rs_err, apb_waits);
    if (pready === 1'b1 && $isunknown(pslverr))
      fail($sformatf("pslverr unknown, address %04h", rq_addr));
    if (pready === 1'b1 && !rq_write && !rs_err && is_register(rq_addr) && $isunknown(prdata))
      fail($sformatf("prdata unknown, address %04h", rq_addr));
    if (rq_exp_err != ERR_ANY && rs_err !== rq_exp_err[0])
      fail($sformatf("%s %04h: pslverr %b, expected %0d", rq_write ? "write" : "read", rq_addr, rs_err,
                     rq_exp_err));
    if (rq_exp_err != ERR_ANY && is_register(rq_addr) && rq_addr != A_UPDATE && rq_addr != A_CORE_STATUS
        && !(rq_write && rq_addr == A_SEQ_CTRL) && apb_waits != 0)
      fail($sformatf("register %04h took %0d wait states", rq_addr, apb_waits));
    if (rq_compare && (rs_rdata & rq_mask) !== (rq_expect & rq_mask))
      fail($sformatf("read %04h = %08h, expected %08h (mask %08h)", rq_addr, rs_rdata, rq_expect, rq_mask));
    @(posedge pclk);
    #1;
    psel = 0;
    penable = 0;
    pwrite = 0;
    rq_pending = 0;
  end

  task automatic apb_request(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                             input logic [3:0] strb, input int exp_err, input bit compare,
                             input logic [31:0] expected, input logic [31:0] mask, output logic [31:0] rdata,
                             output logic err);
    rq_write = write;
    rq_addr = addr;
    rq_wdata = wdata;
    rq_strb = strb;
    rq_exp_err = exp_err;
    rq_compare = compare;
    rq_expect = expected;
    rq_mask = mask;
    rq_pending = 1;
    wait (!rq_pending);
    rdata = rs_rdata;
    err = rs_err;
  endtask

  task automatic apb(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                     input logic [3:0] strb, output logic [31:0] rdata, output logic err);
    apb_request(write, addr, wdata, strb, ERR_ANY, 0, 0, 0, rdata, err);
  endtask

  task automatic pclk_align();
    @(posedge pclk);
    #1;
  endtask

  task automatic pclk_wait(int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  task automatic core_wait(int cycles);
    int target;
    target = cyc + cycles;
    wait (cyc >= target);
    pclk_align();
  endtask

  task automatic apb_expect(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, input int exp_err, output logic [31:0] rdata,
                            output logic err);
    apb_request(write, addr, wdata, strb, exp_err, 0, 0, 0, rdata, err);
  endtask

  function automatic logic [31:0] strobe_merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  // register writes and their effect on the shadow
  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    logic err;
    logic [31:0] merged;
    int exp_err;
    exp_err = 0;
    case (addr)
      A_CTRL: merged = strobe_merge(reg_ctrl, data, strb) & 32'h3;
      A_CFG_HS, A_CFG_LS: begin
        merged = strobe_merge(reg_cfg[addr == A_CFG_LS], data, strb) & 32'h3FFF_FFFF;
        if (merged[7:0] > 248 || merged[15:8] > 248)
          exp_err = 1;
      end
      A_DET_CFG: merged = strobe_merge(reg_det, data, strb) & 32'h003F_0FF3;
      A_TIMEOUT: merged = strobe_merge(reg_timeout, data, strb) & 32'hFFFF;
      A_IRQ_ENABLE: merged = strobe_merge(reg_irq_enable, data, strb) & 32'h7F;
      A_SEQ_CTRL: merged = strobe_merge(reg_seq_last, data & 32'hFF, strb) & 32'hFF;
      default: merged = data;
    endcase
    apb_expect(1, addr, data, strb, exp_err, rdata, err);
    if (err)
      return;
    case (addr)
      A_CTRL: reg_ctrl = merged;
      A_CFG_HS: reg_cfg[0] = merged;
      A_CFG_LS: reg_cfg[1] = merged;
      A_DET_CFG: reg_det = merged;
      A_TIMEOUT: reg_timeout = merged;
      A_IRQ_ENABLE: reg_irq_enable = merged;
      A_SEQ_CTRL: reg_seq_last = merged;
      default: ;
    endcase
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] rdata, input int exp_err = 0);
    logic err;
    apb_expect(0, addr, 0, 0, exp_err, rdata, err);
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    logic err;
    apb_request(0, addr, 0, 0, 0, 1, expected, mask, rdata, err);
  endtask

  task automatic check_shadow_registers();
    reg_check(A_ID, 32'h5243_0100);
    reg_check(A_CTRL, reg_ctrl);
    reg_check(A_CFG_HS, reg_cfg[0]);
    reg_check(A_CFG_LS, reg_cfg[1]);
    reg_check(A_DET_CFG, reg_det);
    reg_check(A_TIMEOUT, reg_timeout);
    reg_check(A_IRQ_ENABLE, reg_irq_enable);
    reg_check(A_SEQ_CTRL, {22'b0, swap_state != 0, running[0], reg_seq_last[7:0]});
  endtask

  task automatic check_rate_idle();
    reg_check(A_RATE, {23'b0, 1'b1, 1'b0, 3'd0, 2'b0, rate_active, reg_rate_sel[0]});
  endtask

  // interrupt status against what the bench expects; returns the value read
  task automatic irq_read(output logic [31:0] status);
    reg_read(A_IRQ_STATUS, status);
    if (status[31:7] != 0)
      fail($sformatf("IRQ_STATUS reserved bits set: %08h", status));
    pclk_wait(1);
    if (irq !== |(status[6:0] & reg_irq_enable[6:0]))
      fail($sformatf("irq %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, status[6:0], reg_irq_enable[6:0]));
  endtask

  task automatic irq_clear(logic [6:0] bits);
    reg_write(A_IRQ_STATUS, {25'b0, bits});
  endtask

  // missed boundaries, queue overflow and dropped writes against the model
  // a core reset drops an event still in the crossing, so late boundaries seen only shortly before it may never
  // reach IRQ_STATUS
  function automatic void events_at_reset();
    if (model.late_outside != 0 && $realtime - late_first_at < 2 * EVENT_CROSSING_CYCLES * 10.0)
      missed_dropped = 1;
  endfunction

  task automatic check_status_bits(bit dropped_allowed = 0);
    logic [31:0] status;
    logic [31:0] settled;
    realtime asked;
    realtime merged;
    asked = $realtime;
    irq_read(status);

    // a boundary missed just before the read may still be crossing to pclk. With a wrap every few pclk cycles the
    // event can be merged into the transfer after the one in flight, so two crossings are allowed
    merged = 2 * EVENT_CROSSING_CYCLES * 10.0;
    if (!status[IRQ_MISSED] && model.late_outside != 0 && asked - late_seen_at < merged) begin
      pclk_wait(2 * EVENT_CROSSING_CYCLES);
      irq_read(settled);
      status[IRQ_MISSED] = settled[IRQ_MISSED];
    end
    // a late boundary on a beat with m_axis_tvalid low never sets it
    if (status[IRQ_MISSED] !== (model.late_outside != 0) && !(status[IRQ_MISSED] && missed_in_flight)
        && !(!status[IRQ_MISSED] && missed_dropped))
      fail($sformatf("MISSED_BOUNDARY %b, model has %0d late boundaries on valid beats and %0d on flushed ones",
                     status[IRQ_MISSED], model.late_outside, model.late_inside));

    if (status[IRQ_OVERFLOW])
      fail("QUEUE_OVERFLOW set, which no legal setting can reach");
    if (status[IRQ_DROPPED] && !dropped_allowed)
      fail("SEQ_WRITE_DROPPED set with no write that could be dropped");
    irq_clear(7'b010_1000);

    // a late boundary seen shortly before the clear, or while it was written, may set the bit after it
    missed_in_flight = $realtime - late_seen_at < merged;
    missed_dropped = 0;
    model.late_outside = 0;
    model.late_inside = 0;
  endtask

  // memory windows

  function automatic logic [15:0] coef_addr(int table_index, int entry, int word);
    return A_COEF + 16'(table_index * 'h1000 + entry * 16 + word * 4);
  endfunction

  function automatic logic [15:0] seq_addr(int buffer, int entry, int word);
    return A_SEQ + 16'(buffer * 'h800 + entry * 8 + word * 4);
  endfunction

  // one coefficient word; the staging rule decides what a commit should do
  task automatic coef_word(int table_index, int entry, int word, logic [31:0] data, int exp_err = -1,
                           logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    logic err;
    int key;
    bit good;
    key = table_index * 256 + entry;
    if (exp_err < 0) begin
      if (strb != 4'hF)
        exp_err = 1;
      else if (word < 3)
        exp_err = 0;
      else begin
        good = 1;
        for (int j = 0; j < 3; j++)
          if (!stage_coef_valid[j] || stage_coef_entry[j] != key)
            good = 0;
        exp_err = !good;
      end
    end
    apb_expect(1, coef_addr(table_index, entry, word), data, strb, exp_err, rdata, err);
    if (err)
      return;
    if (word < 3) begin
      stage_coef_valid[word] = 1;
      stage_coef_entry[word] = key;
      stage_data[word] = data;
    end else begin
      for (int j = 0; j < 3; j++) begin
        coef_mem[table_index][entry][2 * j] = int'($signed(stage_data[j][15:0]));
        coef_mem[table_index][entry][2 * j + 1] = int'($signed(stage_data[j][31:16]));
      end
      coef_mem[table_index][entry][6] = int'($signed(data[15:0]));
      coef_mem[table_index][entry][7] = int'($signed(data[31:16]));
      coef_known[table_index][entry] = 1;
      foreach (stage_coef_valid[j]) stage_coef_valid[j] = 0;
      stage_seq_valid = 0;
    end
  endtask

  task automatic coef_entry(int table_index, int entry, int lanes[8]);
    for (int j = 0; j < 4; j++)
      coef_word(table_index, entry, j, {16'(lanes[2 * j + 1]), 16'(lanes[2 * j])});
  endtask

  task automatic coef_readback(int table_index, int entry);
    logic [31:0] rdata;
    logic [31:0] expected;
    for (int j = 0; j < 4; j++) begin
      reg_read(coef_addr(table_index, entry, j), rdata);
      expected = {16'(coef_mem[table_index][entry][2 * j + 1]), 16'(coef_mem[table_index][entry][2 * j])};
      if (coef_known[table_index][entry] && rdata !== expected)
        fail($sformatf("coefficient table %0d entry %0d word %0d read %08h, expected %08h", table_index,
                       entry, j, rdata, expected));
    end
  endtask

  // coefficients for a step: random, with a strong first tap
  task automatic coef_step_random(int step);
    int lanes[8];
    for (int t = 0; t < 4; t++) begin
      foreach (lanes[i]) lanes[i] = int'($urandom_range(2400)) - 1200;
      lanes[0] = ($urandom_range(1) ? 1 : -1) * int'($urandom_range(2600, 400));
      if ($urandom_range(7) == 0)
        lanes[1] = ($urandom_range(1)) ? 32767 : -32768;
      coef_entry(t, step, lanes);
    end
  endtask

  // coefficients for the detector: bands equal at the crossover, odd high branch negated
  task automatic coef_step_tracking(int step);
    int even[8];
    int odd[8];
    even = '{default: 0};
    odd = '{default: 0};
    even[0] = 2048 - 4 * step;
    even[1] = 4 * step;
    odd[0] = 1536 - 2 * step;
    odd[1] = 512 + step;
    odd[2] = step;
    coef_entry(0, step, even);
    coef_entry(1, step, odd);
    coef_entry(2, step, even);
    foreach (odd[i]) odd[i] = -odd[i];
    coef_entry(3, step, odd);
  endtask

  task automatic seq_word(int buffer, int entry, int word, logic [31:0] data, int exp_err = -1,
                          logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    logic err;
    if (exp_err < 0) begin
      if (strb != 4'hF)
        exp_err = 1;
      else if (word == 0)
        exp_err = 0;
      else
        exp_err = !(stage_seq_valid && stage_seq_entry == buffer * 256 + entry);
    end
    apb_expect(1, seq_addr(buffer, entry, word), data, strb, exp_err, rdata, err);
    if (err)
      return;
    if (word == 0) begin
      stage_seq_valid = 1;
      stage_seq_entry = buffer * 256 + entry;
      stage_seq_data = data;
    end else begin
      seq_mem[buffer][entry] = {data, stage_seq_data};
      seq_known[buffer][entry] = 1;
      stage_seq_valid = 0;
      foreach (stage_coef_valid[j]) stage_coef_valid[j] = 0;
    end
  endtask

  // a whole entry; returns whether the commit was accepted
  task automatic seq_entry(int buffer, int entry, logic [63:0] value, int exp_commit = -1,
                           output bit accepted);
    logic [31:0] rdata;
    logic err;
    seq_word(buffer, entry, 0, value[31:0]);
    apb_expect(1, seq_addr(buffer, entry, 1), value[63:32], 4'hF, exp_commit < 0 ? 0 : exp_commit, rdata,
               err);
    accepted = !err;
    if (!err) begin
      seq_mem[buffer][entry] = value;
      seq_known[buffer][entry] = 1;
    end
    stage_seq_valid = 0;
    foreach (stage_coef_valid[j]) stage_coef_valid[j] = 0;
  endtask

  task automatic seq_readback(int buffer, int entry);
    logic [31:0] rdata;
    for (int j = 0; j < 2; j++) begin
      reg_read(seq_addr(buffer, entry, j), rdata);
      if (seq_known[buffer][entry] && rdata !== seq_mem[buffer][entry][32 * j +: 32])
        fail($sformatf("sequence buffer %0d entry %0d word %0d read %08h, expected %08h", buffer, entry, j,
                       rdata, seq_mem[buffer][entry][32 * j +: 32]));
    end
  endtask

  function automatic logic [15:0] make_desc(int length, bit phase);
    return {phase, 3'($urandom_range(7)), 12'(length)};
  endfunction

  // a sequence of random dwells with a given mean; first descriptor phase chosen
  task automatic seq_load(int buffer, int last, int mean, int first_phase = -1, int fixed_length = 0);
    logic [63:0] value;
    bit accepted;
    for (int e = 0; e <= last; e++) begin
      for (int k = 0; k < 4; k++) begin
        int length;
        bit phase;
        length = fixed_length ? fixed_length : $urandom_range(2 * mean - 8, 8);
        if ($urandom_range(15) == 0 && !fixed_length)
          length = $urandom_range(7);
        phase = $urandom_range(1);
        if (e == 0 && k == 0 && first_phase >= 0)
          phase = first_phase[0];
        value[16 * k +: 16] = make_desc(length, phase);
      end
      seq_entry(buffer, e, value, -1, accepted);
    end
  endtask

  // control sequences

  task automatic expect_window(int kind);
    reset_seen = 0;
    window_kind = kind;
    window_since = cyc;
    window_expected = 1;
  endtask

  task automatic wait_live(int limit = 8000);
    int target;
    target = cyc + limit;
    wait ((sb_state == LIVE && !window_expected) || cyc >= target);
    if (!(sb_state == LIVE && !window_expected))
      fail("stream did not come back after a flushed window");
    pclk_align();
  endtask

  function automatic void set_plant_loop(rcb_cfg_t c);
    plant_loop = c.loop;
  endfunction

  // UPDATE; the snapshot is what the core loads
  task automatic do_update(int exp_err = 0, bit wait_stream = 1);
    logic [31:0] rdata;
    logic err;
    pending_cfg = core_cfg_now(rate_active);
    if (exp_err != 1)
      expect_window(KIND_UPDATE);
    set_plant_loop(pending_cfg);
    apb_expect(1, A_UPDATE, $urandom(), 4'hF, exp_err, rdata, err);
    if (err) begin
      if (window_kind == KIND_UPDATE && exp_err != 1)
        window_expected = 0;
      return;
    end
    if (wait_stream)
      wait_live();
  endtask

  task automatic configure(bit rate, int delay_lo, int delay_hi, int step, int loop);
    reg_write(rate ? A_CFG_LS : A_CFG_HS, {2'b0, 6'(loop), 8'(step), 8'(delay_hi), 8'(delay_lo)});
  endtask

  // the power-up reset starts with a falling edge, since simulation models of asynchronous clears act on edges
  // and the core clock is stopped while both resets are low
  task automatic power_up();
    rst_n = 1;
    presetn = 1;
    #0.05;
    rst_n = 0;
    presetn = 0;
    rate_active = 0;
    repeat (4) @(posedge pclk);
    #(0.3 + $urandom_range(9000) / 1000.0);
    shadow_apb_reset();
    checking = 1;
    expect_window(KIND_RESET);
    reset_seen = 1;
    phase_known = 0;
    phase_settle = 60;
    rst_n = 1;
    presetn = 1;
    pclk_wait(2);
  endtask

  // rst_n alone; the first access after it is made in the first pclk cycle
  task automatic core_reset(int length = 4, bit check_first = 1);
    logic [31:0] rdata;
    logic err;
    #($urandom_range(9000) / 1000.0);
    expect_window(KIND_RESET);
    phase_known = 0;
    events_at_reset();
    rst_n = 0;
    repeat (length) @(posedge pclk);
    #0.5;
    rst_n = 1;
    phase_settle = 8;
    if (check_first) begin
      apb_expect(0, A_CORE_STATUS, 0, 0, 1, rdata, err);
      apb_expect(0, A_ID, 0, 0, 0, rdata, err);
      if (rdata !== 32'h5243_0100)
        fail($sformatf("ID read %08h right after rst_n", rdata));
    end else begin
      pclk_align();
    end
  endtask

  // presetn alone; the core must keep streaming
  task automatic apb_reset(int length = 4);
    logic [31:0] rdata;
    logic err;
    #($urandom_range(9000) / 1000.0);
    presetn = 0;
    psel = 0;
    penable = 0;
    repeat (length) @(posedge pclk);
    #0.5;
    presetn = 1;
    shadow_apb_reset();
    apb(0, A_CTRL, 0, 0, rdata, err);
    if (!err && rdata !== 32'h0)
      fail($sformatf("CTRL read %08h in the first cycle after presetn", rdata));
    if (apb_waits > 4)
      fail($sformatf("first access after presetn took %0d wait states", apb_waits));
  endtask

  // RATE.STATE until RUN with the core loaded; follows RATE.ACTIVE for the plant
  task automatic wait_switch(output int states_seen, input bit try_update = 0);
    logic [31:0] rdata;
    logic [31:0] ignored;
    logic err;
    int last_state;
    int polls;
    last_state = 0;
    states_seen = 0;
    polls = 0;
    forever begin
      reg_read(A_RATE, rdata);
      if (rdata[1] != rate_active)
        rate_active = rdata[1];
      if (rdata[6:4] > 4)
        fail($sformatf("RATE.STATE %0d is not a state", rdata[6:4]));
      if (rdata[6:4] != 0) begin
        states_seen |= 1 << rdata[6:4];
        if (rdata[6:4] < last_state)
          fail($sformatf("RATE.STATE went from %0d back to %0d", last_state, rdata[6:4]));
        last_state = rdata[6:4];
        if (rdata[8])
          fail("RATE.CORE_READY set during a switch");

        // RESTART is left out because RUN can follow before the access arrives
        if (try_update && rdata[6:4] >= 1 && rdata[6:4] <= 3)
          apb_expect(1, A_UPDATE, 0, 4'hF, 1, ignored, err);
      end else if (rdata[8]) begin
        break;
      end
      polls++;
      if (polls > 400) begin
        fail("rate switch never returned to RUN");
        break;
      end
    end
  endtask

  // a switch under traffic; a core access is tried while it runs
  task automatic rate_switch(bit target, bit expect_fail = 0);
    logic [31:0] rdata;
    logic [31:0] status;
    logic err;
    int states_seen;
    bit old_rate;
    old_rate = rate_active;
    irq_clear(7'h06);
    expect_window(KIND_RESTART);
    phase_known = 0;
    reg_write(A_RATE, {31'b0, target});
    reg_rate_sel = {31'b0, target};
    apb_expect(0, A_CORE_STATUS, 0, 0, 1, rdata, err);
    apb_expect(1, A_UPDATE, 0, 4'hF, 1, rdata, err);
    wait_switch(states_seen, 1);
    if (!expect_fail && (states_seen & 32'h1E) != 32'h1E && (states_seen & 32'h1E) == 0)
      fail("no switch state was seen");
    if (expect_fail) begin
      reg_rate_sel = {31'b0, old_rate};
      if (rate_active != old_rate)
        fail("RATE.ACTIVE changed although the new clock was held");
    end else if (rate_active != target) begin
      fail($sformatf("RATE.ACTIVE %0d after a switch to %0d", rate_active, target));
    end
    check_rate_idle();
    irq_read(status);
    if (status[IRQ_SWITCH_DONE] !== !expect_fail || status[IRQ_SWITCH_FAIL] !== expect_fail)
      fail($sformatf("IRQ_STATUS %02h after a switch, fail expected %0d", status[6:0], expect_fail));
    irq_clear(7'h06);
    wait_live();
  endtask

  // RATE_SEL written with the active clock: no switch, no window, no interrupt
  task automatic rate_same();
    logic [31:0] status;
    int windows_before;
    irq_clear(7'h06);
    windows_before = windows_seen;
    reg_write(A_RATE, {31'b0, rate_active});
    reg_rate_sel = {31'b0, rate_active};
    for (int k = 0; k < 4; k++)
      check_rate_idle();
    core_wait(300);
    check_rate_idle();
    irq_read(status);
    if (status[IRQ_SWITCH_DONE] || status[IRQ_SWITCH_FAIL])
      fail($sformatf("IRQ_STATUS %02h after RATE_SEL was written with the active clock", status[6:0]));
    if (windows_seen != windows_before || sb_state != LIVE || window_expected)
      fail("RATE_SEL written with the active clock started a switch");
  endtask

  int fallback_took = -1;
  int fallback_timeout = -1;

  // a switch to a held clock: the time in SWITCH must follow SWITCH_TIMEOUT
  task automatic rate_switch_timed(bit target, int timeout, bit expect_fail);
    logic [31:0] rdata;
    logic [31:0] status;
    logic err;
    int polls;
    int began;
    int took;
    bit old_rate;
    logic [31:0] ignored;
    old_rate = rate_active;
    reg_write(A_TIMEOUT, timeout);
    irq_clear(7'h06);
    expect_window(KIND_RESTART);
    phase_known = 0;
    reg_write(A_RATE, {31'b0, target});
    reg_rate_sel = {31'b0, target};
    polls = 0;
    began = -1;
    took = -1;
    forever begin
      reg_read(A_RATE, rdata);
      rate_active = rdata[1];

      // a RATE write inside the switch changes nothing, without error
      if (rdata[6:4] == 3'd3 && began < 0) begin
        began = $rtoi($realtime);
        apb_expect(1, A_RATE, {31'b0, !target}, 4'hF, 0, ignored, err);
      end
      if (rdata[6:4] != 3'd3 && began >= 0 && took < 0)
        took = ($rtoi($realtime) - began) / 10;
      if (rdata[6:4] == 3'd0 && rdata[8])
        break;
      polls++;
      if (polls > 2000) begin
        fail("rate switch never returned to RUN");
        break;
      end
    end
    rate_active = rdata[1];
    if (trace)
      $display("[%0t] switch to %0d with SWITCH_TIMEOUT %0d: about %0d pclk cycles in SWITCH", $realtime, target,
               timeout, took);

    // polls are three pclk cycles apart; the return to the old clock adds a fixed time after the timeout
    if (expect_fail && took < timeout - 4)
      fail($sformatf("switch fell back after about %0d pclk cycles in SWITCH, SWITCH_TIMEOUT %0d", took,
                     timeout));
    if (expect_fail && fallback_timeout >= 0) begin
      if (took - fallback_took < timeout - fallback_timeout - 8
          || took - fallback_took > timeout - fallback_timeout + 8)
        fail($sformatf("fallback took %0d pclk cycles at SWITCH_TIMEOUT %0d and %0d at %0d", fallback_took,
                       fallback_timeout, took, timeout));
    end
    if (expect_fail) begin
      fallback_took = took;
      fallback_timeout = timeout;
    end
    if (rate_active != (expect_fail ? old_rate : target))
      fail($sformatf("RATE.ACTIVE %0d after a switch to %0d, fail expected %0d", rate_active, target,
                     expect_fail));
    if (expect_fail)
      reg_rate_sel = {31'b0, old_rate};
    check_rate_idle();
    irq_read(status);
    if (status[IRQ_SWITCH_DONE] !== !expect_fail || status[IRQ_SWITCH_FAIL] !== expect_fail)
      fail($sformatf("IRQ_STATUS %02h after a switch, fail expected %0d", status[6:0], expect_fail));
    irq_clear(7'h06);
    wait_live();
  endtask

  // presetn while the core is parked in SWITCH waiting for a held clock: the block must find the other clock
  task automatic switch_apb_reset(bit target);
    logic [31:0] rdata;
    int polls;
    if (target)
      ls_hold = 1;
    else
      hs_hold = 1;
    reg_write(A_TIMEOUT, 150);
    expect_window(KIND_RESTART);
    phase_known = 0;
    reg_write(A_RATE, {31'b0, target});
    polls = 0;
    do begin
      reg_read(A_RATE, rdata);
      polls++;
    end while (rdata[6:4] != 3'd3 && polls < 100);
    if (rdata[6:4] != 3'd3)
      fail("switch to a held clock never reached SWITCH");
    apb_reset();
    polls = 0;
    forever begin
      reg_read(A_RATE, rdata);
      rate_active = rdata[1];
      if (rdata[6:4] == 3'd0 && rdata[8])
        break;
      polls++;
      if (polls > 2000) begin
        fail("no return to RUN after presetn in SWITCH");
        break;
      end
    end
    if (rate_active == target)
      fail("RATE.ACTIVE is the held clock after presetn in SWITCH");
    reg_rate_sel = {31'b0, rate_active};
    check_rate_idle();
    ls_hold = 0;
    hs_hold = 0;
    wait_live();
    traffic(300);
    check_shadow_registers();
  endtask

  // traffic with the stream running, in core cycles
  task automatic traffic(int cycles);
    core_wait(cycles);
  endtask

  task automatic wait_phase(bit phase, int limit = 4000);
    int target;
    target = cyc + limit;
    wait ((lo_hop === 1'b1 && lo_phase === phase) || cyc >= target);
    if (cyc >= target)
      fail($sformatf("no dwell of phase %0d", phase));
  endtask

  // CORE_STATUS against the detector registers of one core cycle. The request leaves at the setup edge at the
  // earliest and passes two core stages before the take edge, and the answer passes two pclk stages before the
  // edge that completes the access, so the read returns the registers after one edge between those bounds
  task automatic status_read(output logic [31:0] rdata, output int found);
    int first;
    int last;
    string states;
    reg_read(A_CORE_STATUS, rdata);
    first = rq_setup_cyc + 1;
    last = pclk_cycle[(rs_edge - 2) % 8];
    if (sb_state != LIVE || window_expected)
      wait_live();
    found = -1;
    states = "";
    for (int e = first; e <= last; e++) begin
      int slot;
      slot = status_slot(e);
      if (status_tag[slot] != e) begin
        fail($sformatf("bench setup: no detector state for edge %0d of a CORE_STATUS read", e));
        return;
      end
      if (found < 0 && status_corr[slot] == int'($signed(rdata[6:0])) && rdata[8] == (status_acc[slot] < 0))
        found = e;
      if (e == first || status_corr[slot] != status_corr[status_slot(e - 1)]
          || status_acc[slot] != status_acc[status_slot(e - 1)])
        states = {states, $sformatf(" %0d:%0d/%0d", e, status_corr[slot], status_acc[slot])};
    end
    if (found < 0)
      fail($sformatf("CORE_STATUS correction %0d, accumulator below 0 %0d, matches no core cycle from edge %0d to %0d (edge:correction/accumulator%s)",
                     $signed(rdata[6:0]), rdata[8], first, last, states));
  endtask

  task automatic check_corr(int expected);
    logic [31:0] rdata;
    int found;
    status_read(rdata, found);
    if (int'($signed(rdata[6:0])) != expected)
      fail($sformatf("CORE_STATUS correction %0d, expected %0d, model %0d", $signed(rdata[6:0]), expected,
                     model.corr));
  endtask

  // the correction may step while the read is in flight
  task automatic check_corr_live();
    logic [31:0] rdata;
    int found;
    status_read(rdata, found);
  endtask

  // every entry of a buffer, so that SEQ_LAST at its reset value plays known words
  task automatic seq_fill(int buffer, int mean);
    reg_write(A_SEQ_CTRL, 255);
    seq_load(buffer, 255, mean);
    pclk_wait(20);
  endtask

  // a stream on the current rate with a fresh step and sequence
  task automatic start_stream(int delay_lo, int delay_hi, int loop, int step, bit seq_en, bit det_en,
                              int mean = 24, int last = 3);
    if (!coef_known[0][step] || !coef_known[3][step])
      coef_step_random(step);
    if (seq_en && !seq_known[running][0]) begin
      reg_write(A_SEQ_CTRL, last);
      seq_load(running, last, mean);
      pclk_wait(20);
    end
    configure(rate_active, delay_lo, delay_hi, step, loop);
    reg_write(A_CTRL, {30'b0, det_en, seq_en});
    do_update();
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] status;
    bit accepted;
    int delay_lo;
    int delay_hi;
    int wrap_before;
    int swaps_before;
    real per_cycle;

    // impulse latency on each band
    delay_lo = $urandom_range(40);
    delay_hi = $urandom_range(40);
    coef_step_random(17);
    configure(0, delay_lo, delay_hi, 17, 12);
    data_mode = DATA_IMPULSE;
    do_update();
    for (int band = 0; band < 2; band++) begin
      core_wait(60);
      impulse_delay = band ? delay_hi : delay_lo;
      impulse_edge = cyc + 20;
      impulse_band = band;
      if (band)
        impulse_hi_edge = impulse_edge;
      else
        impulse_lo_edge = impulse_edge;
      core_wait(delay_lo + delay_hi + 80);
      if (impulse_band >= 0)
        fail($sformatf("impulse on band %0d never reached the output", band));
    end
    impulse_band = -1;

    // sustained traffic: a full buffer runs while the other is reloaded
    data_mode = DATA_RANDOM;
    reg_write(A_DET_CFG, {10'b0, 6'd3, 4'b0, 8'd4, 2'b0, 2'd2});
    reg_write(A_SEQ_CTRL, 255);
    seq_load(0, 255, 24, 0);
    pclk_wait(20);
    configure(0, $urandom_range(120), $urandom_range(120), 17, $urandom_range(40, 8));
    reg_write(A_CTRL, 32'h3);
    do_update();
    measure = 1;
    sync_edges.delete();
    wrap_before = wraps_no_swap;
    swaps_before = swaps_done;
    wait (swaps_done != swaps_before || wraps_no_swap != wrap_before || !sched_on);
    pclk_align();
    seq_load(1, 255, 24, 1);
    swap_state = 1;
    swap_start_edge = cyc;
    swap_ack_edge = -1;
    reg_write(A_SEQ_CTRL, 32'h1_00FF);
    swap_ack_edge = cyc;
    wait (swaps_done != swaps_before || wraps_no_swap != wrap_before + 1);
    pclk_align();
    if (swaps_done == swaps_before)
      fail("a full reload at a mean dwell of 24 did not make the next wrap");
    traffic(3000);
    measure = 0;
    irq_read(status);
    if (!status[IRQ_SWAP_DONE])
      fail("SWAP_DONE not set after the swap");
    check_status_bits();
    check_shadow_registers();

    per_cycle = measure_cycles ? 2.0 * measure_beats / measure_cycles : 0.0;
    if (per_cycle < 1.999)
      fail($sformatf("throughput %0.3f samples per cycle", per_cycle));
    if (latency_seen < 3)
      fail("latency was measured fewer than three times");
    $display("FIGURE samples_per_cycle %0.3f", per_cycle);
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE cycles %0d", cyc);
    if (latency_worst != FIXED_LATENCY)
      fail($sformatf("latency %0d cycles, specified %0d", latency_worst, FIXED_LATENCY));
  endtask

  task automatic run_rate_ls();
    coef_step_random(40);
    seq_fill(0, 20);
    rate_switch(1);
    start_stream($urandom_range(60), $urandom_range(200), $urandom_range(63), 40, 1, 0, 20);
    traffic(3000);
    configure(1, 248, 0, 40, 5);
    do_update();
    traffic(1500);
    check_status_bits();
    apb_reset();
    check_rate_idle();
    traffic(500);
    configure(1, 7, 9, 40, 3);
    reg_write(A_CTRL, 1);
    do_update();
    traffic(1000);
    check_shadow_registers();
  endtask

  task automatic run_switch();
    logic [31:0] status;
    coef_step_random(3);
    coef_step_random(200);
    configure(1, $urandom_range(100), $urandom_range(100), 200, $urandom_range(40));
    start_stream($urandom_range(100), $urandom_range(100), $urandom_range(40), 3, 1, 0, 20);
    for (int k = 0; k < 6; k++) begin
      traffic($urandom_range(600, 100));
      if (k == 2)
        wait_phase(1);
      rate_switch(!rate_active);
    end

    // the new clock held still: the switch times out and the old clock restarts
    reg_write(A_TIMEOUT, 24);
    reg_write(A_IRQ_ENABLE, 32'h04);
    traffic(300);
    ls_hold = rate_active ? 0 : 1;
    if (rate_active)
      rate_switch(0);
    ls_hold = 1;
    rate_switch(1, 1);
    traffic(800);
    ls_hold = 0;
    core_wait(50);
    rate_switch(1);
    traffic(800);
    rate_switch(0);
    traffic(500);

    // fallback timing at two timeouts, then a short timeout that a running clock meets
    rate_same();
    ls_hold = 1;
    rate_switch_timed(1, 40, 1);
    traffic(300);
    rate_switch_timed(1, 150, 1);
    traffic(300);
    ls_hold = 0;
    core_wait(50);
    rate_switch_timed(1, 12, 0);
    traffic(300);
    rate_same();
    rate_switch_timed(0, 12, 0);
    traffic(300);
    reg_write(A_TIMEOUT, 200);
    check_status_bits();
    switch_apb_reset(1);
    rate_switch(1);
    traffic(300);
    switch_apb_reset(0);
  endtask

  task automatic run_reset_alone();
    logic [31:0] rdata;
    logic err;
    coef_step_random(9);
    seq_fill(0, 16);
    start_stream($urandom_range(30), $urandom_range(30), $urandom_range(20, 4), 9, 1, 0, 16);
    traffic(400);

    // rst_n in a 180 degree dwell; registers stay usable, core resources refuse
    wait_phase(1);
    core_wait(2);
    expect_window(KIND_RESET);
    phase_known = 0;
    events_at_reset();
    rst_n = 0;
    pclk_wait(1);
    reg_write(A_DET_CFG, 32'h0002_0011);
    reg_check(A_DET_CFG, reg_det);
    reg_check(A_RATE, 32'h0, 32'h100);
    apb_expect(0, A_CORE_STATUS, 0, 0, 1, rdata, err);
    apb_expect(1, A_UPDATE, 0, 4'hF, 1, rdata, err);
    apb_expect(0, coef_addr(0, 9, 0), 0, 0, 1, rdata, err);
    apb_expect(0, seq_addr(0, 0, 0), 0, 0, 1, rdata, err);
    pclk_wait(2);
    #0.7;
    rst_n = 1;
    phase_settle = 8;
    apb_expect(0, A_CORE_STATUS, 0, 0, 1, rdata, err);
    wait_live();
    traffic(300);

    // an UPDATE, then a CORE_STATUS read, already accepted when a long rst_n falls
    for (int kind = 0; kind < 2; kind++) begin
      int fall_edge;
      configure(0, $urandom_range(30), $urandom_range(30), 9, $urandom_range(20, 4));
      expect_window(KIND_RESET);
      phase_known = 0;
      fork
        begin
          if (kind == 0)
            apb_expect(1, A_UPDATE, 0, 4'hF, 1, rdata, err);
          else
            apb_expect(0, A_CORE_STATUS, 0, 0, 1, rdata, err);
        end
        begin
          // rst_n falls before the setup edge, where CORE_READY still reads 1, so the access waits on the core, and
          // neither edge of rst_n shares a time step with the core clock edges that the monitor samples on
          #2;
          @(negedge core_clk);
          #0.25;
          fall_edge = pclk_edges;
          events_at_reset();
          rst_n = 0;
          repeat (12) @(posedge pclk);
          @(negedge core_clk);
          #0.25;
          rst_n = 1;
          phase_settle = 8;
        end
      join
      if (rs_edge - fall_edge > 4)
        fail($sformatf("access of kind %0d waiting at the fall of rst_n ended %0d pclk edges later, at most 4 expected",
                       kind, rs_edge - fall_edge));
      wait_live();
      traffic(200);
    end

    for (int k = 0; k < 3; k++) begin
      traffic($urandom_range(400, 50));
      core_reset(4 + k);
      wait_live();
      traffic(200);
      apb_reset(4 + k);
      traffic(200);
      check_shadow_registers();
      check_rate_idle();
      reg_write(A_CTRL, 1);
      reg_write(A_DET_CFG, 32'h0002_0011);
      configure(0, $urandom_range(30), $urandom_range(30), 9, $urandom_range(20, 4));
    end
    check_status_bits();

    // presetn at clk_ls: RATE_SEL follows ACTIVE
    coef_step_random(0);
    configure(1, 5, 6, 9, 7);
    rate_switch(1);
    traffic(300);
    apb_reset();
    check_rate_idle();
    traffic(300);
    reg_write(A_CTRL, 1);
    configure(1, 5, 6, 9, 7);
    core_reset();
    wait_live();
    traffic(300);
  endtask

  task automatic run_reset_cross();
    logic [31:0] rdata;
    logic err;
    int lanes[8];
    logic [31:0] old_word;

    coef_step_random(0);
    coef_step_random(5);
    seq_fill(0, 16);
    start_stream(3, 11, 6, 5, 1, 0, 16);
    traffic(300);

    // both resets at the minimum length from a running state
    for (int k = 0; k < 3; k++) begin
      if (k == 1) begin
        configure(1, 2, 9, 5, 6);
        rate_switch(1);
        traffic(200);
      end
      traffic($urandom_range(300, 20));
      #($urandom_range(9000) / 1000.0);
      expect_window(KIND_RESET);
      phase_known = 0;
      rst_n = 0;
      presetn = 0;
      psel = 0;
      penable = 0;
      repeat (4) @(posedge pclk);
      #($urandom_range(9000) / 1000.0);
      rate_active = 0;
      shadow_apb_reset();
      phase_settle = 60;
      rst_n = 1;
      presetn = 1;
      pclk_align();
      apb(0, A_CTRL, 0, 0, rdata, err);
      if (!err && rdata !== 32'h0)
        fail($sformatf("CTRL read %08h in the first cycle after both resets", rdata));
      if (apb_waits > 4)
        fail($sformatf("first access after both resets took %0d wait states", apb_waits));
      wait_live();
      traffic(100);
      check_shadow_registers();
      check_rate_idle();
      reg_write(A_CTRL, 1);
      configure(0, 3, 11, 5, 6);
      do_update();
    end

    // rst_n in each cycle of a crossing transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 10; k++) begin
        bit waiting_cut;
        int cut_edge;
        waiting_cut = 0;
        cut_edge = 0;
        traffic($urandom_range(80, 20));
        foreach (lanes[i]) lanes[i] = $urandom_range(65535);
        expect_window(KIND_RESET);
        phase_known = 0;
        fork
          begin
            case (kind)
              0: apb_expect(1, A_UPDATE, 0, 4'hF, ERR_ANY, rdata, err);
              1: begin
                for (int j = 0; j < 3; j++)
                  coef_word(2, 77, j, {16'(lanes[2 * j + 1]), 16'(lanes[2 * j])});
                apb_expect(1, coef_addr(2, 77, 3), {16'(lanes[7]), 16'(lanes[6])}, 4'hF, ERR_ANY, rdata, err);
              end
              default: apb_expect(0, A_CORE_STATUS, 0, 0, ERR_ANY, rdata, err);
            endcase
          end
          begin
            if (kind == 1)
              pclk_wait(6);
            pclk_wait(k);
            #($urandom_range(9000) / 1000.0);
            waiting_cut = (psel === 1'b1 && penable === 1'b1 && pready !== 1'b1);
            cut_edge = pclk_edges;
            rst_n = 0;
            repeat (4) @(posedge pclk);
            #0.5;
            rst_n = 1;
            phase_settle = 8;
          end
        join

        // an answer already sent and the reset status both need two synchronizer edges and the completing edge
        if (trace && waiting_cut)
          $display("[%0t] access of kind %0d cut by rst_n: err %b, %0d pclk edges from the fall to the end",
                   $realtime, kind, err, rs_edge - cut_edge);
        if (waiting_cut && !err && rs_edge - cut_edge > 3)
          fail($sformatf("access of kind %0d waiting at the fall of rst_n ended without PSLVERR %0d edges later", kind,
                         rs_edge - cut_edge));
        if (kind == 1) begin
          // old or new entry, and new if the commit was accepted
          wait_live();
          old_word = {16'(coef_mem[2][77][7]), 16'(coef_mem[2][77][6])};
          reg_read(coef_addr(2, 77, 3), rdata);
          if (!err && rdata !== {16'(lanes[7]), 16'(lanes[6])})
            fail($sformatf("accepted commit lost by rst_n: %08h", rdata));
          if (err && coef_known[2][77] && rdata !== old_word && rdata !== {16'(lanes[7]), 16'(lanes[6])})
            fail($sformatf("refused commit left %08h, neither old %08h nor new", rdata, old_word));
          if (rdata === {16'(lanes[7]), 16'(lanes[6])}) begin
            foreach (lanes[i]) coef_mem[2][77][i] = int'($signed(16'(lanes[i])));
            coef_known[2][77] = 1;
          end
          coef_readback(2, 77);
        end
        stage_seq_valid = 0;
        foreach (stage_coef_valid[j]) stage_coef_valid[j] = 0;
        wait_live();
      end
    end

    // presetn in each cycle of a crossing transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 8; k++) begin
        traffic($urandom_range(80, 20));
        foreach (lanes[i]) lanes[i] = $urandom_range(65535);
        if (kind == 0) begin
          configure(0, $urandom_range(20), $urandom_range(20), 5, $urandom_range(12));
          reg_write(A_CTRL, 1);
          pending_cfg = core_cfg_now(0);
          expect_window(KIND_UPDATE);
        end
        fork
          begin
            case (kind)
              0: apb(1, A_UPDATE, 0, 4'hF, rdata, err);
              1: begin
                for (int j = 0; j < 3; j++)
                  coef_word(1, 99, j, {16'(lanes[2 * j + 1]), 16'(lanes[2 * j])});
                apb(1, coef_addr(1, 99, 3), {16'(lanes[7]), 16'(lanes[6])}, 4'hF, rdata, err);
              end
              default: apb(0, A_CORE_STATUS, 0, 0, rdata, err);
            endcase
          end
          begin
            if (kind == 1)
              pclk_wait(6);
            pclk_wait(k);
            #($urandom_range(9000) / 1000.0);
            presetn = 0;
            repeat (4) @(posedge pclk);
            #0.5;
            presetn = 1;
          end
        join
        shadow_apb_reset();
        pclk_wait(2);
        if (kind == 0) begin
          // the core either loads the held values or drops the update
          core_wait(600);
          if (sb_state == LIVE && window_expected)
            release_held();
          wait_live();
        end
        if (kind == 1) begin
          old_word = {16'(coef_mem[1][99][7]), 16'(coef_mem[1][99][6])};
          reg_read(coef_addr(1, 99, 3), rdata);
          if (coef_known[1][99] && rdata !== old_word && rdata !== {16'(lanes[7]), 16'(lanes[6])})
            fail($sformatf("commit cut by presetn left %08h, neither old %08h nor new", rdata, old_word));
          if (rdata === {16'(lanes[7]), 16'(lanes[6])}) begin
            foreach (lanes[i]) coef_mem[1][99][i] = int'($signed(16'(lanes[i])));
            coef_known[1][99] = 1;
          end
          coef_readback(1, 99);
        end
        check_shadow_registers();
      end
    end
    reg_write(A_CTRL, 1);
    configure(0, 3, 11, 5, 6);
    do_update();
    traffic(200);
  endtask

  task automatic run_apb();
    logic [31:0] rdata;
    logic [31:0] value;
    logic err;
    logic [3:0] strb;
    int lanes[8];
    bit accepted;
    logic [15:0] outside[$];

    // reset values
    check_shadow_registers();
    check_rate_idle();
    reg_check(A_IRQ_STATUS, 0);
    reg_check(A_SEQ_CTRL, 32'hFF);

    // read-write fields under random strobes
    for (int k = 0; k < 40; k++) begin
      logic [15:0] addr;
      case ($urandom_range(5))
        0: addr = A_CTRL;
        1: addr = A_CFG_HS;
        2: addr = A_CFG_LS;
        3: addr = A_DET_CFG;
        4: addr = A_TIMEOUT;
        default: addr = A_IRQ_ENABLE;
      endcase
      value = $urandom();
      if ($urandom_range(1))
        value[15:8] = $urandom_range(255, 240);
      strb = $urandom_range(15);
      reg_write(addr, value, strb);
      reg_check(addr, addr == A_CTRL ? reg_ctrl : addr == A_CFG_HS ? reg_cfg[0] : addr == A_CFG_LS ? reg_cfg[1] :
                addr == A_DET_CFG ? reg_det : addr == A_TIMEOUT ? reg_timeout : reg_irq_enable);
    end

    // delays at and past the limit, each field, each rate
    for (int rate = 0; rate < 2; rate++) begin
      reg_write(rate ? A_CFG_LS : A_CFG_HS, 32'h0000_F8F8);
      reg_write(rate ? A_CFG_LS : A_CFG_HS, 32'h0000_00F9);
      reg_write(rate ? A_CFG_LS : A_CFG_HS, 32'h0000_F900);
      reg_write(rate ? A_CFG_LS : A_CFG_HS, 32'h0000_F900, 4'b0010);
      reg_write(rate ? A_CFG_LS : A_CFG_HS, 32'h0000_00FF, 4'b0001);
      reg_check(rate ? A_CFG_LS : A_CFG_HS, 32'h0000_F8F8);
    end

    // read-only and write-only
    apb(1, A_ID, 32'h0, 4'hF, rdata, err);
    reg_check(A_ID, 32'h5243_0100);
    apb(1, A_CORE_STATUS, 32'hFFFF_FFFF, 4'hF, rdata, err);
    reg_write(A_SEQ_CTRL, 32'h0000_0003);
    reg_check(A_SEQ_CTRL, 32'h0000_0003);
    reg_write(A_SEQ_CTRL, 32'h0000_FFFF, 4'b0010);
    reg_check(A_SEQ_CTRL, 32'h0000_0003);

    // outside the map
    outside = '{16'h0030, 16'h0040, 16'h0100, 16'h0FFC, 16'h1000, 16'h1FFC, 16'h3000, 16'h3FFC, 16'h8000,
                16'hC000, 16'hFFFC};
    foreach (outside[i]) begin
      apb_expect(0, outside[i], 0, 0, 1, rdata, err);
      apb_expect(1, outside[i], $urandom(), 4'hF, 1, rdata, err);
    end
    check_shadow_registers();

    // memory round trips on every table and buffer
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 3; k++) begin
        int entry;
        entry = (k == 0) ? 0 : (k == 1) ? 255 : $urandom_range(254, 1);
        foreach (lanes[i]) lanes[i] = int'($urandom_range(65535)) - 32768;
        coef_entry(t, entry, lanes);
        coef_readback(t, entry);
      end
    end
    for (int b = 0; b < 2; b++) begin
      seq_entry(b, 0, {$urandom(), $urandom()}, -1, accepted);
      seq_entry(b, 255, {$urandom(), $urandom()}, -1, accepted);
      pclk_wait(10);
      seq_readback(b, 0);
      seq_readback(b, 255);
    end

    // staging: interleaved entries, stale words, partial strobes
    foreach (lanes[i]) lanes[i] = $urandom_range(65535);
    coef_word(0, 10, 0, $urandom());
    coef_word(0, 10, 1, $urandom());
    coef_word(0, 11, 2, $urandom());
    coef_word(0, 10, 3, $urandom());
    coef_word(0, 10, 3, $urandom());
    coef_word(1, 10, 0, $urandom());
    coef_word(0, 10, 0, $urandom());
    coef_word(0, 10, 1, $urandom());
    coef_word(0, 10, 2, $urandom());
    coef_word(1, 10, 3, $urandom());
    coef_word(0, 12, 0, $urandom());
    coef_word(0, 12, 1, $urandom());
    coef_word(0, 12, 2, $urandom(), -1, 4'b0011);
    coef_word(0, 12, 3, $urandom());
    coef_word(0, 13, 0, $urandom());
    coef_word(0, 14, 0, $urandom());
    coef_word(0, 14, 1, $urandom());
    coef_word(0, 14, 2, $urandom());
    coef_word(0, 14, 3, $urandom());
    coef_word(0, 13, 1, $urandom());
    coef_word(0, 13, 2, $urandom());
    coef_word(0, 13, 3, $urandom());
    for (int e = 10; e <= 14; e++) begin
      coef_readback(0, e);
      coef_readback(1, e);
    end
    seq_word(0, 20, 0, $urandom());
    seq_word(0, 21, 1, $urandom());
    seq_word(0, 20, 1, $urandom());
    seq_word(1, 20, 0, $urandom());
    seq_word(0, 20, 1, $urandom());
    seq_word(0, 22, 0, $urandom(), -1, 4'b0111);
    seq_word(0, 22, 1, $urandom());
    seq_word(0, 23, 0, $urandom());
    seq_word(0, 23, 1, $urandom(), -1, 4'b1110);
    pclk_wait(10);
    for (int e = 20; e <= 23; e++) begin
      seq_readback(0, e);
      seq_readback(1, e);
    end

    // a stream, then accesses while the core is in reset and while it switches
    coef_step_random(1);
    start_stream(4, 6, 9, 1, 0, 0);
    traffic(200);
    rate_same();
    expect_window(KIND_RESET);
    rst_n = 0;
    pclk_wait(3);
    reg_check(A_RATE, {23'b0, 1'b0, 8'b0}, 32'h1F3);
    apb_expect(0, A_CORE_STATUS, 0, 0, 1, rdata, err);
    apb_expect(1, A_UPDATE, 0, 4'hF, 1, rdata, err);
    apb_expect(0, coef_addr(3, 1, 2), 0, 0, 1, rdata, err);
    apb_expect(1, coef_addr(3, 1, 0), 0, 4'hF, ERR_ANY, rdata, err);
    apb_expect(1, coef_addr(3, 1, 1), 0, 4'hF, ERR_ANY, rdata, err);
    apb_expect(1, coef_addr(3, 1, 2), 0, 4'hF, ERR_ANY, rdata, err);
    apb_expect(1, coef_addr(3, 1, 3), 0, 4'hF, 1, rdata, err);
    apb_expect(0, seq_addr(1, 3, 0), 0, 0, 1, rdata, err);
    seq_word(1, 3, 0, 0, ERR_ANY);
    apb_expect(1, seq_addr(1, 3, 1), 0, 4'hF, 1, rdata, err);
    reg_write(A_CTRL, 0);
    reg_check(A_CTRL, 0);
    rst_n = 1;
    phase_settle = 8;
    stage_seq_valid = 0;
    foreach (stage_coef_valid[j]) stage_coef_valid[j] = 0;
    wait_live();
    coef_readback(3, 1);
    seq_readback(1, 3);

    expect_window(KIND_RESTART);
    phase_known = 0;
    reg_write(A_RATE, 1);
    reg_rate_sel = 1;
    apb_expect(0, coef_addr(0, 1, 0), 0, 0, 1, rdata, err);
    apb_expect(0, seq_addr(0, 0, 0), 0, 0, 1, rdata, err);
    apb_expect(1, coef_addr(0, 1, 3), 0, 4'hF, 1, rdata, err);
    begin
      int states_seen;
      wait_switch(states_seen);
    end
    wait_live();
    check_rate_idle();

    // interrupt output follows status and enable
    reg_write(A_IRQ_ENABLE, 32'h7F);
    begin
      logic [31:0] status;
      irq_read(status);
      if (!status[IRQ_SWITCH_DONE])
        fail("SWITCH_DONE not set");
      reg_write(A_IRQ_ENABLE, 32'h7D);
      irq_read(status);
      irq_clear(7'h7F);
      irq_read(status);
      if (status != 0)
        fail($sformatf("IRQ_STATUS %02h after clearing every bit", status));
    end
    traffic(200);
  endtask

  task automatic run_sequence();
    logic [31:0] rdata;
    logic [31:0] status;
    logic err;
    bit accepted;
    int swaps_before;
    int wraps_before;
    int wrap_at;
    int dropped_entry;
    logic [63:0] value;

    coef_step_random(2);
    reg_write(A_SEQ_CTRL, 3);
    seq_load(0, 3, 24, 0);
    pclk_wait(20);
    start_stream(10, 14, 8, 2, 1, 0);

    // wraps without a swap
    wraps_before = wraps_no_swap;
    wait (wraps_no_swap >= wraps_before + 2);
    pclk_align();
    irq_read(status);
    if (!status[IRQ_WRAP_NO_SWAP] || status[IRQ_SWAP_DONE])
      fail($sformatf("IRQ_STATUS %02h after wraps without a swap", status[6:0]));
    irq_clear(7'h10);

    // the running buffer refuses writes, also while the posted queue is full
    seq_entry(0, 1, 64'h1, 1, accepted);
    for (int e = 0; e <= 3; e++) begin
      seq_entry(1, e, {$urandom(), $urandom()}, 0, accepted);
      if (e == 2)
        seq_entry(0, 2, {$urandom(), $urandom()}, 1, accepted);
    end
    pclk_wait(10);
    for (int e = 0; e <= 3; e++)
      seq_readback(1, e);
    wraps_before = wraps_no_swap;

    // posted writes then a swap at once
    for (int e = 0; e <= 3; e++) begin
      value = {make_desc($urandom_range(40, 8), $urandom_range(1)), make_desc($urandom_range(40, 8), 1),
               make_desc($urandom_range(40, 8), 0), make_desc($urandom_range(40, 8), e == 0)};
      seq_entry(1, e, value, -1, accepted);
    end
    swaps_before = swaps_done;
    swap_state = 1;
    swap_start_edge = cyc;
    swap_ack_edge = -1;
    reg_write(A_SEQ_CTRL, 32'h1_0003);
    swap_ack_edge = cyc;

    // a wrap can take the request as soon as it is in the core, so the pending swap and the refusal of a
    // second one are checked only when the next wrap is out of reach of both accesses
    wrap_at = sched_next;
    if (!sched_wrap)
      for (int w = sched_word; w <= sched_last; w++)
        for (int k = (w == sched_word) ? sched_index : 0; k < 4; k++)
          wrap_at += dwell_length(seq_desc(running, w, k));
    if (swaps_done == swaps_before && wrap_at > cyc + 60) begin
      reg_check(A_SEQ_CTRL, 32'h0000_0203, 32'h0001_03FF);
      apb_expect(1, A_SEQ_CTRL, 32'h1_0003, 4'hF, 1, rdata, err);
    end else begin
      reg_read(A_SEQ_CTRL, rdata);
      if (rdata[9:0] !== 10'h203 && !(rdata[9:0] === 10'h103 && swaps_done != swaps_before))
        fail($sformatf("SEQ_CTRL %08h with the swap request at a wrap", rdata));
    end

    // the pending buffer refuses writes up to and after the wrap
    while (swaps_done == swaps_before) begin
      seq_entry(1, $urandom_range(3), {$urandom(), $urandom()}, 1, accepted);
      if (wraps_no_swap > wraps_before + 3) begin
        fail("swap not taken");
        break;
      end
    end
    wrap_at = cyc;
    seq_entry(1, 2, {$urandom(), $urandom()}, 1, accepted);
    seq_readback(1, 2);
    core_wait(150);
    seq_entry(0, 2, {$urandom(), $urandom()}, 0, accepted);
    seq_readback(0, 2);
    irq_read(status);
    if (!status[IRQ_SWAP_DONE])
      fail("SWAP_DONE not set");
    irq_clear(7'h01);
    reg_check(A_SEQ_CTRL, 32'h0000_0103, 32'h0001_03FF);

    // reload the idle buffer and swap back, with the swap request near a wrap
    seq_load(0, 3, 24, 0);
    pclk_wait(10);
    wraps_before = wraps_no_swap + swaps_done;
    wait (wraps_no_swap + swaps_done != wraps_before);
    core_wait(int'(dwell_length(seq_desc(1, 0, 0))) - 6 + $urandom_range(3));
    swaps_before = swaps_done;
    swap_state = 1;
    swap_start_edge = cyc;
    swap_ack_edge = -1;
    reg_write(A_SEQ_CTRL, 32'h1_0003);
    swap_ack_edge = cyc;
    wait (swaps_done != swaps_before);
    pclk_align();
    core_wait(300);

    // writes to the buffer that has just stopped running, right at the wrap
    swaps_before = swaps_done;
    swap_state = 1;
    swap_start_edge = cyc;
    swap_ack_edge = -1;
    reg_write(A_SEQ_CTRL, 32'h1_0003);
    swap_ack_edge = cyc;
    dropped_entry = -1;
    wait (sched_word == 3 && sched_index == 3);
    pclk_align();
    for (int k = 0; k < 12; k++) begin
      apb(1, seq_addr(0, 1, 0), 32'h1234_0008, 4'hF, rdata, err);
      apb(1, seq_addr(0, 1, 1), 32'h8008_0010, 4'hF, rdata, err);
      if (!err) begin
        seq_mem[0][1] = 64'h8008_0010_1234_0008;
        dropped_entry = 1;
        if (swaps_done == swaps_before)
          dropped_entry = 2;
        break;
      end
      if (swaps_done != swaps_before && cyc > wrap_edge_last + 200)
        fail("write to the idle buffer refused long after the swap");
    end
    wait (swaps_done != swaps_before);
    core_wait(200);
    if (dropped_entry > 0) begin
      reg_read(seq_addr(0, 1, 1), rdata);
      irq_read(status);
      if (rdata === 32'h8008_0010 && status[IRQ_DROPPED])
        fail("SEQ_WRITE_DROPPED set but the write landed");
      if (rdata !== 32'h8008_0010 && !status[IRQ_DROPPED])
        fail("write accepted around the wrap neither landed nor was reported dropped");
      if (rdata !== 32'h8008_0010)
        seq_known[0][1] = 0;
      irq_clear(7'h40);
    end
    check_status_bits();
    check_shadow_registers();
  endtask

  task automatic run_detector();
    int steps[5];
    int sign_err;
    logic [63:0] value;
    bit accepted;
    steps = '{0, 64, 128, 192, 255};
    data_mode = DATA_CORRELATED;

    // alternating phases so that every boundary carries information
    reg_write(A_SEQ_CTRL, 3);
    for (int e = 0; e <= 3; e++) begin
      for (int k = 0; k < 4; k++)
        value[16 * k +: 16] = make_desc($urandom_range(30, 14), k[0]);
      seq_entry(0, e, value, -1, accepted);
    end
    pclk_wait(20);
    foreach (steps[i]) coef_step_tracking(steps[i]);
    reg_write(A_DET_CFG, {10'b0, 6'd8, 4'b0, 8'd1, 2'b0, 2'($urandom_range(3, 1))});
    reg_write(A_CTRL, 32'h3);

    // the plant lands two samples off, alternately late and early
    foreach (steps[i]) begin
      int delay;
      sign_err = (i % 2) ? -2 : 2;
      plant_err = sign_err;
      delay = $urandom_range(30);
      configure(0, delay, delay, steps[i], $urandom_range(30, 8));
      reg_write(A_DET_CFG, {10'b0, 6'd8, 4'b0, 8'd1, 2'b0, 2'($urandom_range(3, 1))});
      core_reset();
      set_plant_loop(core_cfg_now(0));
      wait_live();
      traffic(1200);
      check_corr(sign_err);
    end

    // clamp at CORR_MAX
    reg_write(A_DET_CFG, {10'b0, 6'd1, 4'b0, 8'd1, 2'b0, 2'd1});
    core_reset();
    set_plant_loop(core_cfg_now(0));
    wait_live();
    traffic(1000);
    check_corr(1);
    check_status_bits();

    // a -1 correction right after an 8-sample dwell lands on a pointer already passed
    for (int w = 1; w <= 3; w++) begin
      reg_write(A_SEQ_CTRL, 0);
      value = {make_desc(20, 1), make_desc(w + 11, 1), make_desc(8, 0), make_desc(24, 0)};
      reg_write(A_CTRL, 32'h2);
      core_reset();
      wait_live();
      seq_entry(0, 0, value, -1, accepted);
      pclk_wait(20);
      reg_write(A_CTRL, 32'h3);
      reg_write(A_DET_CFG, {10'b0, 6'd8, 4'b0, 8'd1, 2'b0, 2'(w)});
      plant_err = -1;
      configure(0, 4, 4, 0, 10);
      core_reset();
      set_plant_loop(core_cfg_now(0));
      wait_live();
      traffic(60);
      if (model.late_outside == 0)
        fail("bench setup: the forced correction did not give a late boundary");
      check_status_bits();
      check_corr(-1);
    end

    // the correction is kept across an update
    sign_err = 2;
    plant_err = 2;
    reg_write(A_DET_CFG, {10'b0, 6'd8, 4'b0, 8'd2, 2'b0, 2'd2});
    configure(0, 6, 6, 64, 12);
    core_reset();
    set_plant_loop(core_cfg_now(0));
    wait_live();
    traffic(1500);
    check_corr(2);
    configure(0, 9, 9, 128, 12);
    do_update();
    traffic(600);
    check_corr(2);

    // THRESH 12: one step per twelve decisions, read while it climbs, then kept over an update
    plant_err = 5;
    reg_write(A_DET_CFG, {10'b0, 6'd8, 4'b0, 8'd12, 2'b0, 2'd1});
    configure(0, 5, 5, 192, 10);
    core_reset();
    set_plant_loop(core_cfg_now(0));
    wait_live();
    for (int k = 0; k < 10; k++) begin
      traffic(250);
      check_corr_live();
    end
    if (model.corr < 2)
      fail($sformatf("bench setup: correction %0d after the THRESH 12 phase", model.corr));
    configure(0, 3, 20, 192, 10);
    do_update();
    traffic(400);
    check_corr_live();

    // clamp at a CORR_MAX of 9
    plant_err = 11;
    reg_write(A_DET_CFG, {10'b0, 6'd9, 4'b0, 8'd1, 2'b0, 2'd1});
    configure(0, 6, 6, 255, 14);
    core_reset();
    set_plant_loop(core_cfg_now(0));
    wait_live();
    traffic(1500);
    check_corr(9);

    start_cycle_runs();

    // an 8-sample first dwell puts the second boundary one beat after the first valid beat, so the early window
    // of WINDOW 2 or 3 still holds flushed beats and the boundary must not be used
    for (int w = 2; w <= 3; w++) begin
      reg_write(A_CTRL, 32'h2);
      core_reset();
      wait_live();
      reg_write(A_SEQ_CTRL, 0);
      value = {make_desc(16, 1), make_desc(16, 0), make_desc(16, 1), make_desc(8, 0)};
      seq_entry(0, 0, value, -1, accepted);
      pclk_wait(20);
      reg_write(A_CTRL, 32'h3);
      reg_write(A_DET_CFG, {10'b0, 6'd8, 4'b0, 8'd1, 2'b0, 2'(w)});
      plant_err = 3;
      configure(0, 4, 4, 0, 10);
      core_reset();
      set_plant_loop(core_cfg_now(0));
      wait_live();
      traffic(400);
      check_corr(3);
      check_status_bits();
    end

    plant_err = 0;
    data_mode = DATA_RANDOM;
  endtask

  // update aim. An UPDATE request leaves on a pclk edge a fixed number of edges after the call, and the update starts
  // a fixed number of core cycles after the first rising core edge that follows. That number of edges is not known
  // here, so every choice from 1 to AIM_EDGES that fits the starts seen so far is kept, and a start is predicted only
  // where all of them agree. While pclk is not a whole number of core cycles the edge that takes the request moves
  // from one pclk edge to the next, so a latency counted in core cycles does not carry over from one update to another
  localparam int AIM_EDGES = 8;
  localparam real AIM_TICKS_PER_NS = 10000.0;
  int aim_dwell = 0;

  // aim at detector events, by their forecast at the predicted start
  localparam int AIM_PHASE = 0;
  localparam int AIM_STEP = 1;
  localparam int AIM_THRESH = 2;
  localparam int AIM_FORECAST = 1200;
  int aim_want = AIM_PHASE;
  bit [15:0] aim_open = '0;
  bit aim_blind = 0;
  bit aim_lowering = 0;
  int aim_sign = 1;
  int fc_last = -1;
  int fc_acc_start = 0;
  int fc_corr_start = 0;
  int fc_step_start = -1;
  bit aim_out[AIM_EDGES] = '{default: 0};
  bit aim_known[AIM_EDGES] = '{default: 0};
  int aim_offset[AIM_EDGES] = '{default: 0};
  longint aim_pclk_time = 0;
  longint aim_pclk_period = 0;

  always @(posedge pclk) begin
    aim_pclk_period = aim_ticks($realtime) - aim_pclk_time;
    aim_pclk_time = aim_ticks($realtime);
  end

  function automatic longint aim_ticks(realtime at);
    return longint'(at * AIM_TICKS_PER_NS);
  endfunction

  function automatic longint aim_gcd(longint a, longint b);
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // tries for a number of phases: one each, and one for each launch edge that a miss can rule out
  function automatic int aim_tries(int phases);
    return phases + AIM_EDGES - 1;
  endfunction

  // dwell grid of the running sequence
  int aim_hop_last;
  int aim_hop_next;
  int aim_loop;
  int aim_offsets[$];
  int aim_lengths[$];

  function automatic bit aim_grid();
    int word;
    int index;
    if (!sched_on || sb_state != LIVE || window_expected || swap_state != 0 || hop_log_edge.size() == 0)
      return 0;
    aim_hop_last = hop_log_edge[$];
    aim_hop_next = sched_next;
    aim_offsets.delete();
    aim_lengths.delete();
    aim_loop = 0;
    word = sched_word;
    index = sched_index;
    do begin
      aim_offsets.push_back(aim_loop);
      aim_lengths.push_back(dwell_length(seq_desc(running, word, index)));
      aim_loop += aim_lengths[$];
      index++;
      if (index == 4) begin
        index = 0;
        word = (word >= sched_last) ? 0 : word + 1;
      end
    end while (word != sched_word || index != sched_index);
    return 1;
  endfunction

  // phase and dwell length at a cycle
  function automatic int aim_phase(int at, output int length);
    int offset;
    if (at < aim_hop_next) begin
      length = aim_hop_next - aim_hop_last;
      return at - aim_hop_last;
    end
    offset = (at - aim_hop_next) % aim_loop;
    for (int i = aim_offsets.size() - 1; i > 0; i--)
      if (offset >= aim_offsets[i]) begin
        length = aim_lengths[i];
        return offset - aim_offsets[i];
      end
    length = aim_lengths[0];
    return offset;
  endfunction

  // cycle count at the first falling edge after the rising edge that takes a launch, -1 on a tie
  function automatic int aim_edge(longint launch, int ref_cycle, longint ref_time, longint period);
    longint gap;
    gap = launch + period / 2 - ref_time;
    if (gap % period == 0)
      return -1;
    return ref_cycle + int'(gap / period) + 1;
  endfunction

  // starts that the launch edges in play give
  function automatic void aim_predict(longint edge_time, int ref_cycle, longint ref_time, longint pclk_period,
                                      longint core_period, output bit agreed, output int start, output int count,
                                      output int starts[AIM_EDGES]);
    count = 0;
    agreed = 1;
    start = -1;
    for (int m = 0; m < AIM_EDGES; m++) begin
      int edge_cycle;
      if (aim_out[m])
        continue;
      edge_cycle = aim_edge(edge_time + (m + 1) * pclk_period, ref_cycle, ref_time, core_period);
      if (!aim_known[m] || edge_cycle < 0) begin
        agreed = 0;
        continue;
      end
      starts[count] = edge_cycle + aim_offset[m];
      if (count > 0 && starts[count] != start)
        agreed = 0;
      start = starts[count];
      count++;
    end
    if (count == 0)
      agreed = 0;
  endfunction

  // rule out launch edges that miss the start just seen. A request can also wait behind a transfer already in the
  // crossing (after a core reset, for one) and then fits none of them, so they are learnt again from that start
  function automatic void aim_learn(longint edge_time, int ref_cycle, longint ref_time, longint pclk_period,
                                    longint core_period);
    int edge_cycle[AIM_EDGES];
    int alive;
    alive = 0;
    for (int m = 0; m < AIM_EDGES; m++) begin
      edge_cycle[m] = aim_edge(edge_time + (m + 1) * pclk_period, ref_cycle, ref_time, core_period);
      if (!aim_out[m] && aim_known[m] && edge_cycle[m] >= 0 && last_start - edge_cycle[m] != aim_offset[m])
        aim_out[m] = 1;
      alive += !aim_out[m];
    end
    if (alive == 0) begin
      aim_out = '{default: 0};
      aim_known = '{default: 0};
    end
    for (int m = 0; m < AIM_EDGES; m++)
      if (!aim_out[m] && !aim_known[m] && edge_cycle[m] >= 0) begin
        aim_known[m] = 1;
        aim_offset[m] = last_start - edge_cycle[m];
      end
  endfunction

  // an UPDATE whose start cycle falls at a phase of a dwell (any when -1) of length aim_dwell (any when 0); reached
  // is the phase where it started, or -1 in a dwell of another length. The look-ahead spans the core period over the
  // greatest common divisor of the two periods (pclk edges until the launch meets the core clock at the same point
  // again) times one pass of the sequence in core cycles, after which the starts repeat, so a phase not found there
  // cannot be reached. An agreed start is waited for over one pass of the sequence in pclk edges at most; past that,
  // or without one, the first edge where some launch edge would hit is taken, and the start seen rules out at least
  // one of them
  task automatic update_in_dwell(int phase, output int reached);
    longint pclk_period;
    longint core_period;
    longint ref_time;
    int ref_cycle;
    int length;
    bit grid;
    grid = aim_grid();
    pclk_period = aim_pclk_period;
    core_period = aim_ticks(2.0 * (rate_active ? ls_half : hs_half));
    if (phase >= 0 && !grid)
      fail("bench setup: aimed UPDATE without a running sequence");
    if (phase >= 0 && grid) begin
      longint horizon;
      int chosen;
      int guess;
      int chosen_start;
      int guess_start;
      chosen = -1;
      guess = -1;
      chosen_start = -1;
      guess_start = -1;
      horizon = longint'(core_period / aim_gcd(pclk_period, core_period)) * aim_loop;
      if (aim_want != AIM_PHASE) begin
        aim_forecast(cyc + AIM_FORECAST);
        horizon = longint'(AIM_FORECAST) * core_period / pclk_period;
      end
      for (longint n = 0; n < horizon && chosen < 0; n++) begin
        bit agreed;
        int start;
        int count;
        int starts[AIM_EDGES];
        aim_predict(aim_pclk_time + n * pclk_period, cyc, aim_ticks(cyc_time), pclk_period, core_period, agreed,
                    start, count, starts);
        for (int i = 0; i < count; i++)
          if (aim_fits(starts[i], phase)) begin
            if (agreed) begin
              chosen = int'(n);
              chosen_start = starts[i];
            end else if (guess < 0) begin
              guess = int'(n);
              guess_start = starts[i];
            end
          end
      end
      if (guess >= 0 && (chosen < 0 || chosen > aim_loop)) begin
        chosen = guess;
        chosen_start = guess_start;
      end
      if (chosen < 0)
        chosen = 0;

      // a turn wanted at edge S + 1 - i of this update; S is last_start + 1 in the bench's count
      if (turn_before_start >= 0 && chosen_start >= 0)
        turn_at = chosen_start + 2 - turn_before_start;
      if (chosen > 0)
        pclk_wait(chosen);
    end
    ref_cycle = cyc;
    ref_time = aim_ticks(cyc_time);
    begin
      longint edge_time;
      edge_time = aim_pclk_time;
      do_update();
      aim_learn(edge_time, ref_cycle, ref_time, pclk_period, core_period);
    end
    reached = grid ? aim_phase(last_start, length) : -1;
    if (aim_dwell != 0 && length != aim_dwell)
      reached = -1;
  endtask

  // four dwells of alternating phase, from a core reset with the detector off. The last dwell is lengthened until a
  // pass of the sequence is prime to 10 and 11 core cycles, the pclk period at the two grades, so that start cycles
  // launched on consecutive pclk edges reach every cycle of the pass
  task automatic start_sequence(int length);
    logic [63:0] value;
    bit accepted;
    int last;
    last = length;
    while (aim_gcd(3 * length + last, 110) != 1)
      last++;
    reg_write(A_CTRL, 32'h2);
    core_reset();
    wait_live();
    reg_write(A_SEQ_CTRL, 0);
    value = {make_desc(last, 1), make_desc(length, 0), make_desc(length, 1), make_desc(length, 0)};
    seq_entry(0, 0, value, -1, accepted);
    pclk_wait(20);
    reg_write(A_CTRL, 32'h3);
  endtask

  // detector forecast up to edge last, from the hops seen and the dwell grid. Hops to come take plant_err, or the
  // drift from it, as the monitor will
  function automatic void aim_forecast(int last);
    int hops[$];
    int switches[$];
    int error;
    int drift_step;
    int at;
    int index;
    hops = plant_hop;
    switches = plant_switch;
    error = plant_err;
    drift_step = plant_drift_step;
    at = aim_hop_next;
    index = 0;
    while (at <= last) begin
      if (plant_drift != 0) begin
        if (error + drift_step > plant_drift || error + drift_step < -plant_drift)
          drift_step = -drift_step;
        error += drift_step;
      end
      hops.push_back(at);
      switches.push_back(at + plant_loop + error);
      at += aim_lengths[index];
      index = (index + 1) % aim_lengths.size();
    end
    model.forecast(hops, switches, aim_hop_next, last, aim_blind);
    fc_last = last;
    fc_acc_start = model.acc;
    fc_corr_start = model.corr;
    fc_step_start = model.step_edge;
  endfunction

  // what an update reached at edge S, from the registers before S, the decision added at S and the last step:
  // the step at S + 1 - i gives i, a THRESH update gives 2 (sign < 0) + decision at S when lowered with the
  // accumulator at 2 sign, and 4 + decision at S when raised with the accumulator at 0, or 6 when that decision
  // steps towards 0 from beyond the new CORR_MAX, which clamps at S + 1 after the step
  function automatic int aim_outcome(int s_edge, int corr_before, int acc_before, bit present, int decision,
                                     int last_step);
    int limit;
    int back;
    case (aim_want)
      AIM_STEP: begin
        back = s_edge + 1 - last_step;
        return (last_step >= 0 && back >= 0 && back < 16) ? back : -1;
      end
      AIM_THRESH: begin
        if (aim_lowering) begin
          if (acc_before != 2 * aim_sign || (present && decision != aim_sign))
            return -1;
          return 2 * (aim_sign < 0) + present;
        end
        if (acc_before != 0 || (present && decision == 0))
          return -1;
        limit = core_cfg_now(rate_active).corr_max;
        if (present && (corr_before > limit && decision < 0 || corr_before < -limit && decision > 0))
          return 6;
        return 4 + present;
      end
      default: return -1;
    endcase
  endfunction

  function automatic int start_outcome();
    return aim_outcome(last_start + 1, start_corr, start_acc, start_decision_edge == last_start + 1, start_decision,
                       start_step_edge);
  endfunction

  // a predicted start fits the phase, or an outcome still open in the forecast
  function automatic bit aim_fits(int start, int phase);
    int length;
    int s_edge;
    int acc_before;
    bit present;
    int decision;
    int last_step;
    int corr_before;
    int code;
    if (aim_want == AIM_PHASE)
      return aim_phase(start, length) == phase && (aim_dwell == 0 || length == aim_dwell);
    s_edge = start + 1;
    if (s_edge > fc_last)
      return 0;
    acc_before = fc_acc_start;
    corr_before = fc_corr_start;
    present = 0;
    decision = 0;
    last_step = fc_step_start;
    foreach (model.fc_add[i]) begin
      if (model.fc_add[i] > s_edge)
        break;
      // registers after edge S - 1: a sum added there is not yet cleared, and a step shows one edge after its add
      if (model.fc_add[i] == s_edge - 1)
        acc_before = model.fc_sum[i];
      else if (model.fc_add[i] < s_edge)
        acc_before = model.fc_acc[i];
      if (model.fc_add[i] <= s_edge - 2)
        corr_before = model.fc_corr_after[i];
      if (model.fc_add[i] == s_edge) begin
        present = 1;
        decision = model.fc_decision[i];
      end
      if (model.fc_step[i])
        last_step = model.fc_add[i] + 1;
    end
    code = aim_outcome(s_edge, corr_before, acc_before, present, decision, last_step);
    return code >= 0 && aim_open[code];
  endfunction

  // aimed updates until the event has fallen on every edge from S + 1 back over one dwell (S + 1 - length), and S on
  // every dwell phase. The event is the last step of the old configuration, or with turn the turn of the plant error
  // between +3 and -3. Each update aims at a phase still missing, then at a step still missing in the forecast, or
  // places the turn against the start that it predicts. With random data (blind) a forecast boundary steps only when
  // its decision is not 0, so some tries miss
  task automatic step_sweep(string name, int length, bit turn, bit blind);
    int reached;
    int tries;
    int phase;
    int rel;
    bit [15:0] phases_at;
    bit [15:0] steps_at;
    bit [15:0] phases_all;
    bit [15:0] steps_all;
    phases_all = (16'd1 << length) - 1;
    steps_all = (16'd1 << (length + 1)) - 1;
    phases_at = '0;
    steps_at = '0;
    // the phases first, each aimed, then the steps, which a settled loop offers now and then and random data steps
    // at a forecast boundary only with a decision that is not 0, so that a blind run has twice the tries
    tries = aim_tries(length) + (blind ? 6 : 3) * aim_tries(length + 1);
    aim_dwell = length;
    aim_blind = blind;
    update_in_dwell(-1, reached);
    for (int k = 0; k < tries && (phases_at != phases_all || steps_at != steps_all); k++) begin

      // a settled loop repeats its steps at the same cycles after each start, so the wait varies
      traffic(30 + $urandom_range(26));
      phase = 0;
      if (phases_at != phases_all) begin
        while (phases_at[phase])
          phase++;
      end else if (!turn) begin
        aim_want = AIM_STEP;
        aim_open = steps_all & ~steps_at;
      end
      if (turn) begin
        turn_before_start = 0;
        while (steps_at[turn_before_start] && turn_before_start < length)
          turn_before_start++;
        turn_to = (plant_err > 0) ? -3 : 3;
        turn_seen = -1;
      end
      update_in_dwell(phase, reached);
      aim_want = AIM_PHASE;
      turn_before_start = -1;
      turn_at = -1;
      if (reached >= 0)
        phases_at[reached] = 1;
      rel = turn ? turn_seen - (last_start + 1) : start_step_edge - (last_start + 1);
      if ((turn ? turn_seen : start_step_edge) >= 0 && rel <= 1 && rel >= 1 - length)
        steps_at[1 - rel] = 1;
      if (trace)
        $display("[%0t] %s: start %0d at phase %0d, %s at S + %0d, decision at S + %0d, correction %0d", $realtime,
                 name, last_start, reached, turn ? "turn" : "last step", rel, start_decision_edge - last_start - 1,
                 model.corr);
      check_corr_live();
    end

    // with turn, more updates aimed at the last step of the old configuration over the same range, with the plant
    // error turned before each as in the sweep of release 2.1, so that the correction still moves at the update. A
    // step left unreached here fails nothing; the turns above are the run's range
    if (turn) begin
      bit [15:0] last_steps;
      last_steps = '0;
      for (int k = 0; k < 3 * aim_tries(length + 1) && last_steps != steps_all; k++) begin
        plant_err = (plant_err > 0) ? -3 : 3;
        traffic(30 + $urandom_range(26));
        aim_want = AIM_STEP;
        aim_open = steps_all & ~last_steps;
        update_in_dwell(0, reached);
        aim_want = AIM_PHASE;
        rel = start_step_edge - (last_start + 1);
        if (start_step_edge >= 0 && rel <= 1 && rel >= 1 - length)
          last_steps[1 - rel] = 1;
        check_corr_live();
      end
      $display("[%0t] %s: last steps at S + 1 - i for i in %b", $realtime, name, last_steps & steps_all);
    end
    aim_dwell = 0;
    aim_blind = 0;
    if (phases_at != phases_all || steps_at != steps_all)
      fail($sformatf("bench setup: %s updates reached the dwell phases %b and %s at S + 1 - i for i in %b", name,
                     phases_at & phases_all, turn ? "turns" : "last steps", steps_at & steps_all));
  endtask

  // THRESH lowered from 3 to 1 by an update with the accumulator at +2 or -2 before edge S, with and without the
  // decision that reaches the old THRESH added at S, and raised back to 3 with and without a decision at S. The
  // correction rests at the old CORR_MAX of 2 against a plant error of 3 samples, so that every boundary decides the
  // same way and the accumulator counts 1, 2, 0. The lowered configuration has a CORR_MAX of 8, so that a step that
  // the old one would clamp shows in the correction
  task automatic thresh_sweep(int window);
    int reached;
    int tries;
    int code;
    bit [6:0] open;
    open = 7'h7F;
    tries = 3 * aim_tries(7);
    for (int k = 0; k < tries && open != 0; k++) begin
      aim_sign = (open[1:0] != 0 || open[3:2] == 0) ? 1 : -1;

      // 3 to 1 from the clamp
      plant_err = 3 * aim_sign;
      for (int wait_cycles = 0; wait_cycles < 2000 && model.corr != 2 * aim_sign; wait_cycles += 20)
        traffic(20);
      traffic(60);
      reg_write(A_DET_CFG, {10'b0, 6'd8, 4'b0, 8'd1, 2'b0, 2'(window)});
      aim_want = AIM_THRESH;
      aim_lowering = 1;
      aim_open = 16'(open[3:0]);
      update_in_dwell(0, reached);
      code = start_outcome();
      if (code >= 0)
        open[code] = 0;
      if (trace)
        $display("[%0t] THRESH 3 to 1: start %0d, accumulator %0d, decision %0d at S + %0d, correction %0d", $realtime,
                 last_start, start_acc, start_decision, start_decision_edge - last_start - 1, model.corr);
      check_corr_live();

      // 1 to 3 while the correction swings about the plant error
      traffic(40);
      reg_write(A_DET_CFG, {10'b0, 6'd2, 4'b0, 8'd3, 2'b0, 2'(window)});
      aim_lowering = 0;
      aim_open = 16'(open & 7'h70);
      update_in_dwell(0, reached);
      code = start_outcome();
      if (code >= 0)
        open[code] = 0;
      aim_want = AIM_PHASE;
      if (trace)
        $display("[%0t] THRESH 1 to 3: start %0d, accumulator %0d, decision %0d at S + %0d, correction %0d", $realtime,
                 last_start, start_acc, start_decision, start_decision_edge - last_start - 1, model.corr);
      check_corr_live();
    end
    if (open != 0)
      fail($sformatf("bench setup: THRESH updates left open %b (3 to 1 at +2 without and with a decision at S, the same at -2, 1 to 3 without one, with one, with one that the new CORR_MAX clamps)",
                     open));
  endtask

  // updates whose start cycle meets the detector's last decisions of the old configuration
  task automatic start_cycle_runs();
    int window;
    bit [3:0] runs;

    // +start_runs picks some of the four runs, so that each can be judged alone
    if (!$value$plusargs("start_runs=%b", runs))
      runs = 4'b1111;

    // THRESH 1 from the core reset on, with a plant error that drifts a sample a dwell
    if (runs[0]) begin
      start_sequence(8);
      reg_write(A_DET_CFG, {10'b0, 6'd8, 4'b0, 8'd1, 2'b0, 2'($urandom_range(3, 1))});
      plant_err = 0;
      plant_drift = 4;
      configure(0, 4, 4, 0, 10);
      core_reset();
      set_plant_loop(core_cfg_now(0));
      wait_live();
      step_sweep("THRESH 1", 8, 0, 0);
      plant_drift = 0;
      check_status_bits();
    end

    // WINDOW 3 with random data, so that decisions of either sign come at random
    if (runs[1]) begin
      start_sequence(9);
      reg_write(A_DET_CFG, {10'b0, 6'd8, 4'b0, 8'd1, 2'b0, 2'd3});
      data_mode = DATA_RANDOM;
      plant_err = 3;
      configure(0, 4, 4, 0, 10);
      core_reset();
      set_plant_loop(core_cfg_now(0));
      wait_live();
      step_sweep("random data", 9, 0, 1);
      data_mode = DATA_CORRELATED;
      check_status_bits();
    end

    // THRESH lowered and raised with the accumulator away from 0
    if (runs[2]) begin
      window = $urandom_range(3, 1);
      start_sequence(9);
      reg_write(A_DET_CFG, {10'b0, 6'd2, 4'b0, 8'd3, 2'b0, 2'(window)});
      plant_err = 3;
      configure(0, 4, 4, 0, 10);
      core_reset();
      set_plant_loop(core_cfg_now(0));
      wait_live();
      thresh_sweep(window);
      check_status_bits();
    end

    // WINDOW 3, THRESH 3, the plant error turned between +3 and -3 before each update
    if (runs[3]) begin
      start_sequence(9);
      reg_write(A_DET_CFG, {10'b0, 6'd8, 4'b0, 8'd3, 2'b0, 2'd3});
      plant_err = 3;
      configure(0, 4, 4, 0, 10);
      core_reset();
      set_plant_loop(core_cfg_now(0));
      wait_live();
      step_sweep("turned plant error", 9, 1, 0);
      check_status_bits();
    end
    plant_err = 0;
  endtask

  task automatic run_delay();
    int delays[6];
    logic [63:0] value;
    bit accepted;
    delays = '{0, 1, 2, 3, 248, 7};
    coef_step_random(33);
    start_stream(0, 0, 0, 33, 1, 0, 16);
    traffic(200);

    // short, long and refused delays on each band
    foreach (delays[i]) begin
      configure(0, delays[i], delays[(i + 3) % 6], 33, $urandom_range(10));
      do_update();
      traffic(delays[i] + 150);
      configure(0, delays[(i + 2) % 6], delays[i], 33, $urandom_range(10));
      do_update();
      traffic(delays[i] + 150);
    end
    reg_write(A_CFG_HS, {2'b0, 6'd3, 8'd33, 8'd249, 8'd0});
    reg_write(A_CFG_HS, {2'b0, 6'd3, 8'd33, 8'd0, 8'd249});
    check_status_bits();

    // full scale in both dwell signs
    data_mode = DATA_FULL_SCALE;
    configure(0, 5, 9, 33, 6);
    do_update();
    traffic(600);
    data_mode = DATA_RANDOM;

    // delay decreases of 1 and 7 at each phase of an 8-sample dwell. Each start cycle is followed by one 9-sample
    // dwell, so that the 8-sample grid lies an odd number of cycles from it on every second pass: at 1.0 GHz start
    // cycles lie whole pclk periods apart, and a grid anchored on them alone offers only even phases
    reg_write(A_CTRL, 0);
    do_update();
    reg_write(A_SEQ_CTRL, 1);
    for (int e = 0; e <= 1; e++) begin
      for (int k = 0; k < 4; k++)
        value[16 * k +: 16] = make_desc((e == 0 && k == 0) ? 9 : 8, k[0] ^ e[0]);
      seq_entry(0, e, value, -1, accepted);
    end
    pclk_wait(20);
    reg_write(A_CTRL, 1);
    aim_dwell = 8;
    for (int drop = 0; drop < 2; drop++) begin
      logic [7:0] dropped_at;
      dropped_at = '0;
      for (int k = 0; k < aim_tries(8) && dropped_at != 8'hFF; k++) begin
        int phase;
        int reached;
        phase = 0;
        while (dropped_at[phase])
          phase++;
        configure(0, 12, 20, 33, 9);
        update_in_dwell(-1, reached);
        traffic(40);
        configure(0, 12, drop ? 13 : 19, 33, 9);
        update_in_dwell(phase, reached);
        if (reached >= 0)
          dropped_at[reached] = 1;
        traffic(60);
      end
      if (dropped_at != 8'hFF)
        fail($sformatf("bench setup: delay decrease of %0d reached the 8-sample dwell phases %b", drop ? 7 : 1,
                       dropped_at));
    end
    aim_dwell = 0;
    check_status_bits();

    // delay raises of 1 and 7 on each band, each followed by the decrease back, with the start cycle at every
    // phase of a 9-sample dwell and the band changed setting the window length
    reg_write(A_CTRL, 0);
    do_update();
    reg_write(A_SEQ_CTRL, 0);
    value = {make_desc(9, 0), make_desc(9, 1), make_desc(9, 0), make_desc(9, 1)};
    seq_entry(0, 0, value, -1, accepted);
    pclk_wait(20);
    reg_write(A_CTRL, 1);
    for (int band = 0; band < 2; band++) begin
      for (int raise = 1; raise <= 7; raise += 6) begin
        int delay_lo;
        int delay_hi;
        int phase;
        int reached;
        logic [8:0] raised_at;
        logic [8:0] lowered_at;
        delay_lo = band ? 12 : 40;
        delay_hi = 20;
        raised_at = '0;
        lowered_at = '0;
        configure(0, delay_lo, delay_hi, 33, 9);
        update_in_dwell(-1, reached);
        for (int k = 0; k < aim_tries(9) && (raised_at & lowered_at) != 9'h1FF; k++) begin
          phase = 0;
          while (raised_at[phase] && lowered_at[phase])
            phase++;
          traffic(20);
          configure(0, band ? delay_lo : delay_lo + raise, band ? delay_hi + raise : delay_hi, 33, 9);
          update_in_dwell(phase, reached);
          raised_at[reached] = 1;
          traffic(40);
          configure(0, delay_lo, delay_hi, 33, 9);
          update_in_dwell(phase, reached);
          lowered_at[reached] = 1;
        end
        if ((raised_at & lowered_at) != 9'h1FF)
          fail($sformatf("bench setup: delay change of %0d on band %0d reached the dwell phases %b up and %b down",
                         raise, band, raised_at, lowered_at));
      end
    end
    check_status_bits();
  endtask

  // SWAP_PENDING reads 1 exactly while RUNNING still shows the buffer that ran when the swap was requested
  task automatic check_swap_status(int from);
    logic [31:0] rdata;
    reg_read(A_SEQ_CTRL, rdata);
    if (rdata[9] !== (rdata[8] == from[0]))
      fail($sformatf("SEQ_CTRL %08h after a swap from buffer %0d: RUNNING %0d with SWAP_PENDING %0d", rdata, from,
                     rdata[8], rdata[9]));
  endtask

  // SWAP requests that reach the core a few cycles before the wrap, in both directions
  // with no other event in flight, a wrap without a swap reaches irq within 5 pclk cycles
  task automatic check_irq_latency();
    int seen;
    realtime latency;
    irq_clear(7'h7F);
    reg_write(A_IRQ_ENABLE, 32'(1 << IRQ_WRAP_NO_SWAP));
    for (int k = 0; k < 6; k++) begin
      seen = wraps_no_swap;
      wait (wraps_no_swap != seen);
      #100ns;
      irq_clear(7'(1 << IRQ_WRAP_NO_SWAP));
      if (irq !== 1'b0)
        fail("irq still high after IRQ_STATUS was cleared");
      seen = wraps_no_swap;
      wait (wraps_no_swap != seen);
      wrap_seen_at = $realtime;
      for (int t = 0; t < 200 && irq !== 1'b1; t++)
        #1ns;
      latency = irq_rise_at - wrap_seen_at;
      if (trace)
        $display("[%0t] irq %0t after the wrap without a swap", $realtime, latency);
      if (irq !== 1'b1 || latency > IRQ_LATENCY_NS)
        fail($sformatf("irq %b, rose %0t after the wrap without a swap, at most %0t allowed", irq, latency,
                       IRQ_LATENCY_NS));
    end
    reg_write(A_IRQ_ENABLE, 0);
    irq_clear(7'h7F);
  endtask

  task automatic run_swap_wrap();
    bit accepted;
    int hits[2];
    int from;
    int ahead;
    int wrap_at;
    int swaps_before;
    int answered;
    bit taken;

    // a long last dwell makes the wrap predictable, and the first phases differ so that the bench can tell the buffers
    coef_step_random(4);
    reg_write(A_SEQ_CTRL, 0);
    seq_entry(0, 0, {make_desc(160, 1), make_desc(12, 0), make_desc(10, 1), make_desc(9, 0)}, -1, accepted);
    seq_entry(1, 0, {make_desc(160, 0), make_desc(11, 1), make_desc(10, 0), make_desc(9, 1)}, -1, accepted);
    pclk_wait(20);
    start_stream(6, 10, 8, 4, 1, 0);

    hits = '{0, 0};
    for (int k = 0; k < 24 && (hits[0] < 2 || hits[1] < 2); k++) begin
      from = running;
      wait (sched_on && sched_wrap && sched_next - cyc > 100);
      wrap_at = sched_next;
      ahead = 30 + 2 * (k % 4);
      pclk_align();
      while (wrap_at - cyc > ahead)
        pclk_wait(1);

      swaps_before = swaps_done;
      swap_state = 1;
      swap_start_edge = cyc;
      swap_ack_edge = -1;
      reg_write(A_SEQ_CTRL, 32'h1_0000);
      answered = cyc;
      swap_ack_edge = cyc;
      taken = (swaps_done != swaps_before) && (wrap_edge_last == wrap_at);
      if (trace)
        $display("[%0t] swap from %0d requested %0d cycles before the wrap at %0d, answered %0d after it, taken %0d",
                 $realtime, from, wrap_at - swap_start_edge, wrap_at, answered - wrap_at, taken);

      // the status bits must agree at every read, before and after the status of the wrap reaches pclk
      for (int j = 0; j < 3; j++)
        check_swap_status(from);
      wait (swaps_done != swaps_before || cyc > wrap_at + 1000);
      if (swaps_done == swaps_before)
        fail("swap not taken");
      pclk_wait(4);
      check_swap_status(from);
      reg_check(A_SEQ_CTRL, {22'b0, 1'b0, running[0], 8'd0});

      // a wrap more than a pclk cycle ahead of the answer keeps the pending status from ever reaching pclk
      if (taken && answered - wrap_at >= 23)
        hits[from]++;
    end
    if (hits[0] == 0 || hits[1] == 0)
      fail($sformatf("bench setup: %0d swaps from buffer A and %0d from B were taken a pclk cycle before their answer",
                     hits[0], hits[1]));
    seq_entry(1 - running, 0, seq_mem[1 - running][0], 0, accepted);
    check_status_bits();
    check_irq_latency();
    check_shadow_registers();
  endtask


  initial begin
    int limit_ns;
    shadow_apb_reset();
    model.cfg.window = 1;
    limit_ns = 200_000;
    fork
      begin
        #(limit_ns * 1ns);
        fail($sformatf("watchdog: run %s still going after %0d ns", test_name, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #1;
    power_up();
    wait_live();
    case (test_name)
      "workload": run_workload();
      "rate_ls": run_rate_ls();
      "switch": run_switch();
      "reset_alone": run_reset_alone();
      "reset_cross": run_reset_cross();
      "apb": run_apb();
      "sequence": run_sequence();
      "detector": run_detector();
      "delay": run_delay();
      "swap_wrap": run_swap_wrap();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    traffic(50);
    if (beats_checked == 0)
      fail("no beat was compared with the model");
    $display("run %s: %0d beats checked, %0d without known coefficients, %0d hops, %0d windows, %0d cycles",
             test_name, beats_checked, beats_unchecked, hops_seen, windows_seen, cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // trackers stay last in the module, so that the threads above keep the random seeds they draw at start
  always @(rst_n)
    rst_n_before <= rst_n;

  always @(posedge irq)
    irq_rise_at = $realtime;

endmodule
