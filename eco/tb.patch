--- a/tb/cymbal_rcb_tb.sv
+++ b/tb/cymbal_rcb_tb.sv
@@ -27,6 +27,18 @@
   localparam int IRQ_WRAP_NO_SWAP = 4;
   localparam int IRQ_OVERFLOW = 5;
   localparam int IRQ_DROPPED = 6;
+  localparam int IRQ_CLOCK_LOST = 7;
+
+  localparam logic [31:0] BLOCK_ID = 32'h5243_0101;
+
+  // rate switch: the floor of the DRAIN, STOP and RESTART waits, and the fallback after a lost clock, counted
+  // from the edge that declares the loss to the request of the other clock
+  localparam int WAIT_FLOOR = 256;
+  localparam int FALLBACK_CYCLES = 39;
+
+  // the longest wait of any access, and the bound on a core answer with both clocks running
+  localparam int APB_WAIT_LIMIT = 128;
+  localparam int ANSWER_CYCLES = 16;
 
   localparam int ERR_ANY = 2;
 
@@ -117,6 +129,8 @@
   real ls_half = 0.625;
   bit ls_hold = 0;
   bit hs_hold = 0;
+  bit ls_hold_level = 0;
+  bit hs_hold_level = 0;
 
   // clocks
   initial begin
@@ -134,14 +148,14 @@
         #0.113;
         forever begin
           #(hs_half);
-          clk_hs = hs_hold ? 1'b0 : ~clk_hs;
+          clk_hs = hs_hold ? hs_hold_level : ~clk_hs;
         end
       end
       begin
         #(0.05 + $urandom_range(600) / 1000.0);
         forever begin
           #(ls_half);
-          clk_ls = ls_hold ? 1'b0 : ~clk_ls;
+          clk_ls = ls_hold ? ls_hold_level : ~clk_ls;
         end
       end
       begin
@@ -184,6 +198,9 @@
   logic [31:0] reg_seq_last;
   logic [31:0] reg_irq_enable;
 
+  // RATE.LOST_HS and RATE.LOST_LS
+  bit lost[2];
+
   int coef_mem[4][256][8];
   bit coef_known[4][256];
   logic [63:0] seq_mem[2][256];
@@ -206,6 +223,7 @@
     reg_timeout = 200;
     reg_seq_last = 8'hFF;
     reg_irq_enable = 0;
+    lost = '{0, 0};
     stage_seq_valid = 0;
     foreach (stage_coef_valid[j]) stage_coef_valid[j] = 0;
   endfunction
@@ -275,6 +293,7 @@
   int swap_state = 0;
   int swap_start_edge = 0;
   int swap_ack_edge = -1;
+  int swap_last_core = -1;
   int swaps_done = 0;
   int wraps_no_swap = 0;
   int wrap_edge_last = -1;
@@ -346,7 +365,9 @@
           fail("bench cannot tell whether the swap was taken at this wrap");
       end
       if (take) begin
-        sched_last = int'(reg_seq_last[7:0]);
+        // a timed-out SWAP leaves SEQ_CTRL as it was, but its held request carries its own SEQ_LAST
+        sched_last = (swap_last_core >= 0) ? swap_last_core : int'(reg_seq_last[7:0]);
+        swap_last_core = -1;
         running = 1 - running;
         swap_state = 0;
         swaps_done++;
@@ -771,6 +792,8 @@
       if ($isunknown(pready))
         fail($sformatf("pready unknown, address %04h", rq_addr));
       apb_waits++;
+      if (apb_waits == APB_WAIT_LIMIT + 1)
+        fail($sformatf("APB access to %04h held PREADY low for more than %0d cycles", rq_addr, APB_WAIT_LIMIT));
       if (apb_waits > apb_timeout) begin
         fail($sformatf("APB access to %04h never completed", rq_addr));
         break;
@@ -873,7 +896,7 @@
       end
       A_DET_CFG: merged = strobe_merge(reg_det, data, strb) & 32'h003F_0FF3;
       A_TIMEOUT: merged = strobe_merge(reg_timeout, data, strb) & 32'hFFFF;
