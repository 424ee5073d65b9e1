R24 Release 2.1: the testbench's update aim at every clock ratio
================================================================

Release 2.0 left its 1.1 GHz grade open on the delay run (R21). The run aims configuration updates at the phases of a
dwell, and its aim added the latency of the previous update, counted in core cycles from the pclk edge of the request,
to the current cycle count. That latency is constant only while pclk is a whole number of core cycles. The 2.0 bench
ran at a time precision of 1 ps, so it gave clk_hs 0.910 ns for 0.909 ns. There eleven core cycles are 10.010 ns, pclk
drifts 10 ps a cycle against the core clock, and the latency slips by one core cycle every 91 pclk cycles. At exactly
0.909 ns eleven cycles are 9.999 ns, the drift is 1 ps a cycle the other way, and a slip comes every 909 pclk cycles.
At 0.952 ns (10.504 core cycles in a pclk period) the latency alternates from one pclk edge to the next. The plan
(doc/plan.rst, "Release 2.1") describes the corrected aim and its bounds. This record covers the change, the sweeps and
cases that check it, the mutant redraw and the sign-off of the unchanged 2.0 layout in the development tree. Run R25
repeats the sign-off from a clean checkout.

Change
------

The aiming task ``update_in_dwell`` keeps its arguments. It now predicts the start cycle of an UPDATE requested at each
coming pclk edge from the times of the pclk and core edges, for every launch edge from 1 to 8 pclk edges after the call
that fits the starts seen so far, and reads the phase of that start from the running sequence's dwell grid. It waits
for an edge where all launch edges agree on a start at the wanted phase, over one pass of the sequence in pclk edges at
most, and otherwise takes the first edge where some launch edge would hit; that start then rules out at least one.
Each caller fails on a phase left unreached after its tries: 16 for nine phases (raises and decreases on each band,
and the WINDOW 3 sweep of the detector run), 15 for the eight phases of the decreases in an 8-sample dwell. That loop,
which had never checked the phase it reached, is now aimed by the same task, and its sequence starts each pass with
one 9-sample dwell so that odd phases occur at 1.0 GHz. The time precision is 100 fs, so clk_hs runs at 0.909 ns
exactly; every other delay of the bench is a whole number of picoseconds. The 1.2 patch changes only the try bound of
the WINDOW 3 sweep, and the 1.1 patch is unchanged and applies with line offsets.

