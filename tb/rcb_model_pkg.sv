package rcb_model_pkg;

  localparam int TAPS = rcb_pkg::TAPS;
  localparam int FIXED_LATENCY = 13;
  localparam int RING = 8192;

  // configuration in force from a start cycle
  typedef struct {
    int delay_lo;
    int delay_hi;
    int step;
    int loop;
    bit seq_en;
    bit det_en;
    int window;
    int thresh;
    int corr_max;
    bit coef_known;
    int coef[4][TAPS];
  } rcb_cfg_t;

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int sign_bit(int value);
    return (value < 0) ? 1 : 0;
  endfunction

  function automatic int signed12(logic [11:0] raw);
    return int'($signed(raw));
  endfunction

  // CFG_HS and CFG_LS fields
  function automatic rcb_cfg_t with_rate_cfg(rcb_cfg_t cfg, logic [31:0] word);
    cfg.delay_lo = int'(word[7:0]);
    cfg.delay_hi = int'(word[15:8]);
    cfg.step = int'(word[23:16]);
    cfg.loop = int'(word[29:24]);
    return cfg;
  endfunction

  // DET_CFG fields, with the zero substitutions
  function automatic rcb_cfg_t with_det_cfg(rcb_cfg_t cfg, logic [31:0] word);
    cfg.window = (word[1:0] == 0) ? 1 : int'(word[1:0]);
    cfg.thresh = (word[11:4] == 0) ? 1 : int'(word[11:4]);
    cfg.corr_max = int'(word[21:16]);
    return cfg;
  endfunction

  // corr is the tracked correction at the start cycle; only a positive one delays the high band
  function automatic int first_valid_beat(rcb_cfg_t cfg, int start, int corr);
    int reach;
    reach = cfg.loop + ((corr > 0) ? corr : 0) + cfg.delay_hi;
    if (cfg.delay_lo > reach)
      reach = cfg.delay_lo;
    return start + reach + TAPS - 1;
  endfunction

  function automatic int start_from_first_beat(rcb_cfg_t cfg, int first, int corr);
    return first - first_valid_beat(cfg, 0, corr);
  endfunction

  class rcb_model;

    rcb_cfg_t cfg;

    // converter history, by core edge
    int x_lo[RING];
    int x_hi[RING];
    bit sync_in[RING];
    int sample_tag[RING];

    // sign stage results, by high-band sample
    int sign_of[RING];
    bit first_of[RING];
    int sign_tag[RING];

    // beat history for the detector
    int score[RING];
    bit beat_valid[RING];
    bit beat_first[RING];
    int beat_tag[RING];

    // hop queue: edge at which lo_hop was seen, and phase
    int hop_edge[$];
    bit hop_phase[$];

    int sign;
    int m_next;
    int window_start;

    // loop filter state, and the correction in force at the sign stage
    int corr;
    int acc;
    int corr_used;
    int pend_at[$];
    int pend_corr[$];

    // detector events by core edge. The model takes the last beat n of a late window when the capture side takes
    // it, and the block adds the decision one edge later (edge w + 2 of the detector table, with the beat taken at
    // edge n + 14 in the bench's count); the step and clear follow one edge after the add
    bit decided;
    int acc_sum;
    int decision_edge;
    int decision_last;
    int step_edge;
    int step_last;

    // hop of each boundary sample, so that a decision still to come can be matched with the plant
    int mark_hop[RING];

    // forecast of the detector events from the present state
    int fc_add[$];
    int fc_decision[$];
    int fc_acc[$];
    int fc_sum[$];
    int fc_corr_after[$];
    bit fc_step[$];
    bit fc_blind;
    int fc_corr;
    int fc_acc_now;
    int fc_used;
    int fc_pend_at[$];
    int fc_pend_corr[$];

    // counters for the scoreboard
    int late_outside;
    int late_inside;
    int decisions_up;
    int decisions_down;
    int boundaries_used;
    int history_misses;

    function new();
      foreach (sample_tag[i]) sample_tag[i] = -1;
      foreach (sign_tag[i]) sign_tag[i] = -1;
      foreach (beat_tag[i]) beat_tag[i] = -1;
      sign = 1;
      decision_edge = -1;
      step_edge = -1;
    endfunction

    function int slot(int index);
      return index & (RING - 1);
    endfunction

    function void put_sample(int at, int lo, int hi, bit sync);
      x_lo[slot(at)] = lo;
      x_hi[slot(at)] = hi;
      sync_in[slot(at)] = sync;
      sample_tag[slot(at)] = at;
    endfunction

    function void put_hop(int at, bit phase);
      hop_edge.push_back(at);
      hop_phase.push_back(phase);
    endfunction

    function int queue_level();
      return hop_edge.size();
    endfunction

    // reset or RESTART: start cycle known once the first valid beat is seen
    function void restart(int start, rcb_cfg_t new_cfg);
      cfg = new_cfg;
      hop_edge.delete();
      hop_phase.delete();
      pend_at.delete();
      pend_corr.delete();
      sign = 1;
      corr = 0;
      acc = 0;
      corr_used = 0;
      decision_edge = -1;
      step_edge = -1;
      m_next = start;
      window_start = start;
    endfunction

    // correction in force from edge S + 1 of an update: the last step of the old configuration, then the clamp to
    // the new CORR_MAX
    function int corr_at_start(rcb_cfg_t next);
      if (corr > next.corr_max)
        return next.corr_max;
      if (corr < -next.corr_max)
        return -next.corr_max;
      return corr;
    endfunction

    // configuration update: the queue restarts with the hops from the start cycle on, the sign takes the
    // phase of the last hop before it, and correction and accumulator carry over. Every decision of the old
    // configuration has been taken by edge S, so the pointer of the hop of S uses the clamped correction
    function void update(int start, rcb_cfg_t new_cfg, bit last_phase);
      corr = corr_at_start(new_cfg);
      cfg = new_cfg;
      hop_edge.delete();
      hop_phase.delete();
      pend_corr.delete();
      pend_at.delete();
      corr_used = corr;
      sign = last_phase ? -1 : 1;
      if (m_next < start)
        m_next = start;
      window_start = start;
    endfunction

    // sign stage, one boundary at most per sample
    function void advance_signs(int upto, int current, bit current_valid);
      int m;
      int pointer;
      logic [15:0] distance;
      bit first;
      while (m_next <= upto) begin
        m = m_next;
        while (pend_at.size() > 0 && pend_at[0] <= m) begin
          corr_used = pend_corr.pop_front();
          void'(pend_at.pop_front());
        end
        first = 0;
        if (hop_edge.size() > 0) begin
          pointer = hop_edge[0] + cfg.loop + corr_used;
          distance = 16'(m - pointer);
          if (!distance[15]) begin
            sign = hop_phase[0] ? -1 : 1;
            first = 1;
            mark_hop[slot(m)] = hop_edge[0];
            if (m != pointer) begin
              if (m == current && current_valid)
                late_outside++;
              else
                late_inside++;
            end
            void'(hop_edge.pop_front());
            void'(hop_phase.pop_front());
          end
        end
        sign_of[slot(m)] = sign;
        first_of[slot(m)] = first;
        sign_tag[slot(m)] = m;
        m_next = m + 1;
      end
    endfunction

    function int sample_lo(int m);
      if (sample_tag[slot(m)] != m) begin
        history_misses++;
        return 0;
      end
      return x_lo[slot(m)];
    endfunction

    function int signed_hi(int m);
      if (sample_tag[slot(m)] != m || sign_tag[slot(m)] != m) begin
        history_misses++;
        return 0;
      end
      return sign_of[slot(m)] * x_hi[slot(m)];
    endfunction

    function bit beat_ok(int n);
      return beat_tag[slot(n)] == n && beat_valid[slot(n)];
    endfunction

    // one output beat; also steps the detector
    function void beat(int n, bit valid, output logic [31:0] data, output logic [1:0] user);
      longint acc_branch[4];
      int r[4];
      int even;
      int odd;
      int a0;
      int a1;
      int m_lo;
      int m_hi;
      int boundary;
      int early;
      int late;
      int decision;

      m_hi = n - cfg.delay_hi;
      m_lo = n - cfg.delay_lo;
      advance_signs(m_hi, m_hi, valid);

      foreach (acc_branch[b]) acc_branch[b] = 0;
      for (int i = 0; i < TAPS; i++) begin
        acc_branch[0] += longint'(cfg.coef[0][i]) * sample_lo(m_lo - i);
        acc_branch[1] += longint'(cfg.coef[1][i]) * sample_lo(m_lo - i);
        acc_branch[2] += longint'(cfg.coef[2][i]) * signed_hi(m_hi - i);
        acc_branch[3] += longint'(cfg.coef[3][i]) * signed_hi(m_hi - i);
      end
      foreach (r[b]) r[b] = sat16((acc_branch[b] + 1024) >>> 11);
      even = sat16(longint'(r[0]) + r[2]);
      odd = sat16(longint'(r[1]) - r[3]);
      data = {16'(odd), 16'(even)};
      user = {sync_in[slot(m_lo)], first_of[slot(m_hi)]};

      // crossover agreement
      a0 = (sign_bit(r[0]) == sign_bit(r[2])) ? 1 : -1;
      a1 = (sign_bit(r[1]) != sign_bit(r[3])) ? 1 : -1;
      score[slot(n)] = a0 + a1;
      beat_valid[slot(n)] = valid;
      beat_first[slot(n)] = first_of[slot(m_hi)];
      beat_tag[slot(n)] = n;

      // early-late decision for the boundary whose late window ends here
      boundary = n - cfg.window + 1;
      if (cfg.det_en && beat_tag[slot(boundary)] == boundary && beat_first[slot(boundary)]) begin
        bit usable;
        usable = 1;
        early = 0;
        late = 0;
        for (int j = boundary - cfg.window; j < boundary + cfg.window; j++) begin
          if (!beat_ok(j))
            usable = 0;
          else if (j < boundary)
            early += score[slot(j)];
          else
            late += score[slot(j)];
        end
        if (usable) begin
          boundaries_used++;
          decision = (early > late) ? 1 : (early < late) ? -1 : 0;
          if (decision > 0)
            decisions_up++;
          if (decision < 0)
            decisions_down++;
          acc += decision;
          decided = 1;
          acc_sum = acc;
          decision_edge = n + FIXED_LATENCY + 1;
          decision_last = decision;

          // compared once, with the THRESH and CORR_MAX of the beats' configuration
          if (acc >= cfg.thresh || acc <= -cfg.thresh) begin
            step_edge = n + FIXED_LATENCY + 2;
            step_last = (acc > 0) ? 1 : -1;
            corr += (acc > 0) ? 1 : -1;
            if (corr > cfg.corr_max)
              corr = cfg.corr_max;
            if (corr < -cfg.corr_max)
              corr = -cfg.corr_max;
            acc = 0;
            pend_at.push_back(boundary - cfg.delay_hi + cfg.window + 11);
            pend_corr.push_back(corr);
          end
        end
      end
    endfunction

    // one boundary of the forecast. With correlated data a boundary decides towards the sample at which the plant
    // switches; with random data (blind) its decision is unknown, so it is taken as 0 and marked as a possible step
    function void fc_boundary(int m, int switch_at);
      int decision;
      decision = fc_blind ? 0 : (switch_at > m) ? 1 : (switch_at < m) ? -1 : 0;
      fc_acc_now += decision;
      fc_sum.push_back(fc_acc_now);
      fc_add.push_back(m + cfg.delay_hi + cfg.window + FIXED_LATENCY);
      fc_decision.push_back(decision);
      if (fc_blind) begin
        fc_step.push_back(1);
      end else if (fc_acc_now >= cfg.thresh || fc_acc_now <= -cfg.thresh) begin
        fc_step.push_back(1);
        fc_corr += (fc_acc_now > 0) ? 1 : -1;
        if (fc_corr > cfg.corr_max)
          fc_corr = cfg.corr_max;
        if (fc_corr < -cfg.corr_max)
          fc_corr = -cfg.corr_max;
        fc_acc_now = 0;
        fc_pend_at.push_back(m + cfg.window + 11);
        fc_pend_corr.push_back(fc_corr);
      end else begin
        fc_step.push_back(0);
      end
      fc_acc.push_back(fc_acc_now);
      fc_corr_after.push_back(fc_corr);
    endfunction

    // detector events up to edge last, with every later beat valid and no update. hop_at and switch_at give each
    // hop, seen or to come, and the sample at which the plant takes its phase; hops from edge future_from on are
    // still to come
    function void forecast(int hop_at[$], int switch_at[$], int future_from, int last, bit blind);
      int queue[$];
      int switches[$];
      int n_done;
      int m;
      int pointer;
      logic [15:0] distance;
      fc_add.delete();
      fc_decision.delete();
      fc_acc.delete();
      fc_sum.delete();
      fc_corr_after.delete();
      fc_step.delete();
      fc_blind = blind;
      fc_corr = corr;
      fc_acc_now = acc;
      fc_used = corr_used;
      fc_pend_at = pend_at;
      fc_pend_corr = pend_corr;
      if (!cfg.det_en)
        return;

      // boundaries marked whose late window is still to come
      n_done = m_next - 1 + cfg.delay_hi;
      for (int n = n_done - cfg.window + 2; n <= n_done; n++)
        if (beat_tag[slot(n)] == n && beat_first[slot(n)]) begin
          bit usable;
          int switch_of;
          usable = 1;
          for (int j = n - cfg.window; j <= n_done; j++)
            if (!beat_ok(j))
              usable = 0;
          switch_of = n - cfg.delay_hi;
          foreach (hop_at[i])
            if (hop_at[i] == mark_hop[slot(n - cfg.delay_hi)])
              switch_of = switch_at[i];
          if (usable)
            fc_boundary(n - cfg.delay_hi, switch_of);
        end

      // queued hops, then those to come
      foreach (hop_edge[k]) begin
        queue.push_back(hop_edge[k]);
        switches.push_back(hop_edge[k] + cfg.loop);
        foreach (hop_at[i])
          if (hop_at[i] == hop_edge[k])
            switches[k] = switch_at[i];
      end
      foreach (hop_at[i])
        if (hop_at[i] >= future_from) begin
          queue.push_back(hop_at[i]);
          switches.push_back(switch_at[i]);
        end
      m = m_next;
      while (queue.size() > 0 && m + cfg.delay_hi + cfg.window + FIXED_LATENCY <= last) begin
        while (fc_pend_at.size() > 0 && fc_pend_at[0] <= m) begin
          fc_used = fc_pend_corr.pop_front();
          void'(fc_pend_at.pop_front());
        end
        pointer = queue[0] + cfg.loop + fc_used;
        distance = 16'(m - pointer);
        if (!distance[15]) begin
          fc_boundary(m, switches[0]);
          void'(queue.pop_front());
          void'(switches.pop_front());
        end
        m++;
      end
    endfunction

  endclass

endpackage