-      A_IRQ_ENABLE: merged = strobe_merge(reg_irq_enable, data, strb) & 32'h7F;
+      A_IRQ_ENABLE: merged = strobe_merge(reg_irq_enable, data, strb) & 32'hFF;
       A_SEQ_CTRL: merged = strobe_merge(reg_seq_last, data & 32'hFF, strb) & 32'hFF;
       default: merged = data;
     endcase
@@ -904,7 +927,7 @@
   endtask
 
   task automatic check_shadow_registers();
-    reg_check(A_ID, 32'h5243_0100);
+    reg_check(A_ID, BLOCK_ID);
     reg_check(A_CTRL, reg_ctrl);
     reg_check(A_CFG_HS, reg_cfg[0]);
     reg_check(A_CFG_LS, reg_cfg[1]);
@@ -914,22 +937,34 @@
     reg_check(A_SEQ_CTRL, {22'b0, swap_state != 0, running[0], reg_seq_last[7:0]});
   endtask
 
+  // RATE.CORE_READY back within a number of pclk cycles, once the core can answer
+  task automatic wait_core_ready(int limit);
+    logic [31:0] rdata;
+    int began;
+    began = pclk_edges;
+    do
+      reg_read(A_RATE, rdata);
+    while (!rdata[8] && pclk_edges - began <= limit);
+    if (!rdata[8])
+      fail($sformatf("RATE.CORE_READY still 0 %0d pclk cycles after the core could answer", pclk_edges - began));
+  endtask
+
   task automatic check_rate_idle();
-    reg_check(A_RATE, {23'b0, 1'b1, 1'b0, 3'd0, 2'b0, rate_active, reg_rate_sel[0]});
+    reg_check(A_RATE, {21'b0, lost[1], lost[0], 1'b1, 1'b0, 3'd0, 2'b0, rate_active, reg_rate_sel[0]});
   endtask
 
   // interrupt status against what the bench expects; returns the value read
   task automatic irq_read(output logic [31:0] status);
     reg_read(A_IRQ_STATUS, status);
-    if (status[31:7] != 0)
+    if (status[31:8] != 0)
       fail($sformatf("IRQ_STATUS reserved bits set: %08h", status));
     pclk_wait(1);
-    if (irq !== |(status[6:0] & reg_irq_enable[6:0]))
-      fail($sformatf("irq %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, status[6:0], reg_irq_enable[6:0]));
+    if (irq !== |(status[7:0] & reg_irq_enable[7:0]))
+      fail($sformatf("irq %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq, status[7:0], reg_irq_enable[7:0]));
   endtask
 
-  task automatic irq_clear(logic [6:0] bits);
-    reg_write(A_IRQ_STATUS, {25'b0, bits});
+  task automatic irq_clear(logic [7:0] bits);
+    reg_write(A_IRQ_STATUS, {24'b0, bits});
   endtask
 
   // missed boundaries, queue overflow and dropped writes against the model
@@ -954,7 +989,9 @@
       fail("QUEUE_OVERFLOW set, which no legal setting can reach");
     if (status[IRQ_DROPPED] && !dropped_allowed)
       fail("SEQ_WRITE_DROPPED set with no write that could be dropped");
-    irq_clear(7'b010_1000);
+    if (status[IRQ_CLOCK_LOST])
+      fail("CLOCK_LOST set with both clocks running");
+    irq_clear(8'b0010_1000);
 
     // a late boundary seen shortly before the clear, or while it was written, may set the bit after it
     missed_in_flight = $realtime - late_seen_at < merged;
@@ -1216,7 +1253,7 @@
     if (check_first) begin
       apb_expect(0, A_CORE_STATUS, 0, 0, 1, rdata, err);
       apb_expect(0, A_ID, 0, 0, 0, rdata, err);
-      if (rdata !== 32'h5243_0100)
+      if (rdata !== BLOCK_ID)
         fail($sformatf("ID read %08h right after rst_n", rdata));
     end else begin
       pclk_align();
@@ -1288,7 +1325,7 @@
     int states_seen;
     bit old_rate;
     old_rate = rate_active;
-    irq_clear(7'h06);
+    irq_clear(8'h86);
     expect_window(KIND_RESTART);
     phase_known = 0;
     reg_write(A_RATE, {31'b0, target});
@@ -1305,11 +1342,13 @@
     end else if (rate_active != target) begin
       fail($sformatf("RATE.ACTIVE %0d after a switch to %0d", rate_active, target));
     end
+    lost[target] = expect_fail;
     check_rate_idle();
     irq_read(status);
-    if (status[IRQ_SWITCH_DONE] !== !expect_fail || status[IRQ_SWITCH_FAIL] !== expect_fail)
-      fail($sformatf("IRQ_STATUS %02h after a switch, fail expected %0d", status[6:0], expect_fail));
-    irq_clear(7'h06);
+    if (status[IRQ_SWITCH_DONE] !== !expect_fail || status[IRQ_SWITCH_FAIL] !== expect_fail
+        || status[IRQ_CLOCK_LOST] !== expect_fail)
+      fail($sformatf("IRQ_STATUS %02h after a switch, fail expected %0d", status[7:0], expect_fail));
+    irq_clear(8'h86);
     wait_live();
   endtask
 
@@ -1317,7 +1356,7 @@
   task automatic rate_same();
     logic [31:0] status;
     int windows_before;
-    irq_clear(7'h06);
+    irq_clear(8'h86);
     windows_before = windows_seen;
     reg_write(A_RATE, {31'b0, rate_active});
     reg_rate_sel = {31'b0, rate_active};
@@ -1326,8 +1365,8 @@
     core_wait(300);
     check_rate_idle();
     irq_read(status);
-    if (status[IRQ_SWITCH_DONE] || status[IRQ_SWITCH_FAIL])
-      fail($sformatf("IRQ_STATUS %02h after RATE_SEL was written with the active clock", status[6:0]));
+    if (status[IRQ_SWITCH_DONE] || status[IRQ_SWITCH_FAIL] || status[IRQ_CLOCK_LOST])
+      fail($sformatf("IRQ_STATUS %02h after RATE_SEL was written with the active clock", status[7:0]));
     if (windows_seen != windows_before || sb_state != LIVE || window_expected)
       fail("RATE_SEL written with the active clock started a switch");
   endtask
@@ -1343,11 +1382,13 @@
     int polls;
     int began;
     int took;
+    int lost_edge;
+    int select_edge;
     bit old_rate;
     logic [31:0] ignored;
     old_rate = rate_active;
     reg_write(A_TIMEOUT, timeout);
-    irq_clear(7'h06);
+    irq_clear(8'h86);
     expect_window(KIND_RESTART);
     phase_known = 0;
     reg_write(A_RATE, {31'b0, target});
@@ -1355,10 +1396,18 @@
     polls = 0;
     began = -1;
     took = -1;
+    lost_edge = -1;
+    select_edge = -1;
     forever begin
       reg_read(A_RATE, rdata);
       rate_active = rdata[1];
 
+      // the loss sets the LOST bit, and RATE_SEL turns back when the old clock is requested
+      if (rdata[9 + target] && !lost[target] && lost_edge < 0)
+        lost_edge = rs_edge;
+      if (rdata[0] == old_rate && lost_edge >= 0 && select_edge < 0)
+        select_edge = rs_edge;
+
       // a RATE write inside the switch changes nothing, without error
       if (rdata[6:4] == 3'd3 && began < 0) begin
         began = $rtoi($realtime);
@@ -1379,10 +1428,17 @@
       $display("[%0t] switch to %0d with SWITCH_TIMEOUT %0d: about %0d pclk cycles in SWITCH", $realtime, target,
                timeout, took);
 
-    // polls are three pclk cycles apart; the return to the old clock adds a fixed time after the timeout
-    if (expect_fail && took < timeout - 4)
+    // polls are two pclk cycles apart, so the fallback is known to one cycle either way; the time from the first
+    // poll in SWITCH to the first in RESTART adds the fallback and the enable of the old clock to the timeout
+    if (expect_fail && (took < timeout + FALLBACK_CYCLES - 2 || took > timeout + FALLBACK_CYCLES + 12))
       fail($sformatf("switch fell back after about %0d pclk cycles in SWITCH, SWITCH_TIMEOUT %0d", took,
                      timeout));
+    if (expect_fail && lost_edge >= 0
+        && (select_edge - lost_edge < FALLBACK_CYCLES - 1 || select_edge - lost_edge > FALLBACK_CYCLES + 1))
+      fail($sformatf("old clock requested %0d pclk cycles after the loss of the new one, %0d expected",
+                     select_edge - lost_edge, FALLBACK_CYCLES));
+    if (!expect_fail && lost_edge >= 0)
+      fail("a running clock was declared lost");
     if (expect_fail && fallback_timeout >= 0) begin
       if (took - fallback_took < timeout - fallback_timeout - 8
           || took - fallback_took > timeout - fallback_timeout + 8)
@@ -1398,11 +1454,13 @@
                      expect_fail));
     if (expect_fail)
       reg_rate_sel = {31'b0, old_rate};
+    lost[target] = expect_fail;
     check_rate_idle();
     irq_read(status);
-    if (status[IRQ_SWITCH_DONE] !== !expect_fail || status[IRQ_SWITCH_FAIL] !== expect_fail)
-      fail($sformatf("IRQ_STATUS %02h after a switch, fail expected %0d", status[6:0], expect_fail));
-    irq_clear(7'h06);
+    if (status[IRQ_SWITCH_DONE] !== !expect_fail || status[IRQ_SWITCH_FAIL] !== expect_fail
+        || status[IRQ_CLOCK_LOST] !== expect_fail)
+      fail($sformatf("IRQ_STATUS %02h after a switch, fail expected %0d", status[7:0], expect_fail));
+    irq_clear(8'h86);
     wait_live();
   endtask
 
@@ -1441,6 +1499,22 @@
     if (rate_active == target)
       fail("RATE.ACTIVE is the held clock after presetn in SWITCH");
     reg_rate_sel = {31'b0, rate_active};
+
+    // with neither enable on, clk_hs is requested first: a held clk_hs is declared lost, a running one restarts the
+    // parked core at once
+    lost[target] = (target == 0);
+    if (rdata[10:9] !== {1'b0, lost[0]})
+      fail($sformatf("RATE %08h after presetn in SWITCH with clk_%s held", rdata, target ? "ls" : "hs"));
+    if (target && polls > 60)
+      fail($sformatf("%0d polls of RATE before RUN after presetn in SWITCH with clk_hs running", polls));
+    begin
+      logic [31:0] status;
+      irq_read(status);
+      if (status[7:0] !== (lost[target] ? 8'h84 : 8'h00))
+        fail($sformatf("IRQ_STATUS %02h after presetn in SWITCH, LOST bit of the held clock %0d", status[7:0],
+                       lost[target]));
+      irq_clear(8'h84);
+    end
     check_rate_idle();
     ls_hold = 0;
     hs_hold = 0;
@@ -1906,6 +1980,7 @@
         join
         shadow_apb_reset();
         pclk_wait(2);
+        wait_core_ready(ANSWER_CYCLES);
         if (kind == 0) begin
           // the core either loads the held values or drops the update
           core_wait(600);
@@ -1980,7 +2055,7 @@
 
     // read-only and write-only
     apb(1, A_ID, 32'h0, 4'hF, rdata, err);
-    reg_check(A_ID, 32'h5243_0100);
+    reg_check(A_ID, BLOCK_ID);
     apb(1, A_CORE_STATUS, 32'hFFFF_FFFF, 4'hF, rdata, err);
     reg_write(A_SEQ_CTRL, 32'h0000_0003);
     reg_check(A_SEQ_CTRL, 32'h0000_0003);
@@ -2101,15 +2176,15 @@
     check_rate_idle();
 
     // interrupt output follows status and enable
-    reg_write(A_IRQ_ENABLE, 32'h7F);
+    reg_write(A_IRQ_ENABLE, 32'hFF);
     begin
       logic [31:0] status;
       irq_read(status);
       if (!status[IRQ_SWITCH_DONE])
         fail("SWITCH_DONE not set");
-      reg_write(A_IRQ_ENABLE, 32'h7D);
+      reg_write(A_IRQ_ENABLE, 32'hFD);
       irq_read(status);
-      irq_clear(7'h7F);
+      irq_clear(8'hFF);
       irq_read(status);
       if (status != 0)
         fail($sformatf("IRQ_STATUS %02h after clearing every bit", status));
@@ -2140,8 +2215,8 @@
     pclk_align();
     irq_read(status);
     if (!status[IRQ_WRAP_NO_SWAP] || status[IRQ_SWAP_DONE])
-      fail($sformatf("IRQ_STATUS %02h after wraps without a swap", status[6:0]));
-    irq_clear(7'h10);
+      fail($sformatf("IRQ_STATUS %02h after wraps without a swap", status[7:0]));
+    irq_clear(8'h10);
 
     // the running buffer refuses writes, also while the posted queue is full
     seq_entry(0, 1, 64'h1, 1, accepted);
@@ -2201,7 +2276,7 @@
     irq_read(status);
     if (!status[IRQ_SWAP_DONE])
       fail("SWAP_DONE not set");
-    irq_clear(7'h01);
+    irq_clear(8'h01);
     reg_check(A_SEQ_CTRL, 32'h0000_0103, 32'h0001_03FF);
 
     // reload the idle buffer and swap back, with the swap request near a wrap
@@ -2254,7 +2329,7 @@
         fail("write accepted around the wrap neither landed nor was reported dropped");
       if (rdata !== 32'h8008_0010)
         seq_known[0][1] = 0;
-      irq_clear(7'h40);
+      irq_clear(8'h40);
     end
     check_status_bits();
     check_shadow_registers();
@@ -2525,13 +2600,13 @@
   task automatic check_irq_latency();
     int seen;
     realtime latency;
-    irq_clear(7'h7F);
+    irq_clear(8'hFF);
     reg_write(A_IRQ_ENABLE, 32'(1 << IRQ_WRAP_NO_SWAP));
     for (int k = 0; k < 6; k++) begin
       seen = wraps_no_swap;
       wait (wraps_no_swap != seen);
       #100ns;
-      irq_clear(7'(1 << IRQ_WRAP_NO_SWAP));
+      irq_clear(8'(1 << IRQ_WRAP_NO_SWAP));
       if (irq !== 1'b0)
         fail("irq still high after IRQ_STATUS was cleared");
       seen = wraps_no_swap;
@@ -2547,7 +2622,543 @@
                        IRQ_LATENCY_NS));
     end
     reg_write(A_IRQ_ENABLE, 0);
-    irq_clear(7'h7F);
+    irq_clear(8'hFF);
+  endtask
+
+  // runs of release 1.1: converter clocks that stop
+
+  int drain_offset = -1;
+
+  task automatic clock_stop(bit rate, bit level);
+    if (rate) begin
+      ls_hold_level = level;
+      ls_hold = 1;
+    end else begin
+      hs_hold_level = level;
+      hs_hold = 1;
+    end
+  endtask
+
+  task automatic clock_start(bit rate);
+    if (rate)
+      ls_hold = 0;
+    else
+      hs_hold = 0;
+  endtask
+
+  // first poll of RATE that saw each state, a new LOST bit and a changed RATE_SEL, until RUN with the core ready
+  typedef struct {
+    int state_edge[5];
+    int lost_edge[2];
+    int select_edge;
+    logic [31:0] last;
+  } watch_t;
+
+  task automatic switch_watch(output watch_t watch, input int limit);
+    logic [31:0] rdata;
+    bit lost_before[2];
+    int select_first;
+    int polls;
+    watch.state_edge = '{-1, -1, -1, -1, -1};
+    watch.lost_edge = '{-1, -1};
+    watch.select_edge = -1;
+    lost_before = lost;
+    select_first = -1;
+    polls = 0;
+    forever begin
+      reg_read(A_RATE, rdata);
+      rate_active = rdata[1];
+      if (rdata[6:4] > 4)
+        fail($sformatf("RATE.STATE %0d is not a state", rdata[6:4]));
+      else if (watch.state_edge[rdata[6:4]] < 0)
+        watch.state_edge[rdata[6:4]] = rs_edge;
+      for (int rate = 0; rate < 2; rate++) begin
+        if (rdata[9 + rate] && !lost_before[rate] && watch.lost_edge[rate] < 0) begin
+          watch.lost_edge[rate] = rs_edge;
+
+          // the lost clock is stopped and the other one is not yet requested, so no core edge has passed
+          if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 2'b00 || lo_hop !== 1'b0)
+            fail($sformatf("m_axis_tvalid %b, m_axis_tuser %b, lo_hop %b after clk_%s was declared lost",
+                           m_axis_tvalid, m_axis_tuser, lo_hop, rate ? "ls" : "hs"));
+          if (rdata[8])
+            fail("RATE.CORE_READY 1 with a clock declared lost");
+        end
+        lost_before[rate] = rdata[9 + rate];
+      end
+      if (select_first < 0)
+        select_first = rdata[0];
+      else if (rdata[0] != select_first && watch.select_edge < 0)
+        watch.select_edge = rs_edge;
+      if (rdata[6:4] == 0 && rdata[8])
+        break;
+      polls++;
+      if (polls > limit) begin
+        fail($sformatf("rate switch never returned to RUN, RATE %08h", rdata));
+        break;
+      end
+    end
+    watch.last = rdata;
+  endtask
+
+  // a switch whose old clock stops at a level: before the core sees the request (DRAIN), or once the core has
+  // halted and before the old enable falls (STOP)
+  task automatic lost_switch(bit target, bit in_stop, bit level, int timeout);
+    watch_t watch;
+    logic [31:0] status;
+    bit old_rate;
+    int bound;
+    int write_edge;
+    int waited;
+    old_rate = rate_active;
+    bound = (timeout > WAIT_FLOOR) ? timeout : WAIT_FLOOR;
+    reg_write(A_TIMEOUT, timeout);
+    irq_clear(8'h86);
+    expect_window(KIND_RESTART);
+    phase_known = 0;
+    if (!in_stop) begin
+      #($urandom_range(2000) / 1000.0);
+      clock_stop(old_rate, level);
+      reg_write(A_RATE, {31'b0, target});
+    end else begin
+      fork
+        reg_write(A_RATE, {31'b0, target});
+        begin
+          // the core halts within a few core cycles of the first drained beat, and the old request falls three
+          // pclk cycles after the halt
+          fork
+            wait (m_axis_tvalid === 1'b0);
+            #200;
+          join_any
+          disable fork;
+          if (m_axis_tvalid !== 1'b0)
+            fail("bench setup: no drained beat after the RATE write");
+          #(2.0 + $urandom_range(8000) / 1000.0);
+          clock_stop(old_rate, level);
+        end
+      join
+    end
+    write_edge = rs_edge;
+    reg_rate_sel = {31'b0, target};
+    switch_watch(watch, 2000);
+    if (trace)
+      $display("[%0t] clk_%s stopped at %b in %s: write %0d, DRAIN %0d, STOP %0d, SWITCH %0d, RESTART %0d, lost %0d %0d",
+               $realtime, old_rate ? "ls" : "hs", level, in_stop ? "STOP" : "DRAIN", write_edge,
+               watch.state_edge[1], watch.state_edge[2], watch.state_edge[3], watch.state_edge[4],
+               watch.lost_edge[0], watch.lost_edge[1]);
+
+    if (watch.lost_edge[old_rate] < 0)
+      fail($sformatf("clk_%s stopped in %s but was not declared lost", old_rate ? "ls" : "hs",
+                     in_stop ? "STOP" : "DRAIN"));
+    if (watch.lost_edge[target] >= 0)
+      fail($sformatf("running clk_%s declared lost", target ? "ls" : "hs"));
+    if (!in_stop) begin
+      // with no core clock the wait is counted in pclk alone, so the offset past the bound is the same each time
+      waited = watch.lost_edge[old_rate] - write_edge - bound;
+      if (watch.state_edge[2] >= 0)
+        fail("STOP reached although the core could not halt");
+      if (waited < 0 || waited > 6)
+        fail($sformatf("DRAIN declared the old clock lost %0d pclk cycles after the RATE write, bound %0d",
+                       watch.lost_edge[old_rate] - write_edge, bound));
+      if (drain_offset >= 0 && waited != drain_offset)
+        fail($sformatf("DRAIN ended %0d cycles past a bound of %0d and %0d past an earlier one", waited, bound,
+                       drain_offset));
+      drain_offset = waited;
+    end else begin
+      waited = watch.lost_edge[old_rate] - watch.state_edge[2];
+      if (watch.state_edge[2] < 0)
+        fail("bench setup: the old clock stopped before the core halted, and STOP was never seen");
+      else if (waited < bound - 2 || waited > bound + 4)
+        fail($sformatf("STOP declared the old clock lost %0d pclk cycles after it was seen, bound %0d", waited,
+                       bound));
+    end
+    if (watch.select_edge >= 0)
+      fail("RATE_SEL changed during a switch that completed");
+    if (rate_active != target)
+      fail($sformatf("RATE.ACTIVE %0d after a switch to %0d with the old clock lost", rate_active, target));
+    lost[old_rate] = 1;
+    lost[target] = 0;
+    check_rate_idle();
+    irq_read(status);
+    if (!status[IRQ_SWITCH_DONE] || status[IRQ_SWITCH_FAIL] || !status[IRQ_CLOCK_LOST])
+      fail($sformatf("IRQ_STATUS %02h after a switch with the old clock lost", status[7:0]));
+    irq_clear(8'h86);
+    wait_live();
+  endtask
+
+  // the new clock stops in RESTART: it is declared lost and the core restarts on the old one
+  task automatic restart_loss(bit target, bit level, int timeout, int after = 0);
+    watch_t watch;
+    logic [31:0] rdata;
+    logic [31:0] status;
+    bit old_rate;
+    int bound;
+    int restart_edge;
+    int waited;
+    int polls;
+    old_rate = rate_active;
+    bound = (timeout > WAIT_FLOOR) ? timeout : WAIT_FLOOR;
+    reg_write(A_TIMEOUT, timeout);
+    irq_clear(8'h86);
+    expect_window(KIND_RESTART);
+    phase_known = 0;
+    reg_write(A_RATE, {31'b0, target});
+    reg_rate_sel = {31'b0, target};
+    polls = 0;
+    do begin
+      reg_read(A_RATE, rdata);
+      rate_active = rdata[1];
+      polls++;
+    end while (rdata[6:4] != 3'd4 && !(rdata[6:4] == 3'd0 && rdata[8]) && polls < 200);
+    if (rdata[6:4] != 3'd4) begin
+      fail("bench setup: RESTART was not seen");
+      return;
+    end
+    restart_edge = rs_edge;
+    if (after > 0)
+      pclk_wait(after);
+    #($urandom_range(2000) / 1000.0);
+    clock_stop(target, level);
+    switch_watch(watch, 2000);
+    if (trace)
+      $display("[%0t] clk_%s stopped at %b in RESTART: RESTART %0d, lost %0d %0d, RATE_SEL back %0d",
+               $realtime, target ? "ls" : "hs", level, restart_edge, watch.lost_edge[0], watch.lost_edge[1],
+               watch.select_edge);
+
+    // the wait starts when the core reset is released, a few cycles into RESTART
+    waited = watch.lost_edge[target] - restart_edge;
+    if (watch.lost_edge[target] < 0)
+      fail($sformatf("clk_%s stopped in RESTART but was not declared lost", target ? "ls" : "hs"));
+    else if (waited < bound || waited > bound + 12)
+      fail($sformatf("RESTART declared the new clock lost %0d pclk cycles after it was seen, bound %0d", waited,
+                     bound));
+    if (watch.lost_edge[old_rate] >= 0)
+      fail($sformatf("running clk_%s declared lost", old_rate ? "ls" : "hs"));
+    if (watch.select_edge - watch.lost_edge[target] < FALLBACK_CYCLES - 1
+        || watch.select_edge - watch.lost_edge[target] > FALLBACK_CYCLES + 1)
+      fail($sformatf("old clock requested %0d pclk cycles after the loss of the new one, %0d expected",
+                     watch.select_edge - watch.lost_edge[target], FALLBACK_CYCLES));
+    if (rate_active != old_rate)
+      fail($sformatf("RATE.ACTIVE %0d after the new clock was lost in RESTART", rate_active));
+    reg_rate_sel = {31'b0, old_rate};
+    lost[target] = 1;
+    lost[old_rate] = 0;
+    check_rate_idle();
+    irq_read(status);
+    if (status[IRQ_SWITCH_DONE] || !status[IRQ_SWITCH_FAIL] || !status[IRQ_CLOCK_LOST])
+      fail($sformatf("IRQ_STATUS %02h after the new clock was lost in RESTART", status[7:0]));
+    irq_clear(8'h86);
+    wait_live();
+  endtask
+
+  task automatic run_lost_clock();
+    coef_step_random(6);
+    coef_step_random(21);
+    seq_fill(0, 20);
+    configure(1, $urandom_range(100), $urandom_range(100), 21, $urandom_range(40));
+    start_stream($urandom_range(100), $urandom_range(100), $urandom_range(40), 6, 1, 0, 20);
+    reg_write(A_IRQ_ENABLE, 32'(1 << IRQ_CLOCK_LOST));
+    traffic(300);
+
+    // the old clock stops in DRAIN and in STOP, in each direction and at each level; the DRAIN bounds are the
+    // floor and a SWITCH_TIMEOUT above it
+    lost_switch(1, 0, 1, 12);
+    traffic(300);
+    clock_start(0);
+    check_status_bits();
+    lost_switch(0, 1, 0, 300);
+    traffic(300);
+    clock_start(1);
+    lost_switch(1, 1, 1, 100);
+    traffic(300);
+    clock_start(0);
+    lost_switch(0, 0, 0, 300);
+    traffic(300);
+    clock_start(1);
+    check_status_bits();
+    check_shadow_registers();
+
+    // the new clock stops in RESTART, in each direction; a healthy switch clears the LOST bit of its clock first
+    rate_switch(1);
+    traffic(300);
+    restart_loss(0, $urandom_range(1), 270);
+    traffic(300);
+    clock_start(0);
+    core_wait(50);
+    rate_switch(0);
+    traffic(300);
+    restart_loss(1, $urandom_range(1), 40);
+    traffic(300);
+    clock_start(1);
+    core_wait(50);
+
+    // the new clock stops once the core has left reset but before it reports ready
+    rate_switch(1);
+    traffic(300);
+    restart_loss(0, $urandom_range(1), 100, 3);
+    traffic(300);
+    clock_start(0);
+    core_wait(50);
+    rate_switch(0);
+    traffic(300);
+    rate_switch(1);
+    traffic(300);
+
+    // clk_hs held still as the new clock: SWITCH expires, clk_hs is lost and clk_ls runs again
+    clock_stop(0, $urandom_range(1));
+    rate_switch_timed(0, 40, 1);
+    traffic(300);
+    clock_start(0);
+    core_wait(50);
+    rate_switch(0);
+    traffic(300);
+    check_rate_idle();
+    check_status_bits();
+    check_shadow_registers();
+  endtask
+
+  // a core access that the stopped core cannot answer ends with PSLVERR in its 129th access cycle
+  task automatic access_timed_out(bit write, logic [15:0] addr, logic [31:0] data = 0);
+    logic [31:0] rdata;
+    logic err;
+    apb_expect(write, addr, data, write ? 4'hF : 4'h0, 1, rdata, err);
+    if (apb_waits != APB_WAIT_LIMIT)
+      fail($sformatf("%s %04h with the core clock stopped ended after %0d wait cycles, %0d expected",
+                     write ? "write" : "read", addr, apb_waits, APB_WAIT_LIMIT));
+    if (!write && rdata !== 32'h0)
+      fail($sformatf("timed-out read of %04h returned %08h", addr, rdata));
+  endtask
+
+  task automatic access_refused(bit write, logic [15:0] addr, logic [31:0] data = 0);
+    logic [31:0] rdata;
+    logic err;
+    apb_expect(write, addr, data, write ? 4'hF : 4'h0, 1, rdata, err);
+    if (apb_waits != 0)
+      fail($sformatf("%s %04h refused after %0d wait cycles, at once expected", write ? "write" : "read", addr,
+                     apb_waits));
+  endtask
+
+  // every kind of core resource refused at once, the registers served, RATE.CORE_READY at 0
+  task automatic check_refused();
+    reg_check(A_RATE, {21'b0, lost[1], lost[0], 1'b0, 1'b0, 3'd0, 2'b0, rate_active, reg_rate_sel[0]});
+    access_refused(0, A_CORE_STATUS);
+    access_refused(1, A_UPDATE, $urandom());
+    access_refused(0, coef_addr(2, 12, 1));
+    access_refused(1, coef_addr(3, 200, 0), $urandom());
+    access_refused(1, coef_addr(3, 200, 3), $urandom());
+    access_refused(0, seq_addr(1, 7, 0));
+    access_refused(1, seq_addr(1, 7, 0), $urandom());
+    access_refused(1, seq_addr(1, 7, 1), $urandom());
+    access_refused(1, A_SEQ_CTRL, 32'h1_0000 | reg_seq_last);
+    check_shadow_registers();
+  endtask
+
+  task automatic run_core_stopped();
+    logic [31:0] rdata;
+    logic [31:0] status;
+    logic err;
+    int lanes[8];
+    logic [31:0] old_word;
+    int accepted;
+    int entry;
+    bit level;
+
+    coef_step_random(12);
+    coef_step_random(0);
+    reg_write(A_SEQ_CTRL, 3);
+    seq_load(0, 3, 20, 0);
+    seq_load(1, 3, 20, 1);
+    pclk_wait(20);
+    start_stream($urandom_range(60), $urandom_range(60), $urandom_range(30), 12, 1, 0, 20, 3);
+    traffic(300);
+
+    // a CORE_STATUS read, then the clock returns and answers it
+    level = $urandom_range(1);
+    clock_stop(0, level);
+    pclk_wait(2);
+    access_timed_out(0, A_CORE_STATUS);
+    check_refused();
+    clock_start(0);
+    wait_core_ready(ANSWER_CYCLES);
+    check_corr_live();
+    traffic(300);
+
+    // an UPDATE whose request stays held takes effect when the clock returns
+    configure(0, $urandom_range(60), $urandom_range(60), 12, $urandom_range(30));
+    clock_stop(0, !level);
+    pclk_wait(2);
+    pending_cfg = core_cfg_now(rate_active);
+    expect_window(KIND_UPDATE);
+    set_plant_loop(pending_cfg);
+    access_timed_out(1, A_UPDATE, $urandom());
+    check_refused();
+    clock_start(0);
+    wait_core_ready(ANSWER_CYCLES);
+    wait_live();
+    traffic(300);
+
+    // coefficient and sequence reads
+    clock_stop(0, level);
+    pclk_wait(2);
+    access_timed_out(0, coef_addr(2, 12, 1));
+    check_refused();
+    clock_start(0);
+    wait_core_ready(ANSWER_CYCLES);
+    clock_stop(0, !level);
+    pclk_wait(2);
+    access_timed_out(0, seq_addr(1, 2, 1));
+    check_refused();
+    clock_start(0);
+    wait_core_ready(ANSWER_CYCLES);
+    traffic(200);
+
+    // presetn while a core read still waits on the stopped clock: its request stays held, so core accesses are
+    // refused at once until the clock returns and answers it
+    clock_stop(0, !level);
+    pclk_wait(2);
+    fork
+      apb(0, A_CORE_STATUS, 0, 0, rdata, err);
+      begin
+        pclk_wait(40);
+        #($urandom_range(9000) / 1000.0);
+        presetn = 0;
+        repeat (4) @(posedge pclk);
+        #0.5;
+        presetn = 1;
+      end
+    join
+    shadow_apb_reset();
+    pclk_wait(2);
+    check_refused();
+    clock_start(0);
+    wait_core_ready(ANSWER_CYCLES);
+    traffic(200);
+
+    // a coefficient commit is held through presetn alone, and ends with the core reset
+    foreach (lanes[i]) lanes[i] = $urandom_range(65535);
+    for (int j = 0; j < 3; j++)
+      coef_word(1, 77, j, {16'(lanes[2 * j + 1]), 16'(lanes[2 * j])});
+    clock_stop(0, level);
+    pclk_wait(2);
+    access_timed_out(1, coef_addr(1, 77, 3), {16'(lanes[7]), 16'(lanes[6])});
+    check_refused();
+    apb_reset();
+    check_refused();
+    expect_window(KIND_RESET);
+    reset_seen = 1;
+    reset_at = cyc;
+    phase_known = 0;
+    rst_n = 0;
+    pclk_wait(4);
+    rst_n = 1;
+    check_refused();
+    phase_settle = 8;
+    clock_start(0);
+    wait_live();
+    old_word = {16'(coef_mem[1][77][7]), 16'(coef_mem[1][77][6])};
+    reg_read(coef_addr(1, 77, 3), rdata);
+    if (coef_known[1][77] && rdata !== old_word && rdata !== {16'(lanes[7]), 16'(lanes[6])})
+      fail($sformatf("commit held into the core reset left %08h, neither old %08h nor new", rdata, old_word));
+    if (rdata === {16'(lanes[7]), 16'(lanes[6])}) begin
+      foreach (lanes[i]) coef_mem[1][77][i] = int'($signed(16'(lanes[i])));
+      coef_known[1][77] = 1;
+    end
+    coef_readback(1, 77);
+    stage_seq_valid = 0;
+    foreach (stage_coef_valid[j]) stage_coef_valid[j] = 0;
+
+    // posted sequence writes fill the queue, and the next one times out and writes nothing
+    reg_write(A_SEQ_CTRL, 3);
+    reg_write(A_CTRL, 1);
+    configure(0, $urandom_range(60), $urandom_range(60), 12, $urandom_range(30));
+    do_update();
+    for (int e = 40; e < 46; e++)
+      seq_entry(1, e, {$urandom(), $urandom()}, 0, accepted);
+    pclk_wait(20);
+    traffic(100);
+    clock_stop(0, !level);
+    pclk_wait(2);
+    accepted = 0;
+    entry = -1;
+    for (int e = 40; e < 46 && entry < 0; e++) begin
+      logic [63:0] value;
+      value = {$urandom(), $urandom()};
+      apb_expect(1, seq_addr(1, e, 0), value[31:0], 4'hF, 0, rdata, err);
+      apb_expect(1, seq_addr(1, e, 1), value[63:32], 4'hF, ERR_ANY, rdata, err);
+      if (!err && apb_waits == 0) begin
+        seq_mem[1][e] = value;
+        accepted++;
+      end else begin
+        entry = e;
+        if (!err || apb_waits != APB_WAIT_LIMIT)
+          fail($sformatf("sequence commit behind a full queue: pslverr %b after %0d wait cycles", err, apb_waits));
+      end
+    end
+    if (accepted < 2 || accepted > 3)
+      fail($sformatf("%0d sequence commits posted with the core clock stopped, 2 or 3 expected", accepted));
+    check_refused();
+    clock_start(0);
+    wait_core_ready(4 * ANSWER_CYCLES);
+    for (int e = 40; e < 46; e++)
+      seq_readback(1, e);
+    traffic(200);
+
+    // a sequence commit that waits for room in the queue ends with PSLVERR once rst_n has reset the core
+    clock_stop(0, !level);
+    pclk_wait(2);
+    entry = -1;
+    for (int e = 50; e < 56 && entry < 0; e++) begin
+      logic [63:0] value;
+      bit reset_in_wait;
+      value = {$urandom(), $urandom()};
+      reset_in_wait = 0;
+      apb_expect(1, seq_addr(1, e, 0), value[31:0], 4'hF, 0, rdata, err);
+      fork
+        apb_expect(1, seq_addr(1, e, 1), value[63:32], 4'hF, ERR_ANY, rdata, err);
+        begin
+          pclk_wait(20);
+          if (psel && !pready) begin
+            reset_in_wait = 1;
+            expect_window(KIND_RESET);
+            reset_seen = 1;
+            reset_at = cyc;
+            phase_known = 0;
+            rst_n = 0;
+            pclk_wait(4);
+            rst_n = 1;
+            phase_settle = 8;
+          end
+        end
+      join
+      if (reset_in_wait) begin
+        entry = e;
+        if (!err || apb_waits >= APB_WAIT_LIMIT)
+          fail($sformatf("sequence commit waiting for room through rst_n: pslverr %b after %0d wait cycles", err,
+                         apb_waits));
+      end else if (err) begin
+        fail("sequence commit refused while the queue had room");
+      end
+    end
+    if (entry < 0)
+      fail("no sequence commit waited for room with the core clock stopped");
+    clock_start(0);
+    wait_live();
+    traffic(200);
+
+    // a SWAP on a stopped clock times out with SEQ_LAST unchanged; its held request may still swap at a wrap
+    clock_stop(0, level);
+    pclk_wait(2);
+    access_timed_out(1, A_SEQ_CTRL, 32'h1_0002);
+    check_refused();
+    swap_state = 1;
+    swap_start_edge = cyc;
+    swap_ack_edge = -1;
+    swap_last_core = 2;
+    clock_start(0);
+    wait_core_ready(ANSWER_CYCLES);
+    reg_check(A_SEQ_CTRL, 32'h3, 32'hFF);
+    traffic(1500);
+    check_status_bits();
+    check_shadow_registers();
   endtask
 
   task automatic run_swap_wrap();
@@ -2642,6 +3253,8 @@
       "detector": run_detector();
       "delay": run_delay();
       "swap_wrap": run_swap_wrap();
+      "lost_clock": run_lost_clock();
+      "core_stopped": run_core_stopped();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     traffic(50);