The diff of the testbench and both bench patches between release 2.0 (commit d09e6b9) and 2.1, in full
(``git diff d09e6b9 9f555a4 -- tb/cymbal_rcb_tb.sv eco/tb.patch eco_1_2/tb.patch``; the 1.1 patch
``eco/tb.patch`` has no change)::

    diff --git a/eco_1_2/tb.patch b/eco_1_2/tb.patch
    index 62c5965..20066b8 100644
    --- a/eco_1_2/tb.patch
    +++ b/eco_1_2/tb.patch
    @@ -209,7 +209,7 @@
     +      bit [8:0] reached_at;
     +      reached_at = '0;
     +      update_in_dwell(-1, reached);
    -+      for (int k = 0; k < 14 && reached_at != 9'h1FF; k++) begin
    ++      for (int k = 0; k < aim_tries(9) && reached_at != 9'h1FF; k++) begin
     +        int phase;
     +        phase = 0;
     +        while (reached_at[phase])
    diff --git a/tb/cymbal_rcb_tb.sv b/tb/cymbal_rcb_tb.sv
    index 07aca61..bc1e8bb 100644
    --- a/tb/cymbal_rcb_tb.sv
    +++ b/tb/cymbal_rcb_tb.sv
    @@ -1,4 +1,4 @@
    -`timescale 1ns/1ps
    +`timescale 1ns/100fs
     
     module cymbal_rcb_tb;
     
    @@ -230,6 +230,7 @@ module cymbal_rcb_tb;
     
       rcb_model model = new();
       int cyc = 0;
    +  realtime cyc_time = 0;
       bit checking = 0;
       int sb_state = PAUSED;
       bit window_expected = 0;
    @@ -701,6 +702,7 @@ module cymbal_rcb_tb;
     
       always @(negedge core_clk) begin
         cyc = cyc + 1;
    +    cyc_time = $realtime;
         if (checking)
           monitor_edge();
         drive_plant();
    @@ -2396,21 +2398,211 @@ module cymbal_rcb_tb;
         data_mode = DATA_RANDOM;
       endtask
     
    -  // an UPDATE whose start cycle falls a given number of cycles after a hop of 9-sample dwells (any when -1), with
    -  // the latency from the request to the start cycle taken from the previous call
    -  int update_latency = -1;
    +  // update aim. An UPDATE request leaves on a pclk edge a fixed number of edges after the call, and the update starts
    +  // a fixed number of core cycles after the first rising core edge that follows. That number of edges is not known
    +  // here, so every choice from 1 to AIM_EDGES that fits the starts seen so far is kept, and a start is predicted only
    +  // where all of them agree. While pclk is not a whole number of core cycles the edge that takes the request moves
    +  // from one pclk edge to the next, so a latency counted in core cycles does not carry over from one update to another
    +  localparam int AIM_EDGES = 8;
    +  localparam real AIM_TICKS_PER_NS = 10000.0;
    +  int aim_dwell = 0;
    +  bit aim_out[AIM_EDGES] = '{default: 0};
    +  bit aim_known[AIM_EDGES] = '{default: 0};
    +  int aim_offset[AIM_EDGES] = '{default: 0};
    +  longint aim_pclk_time = 0;
    +  longint aim_pclk_period = 0;
    +
    +  always @(posedge pclk) begin
    +    aim_pclk_period = aim_ticks($realtime) - aim_pclk_time;
    +    aim_pclk_time = aim_ticks($realtime);
    +  end
    +
    +  function automatic longint aim_ticks(realtime at);
    +    return longint'(at * AIM_TICKS_PER_NS);
    +  endfunction
    +
    +  function automatic longint aim_gcd(longint a, longint b);
    +    while (b != 0) begin
    +      longint rest;
    +      rest = a % b;
    +      a = b;
    +      b = rest;
    +    end
    +    return a;
    +  endfunction
    +
    +  // tries for a number of phases: one each, and one for each launch edge that a miss can rule out
    +  function automatic int aim_tries(int phases);
    +    return phases + AIM_EDGES - 1;
    +  endfunction
    +
    +  // dwell grid of the running sequence
    +  int aim_hop_last;
    +  int aim_hop_next;
    +  int aim_loop;
    +  int aim_offsets[$];
    +  int aim_lengths[$];
    +
    +  function automatic bit aim_grid();
    +    int word;
    +    int index;
    +    if (!sched_on || sb_state != LIVE || window_expected || swap_state != 0 || hop_log_edge.size() == 0)
    +      return 0;
    +    aim_hop_last = hop_log_edge[$];
    +    aim_hop_next = sched_next;
    +    aim_offsets.delete();
    +    aim_lengths.delete();
    +    aim_loop = 0;
    +    word = sched_word;
    +    index = sched_index;
    +    do begin
    +      aim_offsets.push_back(aim_loop);
    +      aim_lengths.push_back(dwell_length(seq_desc(running, word, index)));
    +      aim_loop += aim_lengths[$];
    +      index++;
    +      if (index == 4) begin
    +        index = 0;
    +        word = (word >= sched_last) ? 0 : word + 1;
    +      end
    +    end while (word != sched_word || index != sched_index);
    +    return 1;
    +  endfunction
    +
    +  // phase and dwell length at a cycle
    +  function automatic int aim_phase(int at, output int length);
    +    int offset;
    +    if (at < aim_hop_next) begin
    +      length = aim_hop_next - aim_hop_last;
    +      return at - aim_hop_last;
    +    end
    +    offset = (at - aim_hop_next) % aim_loop;
    +    for (int i = aim_offsets.size() - 1; i > 0; i--)
    +      if (offset >= aim_offsets[i]) begin
    +        length = aim_lengths[i];
    +        return offset - aim_offsets[i];
    +      end
    +    length = aim_lengths[0];
    +    return offset;
    +  endfunction
    +
    +  // cycle count at the first falling edge after the rising edge that takes a launch, -1 on a tie
    +  function automatic int aim_edge(longint launch, int ref_cycle, longint ref_time, longint period);
    +    longint gap;
    +    gap = launch + period / 2 - ref_time;
    +    if (gap % period == 0)
    +      return -1;
    +    return ref_cycle + int'(gap / period) + 1;
    +  endfunction
    +
    +  // starts that the launch edges in play give
    +  function automatic void aim_predict(longint edge_time, int ref_cycle, longint ref_time, longint pclk_period,
    +                                      longint core_period, output bit agreed, output int start, output int count,
    +                                      output int starts[AIM_EDGES]);
    +    count = 0;
    +    agreed = 1;
    +    start = -1;
    +    for (int m = 0; m < AIM_EDGES; m++) begin
    +      int edge_cycle;
    +      if (aim_out[m])
    +        continue;
    +      edge_cycle = aim_edge(edge_time + (m + 1) * pclk_period, ref_cycle, ref_time, core_period);
    +      if (!aim_known[m] || edge_cycle < 0) begin
    +        agreed = 0;
    +        continue;
    +      end
    +      starts[count] = edge_cycle + aim_offset[m];
    +      if (count > 0 && starts[count] != start)
    +        agreed = 0;
    +      start = starts[count];
    +      count++;
    +    end
    +    if (count == 0)
    +      agreed = 0;
    +  endfunction
     
    +  // rule out launch edges that miss the start just seen. A request can also wait behind a transfer already in the
    +  // crossing (after a core reset, for one) and then fits none of them, so they are learnt again from that start
    +  function automatic void aim_learn(longint edge_time, int ref_cycle, longint ref_time, longint pclk_period,
    +                                    longint core_period);
    +    int edge_cycle[AIM_EDGES];
    +    int alive;
    +    alive = 0;
    +    for (int m = 0; m < AIM_EDGES; m++) begin
    +      edge_cycle[m] = aim_edge(edge_time + (m + 1) * pclk_period, ref_cycle, ref_time, core_period);
    +      if (!aim_out[m] && aim_known[m] && edge_cycle[m] >= 0 && last_start - edge_cycle[m] != aim_offset[m])
    +        aim_out[m] = 1;
    +      alive += !aim_out[m];
    +    end
    +    if (alive == 0) begin
    +      aim_out = '{default: 0};
    +      aim_known = '{default: 0};
    +    end
    +    for (int m = 0; m < AIM_EDGES; m++)
    +      if (!aim_out[m] && !aim_known[m] && edge_cycle[m] >= 0) begin
    +        aim_known[m] = 1;
    +        aim_offset[m] = last_start - edge_cycle[m];
    +      end
    +  endfunction
    +
    +  // an UPDATE whose start cycle falls at a phase of a dwell (any when -1) of length aim_dwell (any when 0); reached
    +  // is the phase where it started, or -1 in a dwell of another length. The look-ahead spans the core period over the
    +  // greatest common divisor of the two periods (pclk edges until the launch meets the core clock at the same point
    +  // again) times one pass of the sequence in core cycles, after which the starts repeat, so a phase not found there
    +  // cannot be reached. An agreed start is waited for over one pass of the sequence in pclk edges at most; past that,
    +  // or without one, the first edge where some launch edge would hit is taken, and the start seen rules out at least
    +  // one of them
       task automatic update_in_dwell(int phase, output int reached);
    -    int began;
    -    int hop;
    -    if (phase >= 0 && update_latency >= 0)
    -      for (int k = 0; k < 9 && (cyc + update_latency - hop_log_edge[$]) % 9 != phase; k++)
    -        pclk_wait(1);
    -    hop = hop_log_edge[$];
    -    began = cyc;
    -    do_update();
    -    update_latency = last_start - began;
    -    reached = (last_start - hop) % 9;
    +    longint pclk_period;
    +    longint core_period;
    +    longint ref_time;
    +    int ref_cycle;
    +    int length;
    +    bit grid;
    +    grid = aim_grid();
    +    pclk_period = aim_pclk_period;
    +    core_period = aim_ticks(2.0 * (rate_active ? ls_half : hs_half));
    +    if (phase >= 0 && !grid)
    +      fail("bench setup: aimed UPDATE without a running sequence");
    +    if (phase >= 0 && grid) begin
    +      longint horizon;
    +      int chosen;
    +      int guess;
    +      chosen = -1;
    +      guess = -1;
    +      horizon = longint'(core_period / aim_gcd(pclk_period, core_period)) * aim_loop;
    +      for (longint n = 0; n < horizon && chosen < 0; n++) begin
    +        bit agreed;
    +        int start;
    +        int count;
    +        int starts[AIM_EDGES];
    +        aim_predict(aim_pclk_time + n * pclk_period, cyc, aim_ticks(cyc_time), pclk_period, core_period, agreed,
    +                    start, count, starts);
    +        for (int i = 0; i < count; i++)
    +          if (aim_phase(starts[i], length) == phase && (aim_dwell == 0 || length == aim_dwell)) begin
    +            if (agreed)
    +              chosen = int'(n);
    +            else if (guess < 0)
    +              guess = int'(n);
    +          end
    +      end
    +      if (guess >= 0 && (chosen < 0 || chosen > aim_loop))
    +        chosen = guess;
    +      if (chosen < 0)
    +        chosen = 0;
    +      if (chosen > 0)
    +        pclk_wait(chosen);
    +    end
    +    ref_cycle = cyc;
    +    ref_time = aim_ticks(cyc_time);
    +    begin
    +      longint edge_time;
    +      edge_time = aim_pclk_time;
    +      do_update();
    +      aim_learn(edge_time, ref_cycle, ref_time, pclk_period, core_period);
    +    end
    +    reached = grid ? aim_phase(last_start, length) : -1;
    +    if (aim_dwell != 0 && length != aim_dwell)
    +      reached = -1;
       endtask
     
       task automatic run_delay();
    @@ -2442,29 +2634,43 @@ module cymbal_rcb_tb;
         traffic(600);
         data_mode = DATA_RANDOM;
     
    -    // delay decreases of 1 and 7 at each phase of an 8-sample dwell
    +    // delay decreases of 1 and 7 at each phase of an 8-sample dwell. Each start cycle is followed by one 9-sample
    +    // dwell, so that the 8-sample grid lies an odd number of cycles from it on every second pass: at 1.0 GHz start
    +    // cycles lie whole pclk periods apart, and a grid anchored on them alone offers only even phases
         reg_write(A_CTRL, 0);
         do_update();
         reg_write(A_SEQ_CTRL, 1);
         for (int e = 0; e <= 1; e++) begin
           for (int k = 0; k < 4; k++)
    -        value[16 * k +: 16] = make_desc(8, k[0] ^ e[0]);
    +        value[16 * k +: 16] = make_desc((e == 0 && k == 0) ? 9 : 8, k[0] ^ e[0]);
           seq_entry(0, e, value, -1, accepted);
         end
         pclk_wait(20);
         reg_write(A_CTRL, 1);
    +    aim_dwell = 8;
         for (int drop = 0; drop < 2; drop++) begin
    -      for (int phase = 0; phase < 8; phase++) begin
    +      logic [7:0] dropped_at;
    +      dropped_at = '0;
    +      for (int k = 0; k < aim_tries(8) && dropped_at != 8'hFF; k++) begin
    +        int phase;
    +        int reached;
    +        phase = 0;
    +        while (dropped_at[phase])
    +          phase++;
             configure(0, 12, 20, 33, 9);
    -        do_update();
    +        update_in_dwell(-1, reached);
             traffic(40);
    -        wait (lo_hop === 1'b1);
    -        core_wait(phase);
             configure(0, 12, drop ? 13 : 19, 33, 9);
    -        do_update();
    +        update_in_dwell(phase, reached);
    +        if (reached >= 0)
    +          dropped_at[reached] = 1;
             traffic(60);
           end
    +      if (dropped_at != 8'hFF)
    +        fail($sformatf("bench setup: delay decrease of %0d reached the 8-sample dwell phases %b", drop ? 7 : 1,
    +                       dropped_at));
         end
    +    aim_dwell = 0;
         check_status_bits();
     
         // delay raises of 1 and 7 on each band, each followed by the decrease back, with the start cycle at every
    @@ -2490,7 +2696,7 @@ module cymbal_rcb_tb;
             lowered_at = '0;
             configure(0, delay_lo, delay_hi, 33, 9);
             update_in_dwell(-1, reached);
    -        for (int k = 0; k < 14 && (raised_at & lowered_at) != 9'h1FF; k++) begin
    +        for (int k = 0; k < aim_tries(9) && (raised_at & lowered_at) != 9'h1FF; k++) begin
               phase = 0;
               while (raised_at[phase] && lowered_at[phase])
                 phase++;

Aim sweep
---------

``make rel21-aim-sweep`` ran the delay and detector runs of the 1.2 bench on the 1.1 RTL at four periods, 25 seeds
each, from one compile (21 s on four jobs)::

    period   test       passed   runs
    0.909    delay          25     25
    0.909    detector       25     25
    0.910    delay          25     25
    0.910    detector       25     25
    0.952    delay          25     25
    0.952    detector       25     25
    1.0      delay          25     25
    1.0      detector       25     25
    all                    200    200

A copy of the bench that prints each aimed update gave the figures below for the same 200 runs. A miss is an aimed
update that started at another phase than the one aimed at; a wait is the number of pclk edges before the request.

.. list-table::
   :header-rows: 1

   * - period
     - aimed updates, delay / detector
     - missed
     - longest wait (pclk edges)
     - most tries of a caller (limit 16)
   * - 1.0 ns
     - 2,200 / 225
     - 0 / 25
     - 9
     - 9
   * - 0.909 ns
     - 2,200 / 225
     - 0 / 25
     - 21
     - 9
   * - 0.910 ns
     - 2,200 / 225
     - 3 / 25
     - 21
     - 9
   * - 0.952 ns
     - 2,268 / 247
     - 38 / 60
     - 123
     - 12

Each detector run misses once: its first UPDATE after the core reset waits behind a transfer in the crossing and starts
one pclk cycle later than the others, so the launch edges are learnt again from the next start. At 0.952 ns a phase of
a 9-sample dwell is reachable from a given start only in two of its three classes until the launch edge drifts, which
accounts for the longer waits there.

``make rel21-aim-sweep-case`` applied ``tests/cases/aim_2_0.patch``, the 2.0 aim, to the corrected bench and ran the
same sweep at 0.910 and 0.952 ns over three seeds. Nine of twelve runs failed, each on a dwell phase and none on data
(the detector runs at 0.910 ns passed)::

    0.910 delay 1 FAIL ... bench setup: delay change of 1 on band 0 reached the dwell phases 001111111 up and 110111111 down
    0.952 delay 1 FAIL ... bench setup: delay change of 1 on band 0 reached the dwell phases 001000101 up and 000000101 down
    0.952 detector 1 FAIL ... bench setup: WINDOW 3 updates reached the dwell phases 100101111

``make rel21-delay-fault-case`` planted a low band delay of 41 that acts as 42 (``tests/cases/delay_fault.sed``) in a
copy of the RTL. The corrected bench failed all four delay runs at 0.909 and 1.0 ns on data, with no setup message.

``make rel20-bench-sweep`` ran every test of the 1.2 bench over 50 seeds at each grade: 600 of 600 at 0.909 ns
(36 s) and 600 of 600 at 1.0 ns (115 s).

Mutant redraw
-------------

Run R17 lists mutant 1/12 (rcb_detector.sv:90, with WINDOW 3 a boundary used when its oldest beat is valid) as caught
only by the WINDOW 3 sweep. Draw 1 was repeated with the corrected bench at both grades
(``signoff run CONFIG --only mutants --seed 1``):

.. list-table::
   :header-rows: 1

   * - grade
     - all
     - control
     - mutant 1/12
   * - 1.1 GHz
     - 26 of 30
     - 17 of 20
     - survived
   * - 1.0 GHz
     - 27 of 30
     - 17 of 20
     - caught, test=detector
   * - R17, 1.2 bench at 1.0 GHz
     - 27 of 30
     - 17 of 20
     - caught, test=detector

Both draws pass their bars, and the other survivors are those argued in R17 (E1 to E9). Mutant 1/12 survives at
1.1 GHz although the corrected sweep reaches every phase there. A probe in a copy of the bench showed why: once the
correction has settled, the first beats of a flushed window still carry the aligned data of the old window and score
as valid beats do, so a boundary used with them gives the same decision (none) as the model. At 1.0 GHz the mutant is
caught by the first update after the core reset, which falls at phase 7 while the correction still moves; at 0.909 ns
that update falls at phase 5. The sweep of the signed-off bench therefore never tested the boundary rule at every
phase, at either grade.

``make rel21-window-sweep`` is the better test. It runs the detector run with the WINDOW 3 sweep's plant error turned
between +3 and -3 samples before each update (``rel_2_1/window_tb.patch``), so that every update lands while the
correction moves. It passes 25 of 25 seeds at each grade, and 200 of 200 with 100 seeds each, and
``make rel21-window-sweep-case`` shows the mutant failing it on data in every seed at both grades. The signed-off bench
itself is not changed for it.

Probes that failed
------------------

Three other variants of the WINDOW 3 sweep were tried in copies of the bench on the unmutated RTL, and each fails some
runs on the bench's own consistency checks. They are not part of any release and were not diagnosed further:

- THRESH 1 from the core reset on: 40 of 40 runs at 0.909 and 0.910 ns fail and none at 0.952 and 1.0 ns. In the five
  runs read, the first update after the reset, at phase 4 while the correction steps at every boundary, gives a
  flushed window whose first valid beat is one cycle later than the bench derives from the model's correction
  (``update window: last valid beat ...``).
- THRESH lowered from 3 to 1 by the first aimed update: boundary beats one beat apart from the model (``tuser``) in
  every run at every period, probably because the accumulator holds up to two decisions when the threshold drops.
- Random data in the sweep: 19 of 80 runs fail, on CORE_STATUS reads of the accumulator and correction and on the
  same start-cycle check.
- The turned plant error of ``rel21-window-sweep`` itself at 0.910 and 0.952 ns: 13 of 40 runs fail on the same
  start-cycle check, and none of 200 at 0.909 and 1.0 ns.

Two more variants pass on the RTL but do not catch mutant 1/12 at 0.909 ns: the sweep repeated three times, and
the sweep with the high band delay changed at every update. The common case of the failures above is a correction step that takes effect inside a flushed window. Whether the block or the bench's
derivation of the start cycle is wrong there has not been settled; the signed-off runs never produced it.

Sign-off in the development tree
--------------------------------

The layout was not rebuilt. The DEFs in the build folder are those of R21::

    05c5e05288bfef0108865506d107cac4645e5752f3d727104e3b2d828dc5e517  build/flow/final.def
    0e718dfb103a9aa23d1bd628e7ee7ccf5ff8626b3379f84d4f82cd9c0c82ab4f  build/eco/flow/final.def
    31a611bde2c48802ca63fb8562b1ce5e6f75b0a598229a1d5af023d0a5ba5172  build/eco_1_2/flow/final.def
    e9082854dea8bd03c5595c433866594a65ec697b9d8de0a43af108899db2c167  build/rel_2_0/flow/final.def

Each configuration was signed off whole on those DEFs with the corrected bench, one run at a time on eight cores.
Every verdict is SIGNOFF PASS. At the 1.1 GHz grade (``signoff/cymbal_rcb_2_0.toml``)::

    PASS  frozen       4 of 4 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        90 of 90 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS cymbal_rcb_2_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - bench / gatesim
     - coverage, lines / branches
     - mutants, all / control
     - bench cycles
     - setup / hold (ps)
   * - ``cymbal_rcb_2_0`` (1.1 GHz)
     - SIGNOFF PASS
     - 18 of 18 / 24 of 24
     - 99.65 / 99.25%
     - 30 of 30 / 20 of 20
     - 71,176
     - +30.0 / +12.0
   * - ``cymbal_rcb_2_0_1ghz`` (1.0 GHz)
     - SIGNOFF PASS
     - 18 of 18 / 24 of 24
     - 99.19 / 98.49%
     - 30 of 30 / 20 of 20
     - 69,599
     - +121.0 / +12.0
   * - ``cymbal_rcb_1_2``
     - SIGNOFF PASS
     - 18 of 18 / 24 of 24
     - 99.19 / 98.49%
     - 30 of 30 / 20 of 20
     - 69,599
     - +37.9 / +2.4
   * - ``cymbal_rcb_1_1``
     - SIGNOFF PASS
     - 18 of 18 / 24 of 24
     - 99.19 / 98.49%
     - 30 of 30 / 20 of 20
     - 69,599
     - +37.9 / +10.0
   * - ``cymbal_rcb`` (1.0)
     - SIGNOFF PASS
     - 16 of 16 / 20 of 20
     - 98.62 / 97.90%
     - 30 of 30 / 20 of 20
     - 69,599
     - +37.9 / +10.0

At 1.1 GHz the bench and the netlist runs now include the delay run, and coverage and mutants, which were open in R21,
pass. Coverage at 1.1 GHz leaves three items unreached against six at 1.0 GHz: at 909 ps the runs also reach two
branches of the handshake destination (rcb_handshake_dst.sv:43 and :61) and one of the sequencer
(rcb_sequencer.sv:127), which the whole-number ratio at 1.0 GHz does not.
Only two figures of ``runs/signoff.csv`` moved, both in the 1.1 GHz row of 2.0, so only that row was renewed
(``--record``): bench cycles from 71,790 to 71,176 and power from 50.82 to 50.86 mW, because clk_hs now runs at
0.909 ns instead of 0.910 ns. The record check of the other four configurations passed against their rows unchanged,
and their figures agree with them to the digits kept.

Not checked here
----------------

The layout was not rebuilt in this run; R25 rebuilds it from a clean checkout. The aim was not tried at other pclk
phases than the seeds give, nor with the core clock on clk_ls, where no run aims at a dwell phase.
