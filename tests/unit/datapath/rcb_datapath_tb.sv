`timescale 1ns/1ps

module rcb_datapath_tb;
  import rcb_pkg::*;

  localparam int SPAN = 16384;
  localparam int POINTER_LIMIT = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic out_clear_n = 1'b0;
  logic scan_mode = 1'b0;
  logic [SAMPLE_W-1:0] adc_lo_data = '0;
  logic [SAMPLE_W-1:0] adc_hi_data = '0;
  logic adc_sync = 1'b0;
  logic [31:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic [DELAY_W-1:0] delay_lo = '0;
  logic [DELAY_W-1:0] delay_hi = '0;
  logic [LOOP_W-1:0] loop_latency = '0;
  logic det_enable = 1'b0;
  logic [1:0] det_window = 2'd1;
  logic [7:0] det_threshold = 8'd1;
  logic [5:0] corr_max = '0;
  logic [LANES*COEF_W-1:0] coef_lo0 = '0;
  logic [LANES*COEF_W-1:0] coef_lo1 = '0;
  logic [LANES*COEF_W-1:0] coef_hi0 = '0;
  logic [LANES*COEF_W-1:0] coef_hi1 = '0;
  logic start = 1'b0;
  logic run = 1'b1;
  logic hop = 1'b0;
  logic hop_phase = 1'b0;
  logic missed_boundary;
  logic queue_overflow;
  logic signed [CORR_W-1:0] correction;
  logic det_acc_negative;
  logic [4:0] queue_level;

  rcb_datapath dut (.*);

  always #0.5 clk = ~clk;

  // stimulus record, indexed by the edge that takes it
  int x_lo [SPAN];
  int x_hi [SPAN];
  bit sync_in [SPAN];
  bit start_in [SPAN];
  bit hop_in [SPAN];
  bit phase_in [SPAN];
  bit run_in [SPAN];
  int cfg_dlo [SPAN];
  int cfg_dhi [SPAN];
  int cfg_loop [SPAN];
  int cfg_window [SPAN];
  int cfg_thresh [SPAN];
  int cfg_cmax [SPAN];
  bit cfg_det [SPAN];

  // model results
  bit exp_valid [SPAN];
  int exp_data [SPAN];
  bit exp_first [SPAN];
  bit exp_sync [SPAN];
  int exp_agree [SPAN];
  bit sample_sign [SPAN];
  bit sample_first [SPAN];
  int corr_hist [SPAN];
  bit exp_missed [SPAN];

  int coef [4][LANES];
  int win_coef [4][LANES];
  int win_dlo;
  int win_dhi;
  int n_first;
  bit armed;
  int queue_edge [$];
  bit queue_phase [$];
  bit sign_model;
  bit last_phase;
  bit dec_up;
  bit dec_down;
  int acc_model;
  int corr_model;

  int edge_now = 0;
  int errors = 0;
  int checked = 0;
  int boundaries = 0;
  int decisions = 0;
  int missed_seen = 0;
  int pending_end [$];
  int pending_corr [$];
  int latency_max = -1;
  int latency_count = 0;

  function automatic int sext(input int value, input int width);
    int shifted;
    shifted = value << (32 - width);
    return shifted >>> (32 - width);
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int round_branch(input longint acc);
    return sat16((acc + 1024) >>> 11);
  endfunction

  function automatic int lo_at(input int m);
    if (m < 0) return 0;
    return x_lo[m];
  endfunction

  function automatic int hi_signed_at(input int m);
    if (m < 0) return 0;
    return sample_sign[m] ? -x_hi[m] : x_hi[m];
  endfunction

  // one model step for the cycle that ends at edge t
  task automatic model_step(input int t);
    int m;
    int n;
    int ne;
    int w;
    int thresh;
    int bound;
    bit pop;
    bit late;
    bit use_window;
    int early;
    int later;
    longint acc_b [4];
    int r [4];
    int dhi_prev;
    bit step_up;
    bit step_down;
    int corr_next;
    int acc_next;
    bit window_open;
    int corr_start;

    window_open = armed && !start_in[t] && (t - 4 >= n_first);

    // start of a flushed window
    if (start_in[t]) begin
      armed = 1'b1;
      win_dlo = cfg_dlo[t];
      win_dhi = cfg_dhi[t];
      corr_start = (corr_hist[t-2] > 0) ? corr_hist[t-2] : 0;
      n_first = t + ((cfg_loop[t] + corr_start + cfg_dhi[t] > cfg_dlo[t]) ? cfg_loop[t] + corr_start + cfg_dhi[t] : cfg_dlo[t]) + TAPS - 1;
      win_coef = coef;
    end

    // beat t-12 is in the output register after this edge
    n = t - 12;
    if (n >= 0) begin
      exp_valid[n] = armed && (n >= n_first) && run_in[t] && run_in[t-1];
    end

    // detector: beat t-12 may end a late window
    w = (cfg_window[t] == 0) ? 1 : cfg_window[t];
    thresh = (cfg_thresh[t] == 0) ? 1 : cfg_thresh[t];
    bound = cfg_cmax[t];
    ne = t - 12;
    use_window = 1'b0;
    early = 0;
    later = 0;
    if (ne - 2 * w + 1 >= 0 && cfg_det[t]) begin
      use_window = exp_first[ne - w + 1];
      for (int i = 0; i < 2 * w; i++) begin
        use_window &= exp_valid[ne - i];
      end
      for (int i = 0; i < w; i++) begin
        later += exp_agree[ne - i];
        early += exp_agree[ne - w - i];
      end
    end
    step_up = acc_model >= thresh;
    step_down = acc_model <= -thresh;
    acc_next = ((step_up || step_down) ? 0 : acc_model) + (dec_up ? 1 : 0) - (dec_down ? 1 : 0);
    corr_next = corr_model + (step_up ? 1 : 0) - (step_down ? 1 : 0);
    if (corr_next > bound) corr_next = bound;
    if (corr_next < -bound) corr_next = -bound;
    if (corr_next != corr_model) begin
      // window end is two edges before the correction register changes, plus one for the accumulator
      pending_end.push_back(t - 3);
      pending_corr.push_back(corr_next);
    end
    acc_model = acc_next;
    corr_model = corr_next;
    dec_up = use_window && (early > later);
    dec_down = use_window && (early < later);
    if (use_window) decisions++;
    corr_hist[t] = corr_model;

    // sign stage: sample whose delay-line output register was loaded at the previous edge
    dhi_prev = cfg_dhi[t-1];
    m = t - 4 - dhi_prev;
    pop = 1'b0;
    late = 1'b0;
    if (queue_edge.size() > 0 && !start_in[t]) begin
      int b;
      b = queue_edge[0] + cfg_loop[t-1] + corr_hist[t-2];
      if (m - b >= 0) begin
        pop = 1'b1;
        late = m != b;
      end
    end
    if (pop) begin
      sign_model = queue_phase[0];
      void'(queue_edge.pop_front());
      void'(queue_phase.pop_front());
      boundaries++;
    end else if (start_in[t]) begin
      sign_model = last_phase;
    end
    if (start_in[t]) begin
      queue_edge.delete();
      queue_phase.delete();
    end
    if (hop_in[t] && (start_in[t] || queue_edge.size() < HOP_QUEUE_DEPTH)) begin
      queue_edge.push_back(t);
      queue_phase.push_back(phase_in[t]);
    end
    if (hop_in[t]) last_phase = phase_in[t];
    exp_missed[t] = pop && late && window_open && run_in[t];
    if (m >= 0) begin
      sample_sign[m] = sign_model;
      sample_first[m] = pop;
    end

    // beat t-4: every tap known now
    n = t - 4;
    if (n >= 0) begin
      for (int b = 0; b < 4; b++) acc_b[b] = 0;
      for (int i = 0; i < TAPS; i++) begin
        acc_b[0] += longint'(win_coef[0][i]) * lo_at(n - i - win_dlo);
        acc_b[1] += longint'(win_coef[1][i]) * lo_at(n - i - win_dlo);
        acc_b[2] += longint'(win_coef[2][i]) * hi_signed_at(n - i - win_dhi);
        acc_b[3] += longint'(win_coef[3][i]) * hi_signed_at(n - i - win_dhi);
      end
      for (int b = 0; b < 4; b++) r[b] = round_branch(acc_b[b]);
      exp_data[n] = ((sat16(r[1] - r[3]) & 32'hFFFF) << 16) | (sat16(r[0] + r[2]) & 32'hFFFF);
      exp_agree[n] = (((r[0] < 0) == (r[2] < 0)) ? 1 : 0) + (((r[1] < 0) != (r[3] < 0)) ? 1 : 0);
      exp_first[n] = (n - win_dhi >= 0) ? sample_first[n - win_dhi] : 1'b0;
      exp_sync[n] = (n - win_dlo >= 0) ? sync_in[n - win_dlo] : 1'b0;
    end
  endtask

  // compare the ports with the model and measure the pointer
  task automatic check_edge(input int k);
    int n;
    int ptr_corr;
    n = k - 13;
    if (n >= 0 && !rst) begin
      if (m_axis_tvalid !== exp_valid[n]) begin
        errors++;
        if (errors < 20) $display("ERROR beat %0d tvalid %b expected %b", n, m_axis_tvalid, exp_valid[n]);
      end else if (exp_valid[n]) begin
        checked++;
        if (m_axis_tdata !== exp_data[n] || m_axis_tuser !== {exp_sync[n], exp_first[n]}) begin
          errors++;
          if (errors < 20) $display("ERROR beat %0d data %h user %b expected %h %b", n, m_axis_tdata, m_axis_tuser, exp_data[n], {exp_sync[n], exp_first[n]});
        end
      end
    end
    if (k >= 2 && !rst) begin
      if (correction !== CORR_W'(corr_hist[k-1])) begin
        errors++;
        if (errors < 20) $display("ERROR edge %0d correction %0d expected %0d", k - 1, correction, corr_hist[k-1]);
      end
      if (missed_boundary !== exp_missed[k-1]) begin
        errors++;
        if (errors < 20) $display("ERROR edge %0d missed_boundary %b expected %b", k - 1, missed_boundary, exp_missed[k-1]);
      end
      if (missed_boundary) missed_seen++;
    end
    // pointer latency: first edge at which the head pointer carries the new correction
    if (pending_end.size() > 0 && k - 1 > pending_end[0]) begin
      ptr_corr = sext(int'(dut.u_sign.pointer_q) - int'(dut.u_sign.head_stamp_q) - cfg_loop[k-1] - cfg_dhi[k-1] - POINTER_OFFSET, STAMP_W);
      if (dut.u_sign.level_q == 0) begin
        void'(pending_end.pop_front());
        void'(pending_corr.pop_front());
      end else if (ptr_corr == pending_corr[0]) begin
        latency_count++;
        if (k - 1 - pending_end[0] > latency_max) latency_max = k - 1 - pending_end[0];
        void'(pending_end.pop_front());
        void'(pending_corr.pop_front());
      end
    end
  endtask

  // test program
  int next_hop;
  bit seq_en;
  int hold_lo;
  int hold_hi;
  int extreme_pct;

  task automatic random_coefficients(input bit full_scale);
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < LANES; i++) begin
        if (full_scale) coef[b][i] = ($urandom_range(1) == 1) ? 32767 : -32768;
        else coef[b][i] = sext(int'($urandom_range(65535)), 16) / (1 + int'($urandom_range(7)));
      end
    end
    coef_lo0 = '0;
    coef_lo1 = '0;
    coef_hi0 = '0;
    coef_hi1 = '0;
    for (int i = 0; i < LANES; i++) begin
      coef_lo0[i*COEF_W +: COEF_W] = COEF_W'(coef[0][i]);
      coef_lo1[i*COEF_W +: COEF_W] = COEF_W'(coef[1][i]);
      coef_hi0[i*COEF_W +: COEF_W] = COEF_W'(coef[2][i]);
      coef_hi1[i*COEF_W +: COEF_W] = COEF_W'(coef[3][i]);
    end
  endtask

  function automatic int random_sample();
    int pick;
    pick = int'($urandom_range(99));
    if (pick < extreme_pct) return -2048;
    if (pick < 2 * extreme_pct) return 2047;
    return sext(int'($urandom_range(4095)), 12);
  endfunction

  // drive the inputs for the next edge and record them
  task automatic drive(input bit do_start, input bit do_run);
    int k;
    k = edge_now + 1;
    start = do_start;
    run = do_run;
    x_lo[k] = random_sample();
    x_hi[k] = random_sample();
    sync_in[k] = ($urandom_range(9) == 0);
    adc_lo_data = SAMPLE_W'(x_lo[k]);
    adc_hi_data = SAMPLE_W'(x_hi[k]);
    adc_sync = sync_in[k];
    if (do_start && seq_en) next_hop = k;
    hop = do_run && seq_en && (k == next_hop);
    if (hop) begin
      hop_phase = $urandom_range(1);
      next_hop = k + ((int'($urandom_range(3)) == 0) ? DWELL_MIN : DWELL_MIN + int'($urandom_range(12)));
    end
    start_in[k] = do_start;
    run_in[k] = do_run;
    hop_in[k] = hop;
    phase_in[k] = hop_phase;
    cfg_dlo[k] = int'(delay_lo);
    cfg_dhi[k] = int'(delay_hi);
    cfg_loop[k] = int'(loop_latency);
    cfg_window[k] = int'(det_window);
    cfg_thresh[k] = int'(det_threshold);
    cfg_cmax[k] = int'(corr_max);
    cfg_det[k] = det_enable;
  endtask

  task automatic configure(input int dlo, input int dhi, input int loop, input int window, input int thresh, input int cmax, input bit det, input bit seq, input bit full_scale);
    @(negedge clk);
    delay_lo = DELAY_W'(dlo);
    delay_hi = DELAY_W'(dhi);
    loop_latency = LOOP_W'(loop);
    det_window = 2'(window);
    det_threshold = 8'(thresh);
    corr_max = 6'(cmax);
    det_enable = det;
    seq_en = seq;
    random_coefficients(full_scale);
    drive(1'b1, 1'b1);
  endtask

  task automatic cycles(input int count, input bit do_run);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      drive(1'b0, do_run);
    end
  endtask

  always @(posedge clk) begin
    edge_now <= edge_now + 1;
    if (rst) begin
      armed = 1'b0;
      queue_edge.delete();
      queue_phase.delete();
      sign_model = 1'b0;
      last_phase = 1'b0;
      dec_up = 1'b0;
      dec_down = 1'b0;
      acc_model = 0;
      corr_model = 0;
      corr_hist[edge_now + 1] = 0;
      exp_missed[edge_now + 1] = 1'b0;
      pending_end.delete();
      pending_corr.delete();
      if (edge_now + 1 >= 12) exp_valid[edge_now + 1 - 12] = 1'b0;
    end else begin
      check_edge(edge_now + 1);
      model_step(edge_now + 1);
    end
  end

  initial begin
    extreme_pct = 15;
    seq_en = 1'b0;
    next_hop = -1;
    for (int i = 0; i < SPAN; i++) begin
      cfg_dhi[i] = 0;
      cfg_loop[i] = 0;
      corr_hist[i] = 0;
      run_in[i] = 1'b1;
    end
    repeat (3) @(negedge clk);
    out_clear_n = 1'b1;
    cycles(4, 1'b1);
    @(negedge clk);
    rst = 1'b0;
    drive(1'b0, 1'b1);
    cycles(5, 1'b1);

    configure(12, 9, 5, 2, 1, 3, 1'b1, 1'b1, 1'b0);
    cycles(700, 1'b1);
    configure(0, 3, 0, 1, 1, 5, 1'b1, 1'b1, 1'b0);
    cycles(700, 1'b1);
    configure(248, 248, 63, 3, 2, 6, 1'b1, 1'b1, 1'b0);
    cycles(1200, 1'b1);
    configure(7, 8, 10, 0, 0, 2, 1'b1, 1'b0, 1'b0);
    cycles(500, 1'b1);
    configure(20, 14, 2, 1, 1, 1, 1'b1, 1'b1, 1'b1);
    cycles(500, 1'b1);

    // drain, then a core reset and a new window
    cycles(20, 1'b0);
    @(negedge clk);
    rst = 1'b1;
    drive(1'b0, 1'b1);
    cycles(4, 1'b1);
    @(negedge clk);
    rst = 1'b0;
    drive(1'b0, 1'b1);
    configure(100, 30, 20, 2, 3, 63, 1'b1, 1'b1, 1'b0);
    cycles(900, 1'b1);

    $display("checked %0d beats, %0d boundaries, %0d decisions, %0d missed, %0d pointer moves", checked, boundaries, decisions, missed_seen, latency_count);
    if (latency_count == 0) begin
      errors++;
      $display("ERROR no pointer move measured");
    end
    $display("FIGURE pointer_latency_cycles %0d", latency_max);
    if (latency_max > POINTER_LIMIT) errors++;
    if (checked < 3000) errors++;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
