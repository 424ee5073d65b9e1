--- a/tests/rate_switch/rate_switch_tb.sv
+++ b/tests/rate_switch/rate_switch_tb.sv
@@ -131,6 +131,8 @@
   int      hs_slip = 0;
   int      ls_slip = 0;
   int      pclk_slip = 0;
+  bit      hs_run = 1'b1;
+  bit      hs_hold = 1'b0;
   bit      ls_run = 1'b1;
   bit      ls_hold = 1'b0;
   realtime hs_rise = -1;
@@ -140,12 +142,17 @@
     #1;
     #(hs_start);
     forever begin
-      hs_rise = $realtime;
-      clk_hs = 1'b1;
-      #(HS_HALF);
-      clk_hs = 1'b0;
-      #(HS_HALF + hs_slip);
-      hs_slip = 0;
+      if (hs_run) begin
+        hs_rise = $realtime;
+        clk_hs = 1'b1;
+        #(HS_HALF);
+        clk_hs = 1'b0;
+        #(HS_HALF + hs_slip);
+        hs_slip = 0;
+      end else begin
+        clk_hs = hs_hold;
+        #(HS_HALF);
+      end
     end
   end
 
@@ -241,20 +248,30 @@
   // index 2 * leg + value, and an edge without exactly one enable on takes the shorter delay of its direction
   function automatic realtime root_delay(input logic value);
     realtime since [2];
+    realtime moved [2];
     realtime shortest;
     int leg;
     since[0] = $realtime - (value ? hs_rise : hs_fall);
     since[1] = $realtime - (value ? ls_rise : ls_fall);
+    moved[0] = $realtime - ((hs_rise > hs_fall) ? hs_rise : hs_fall);
+    moved[1] = $realtime - ((ls_rise > ls_fall) ? ls_rise : ls_fall);
     leg = ((enable_hs === 1'b1) == (enable_ls === 1'b1)) ? -1 : (enable_hs === 1'b1) ? 0 : 1;
-    if (leg >= 0 && since[leg] >= 0 && since[leg] <= ROOT_WINDOW &&
-        (leg_delay[2 * leg + value] < 0 || since[leg] < leg_delay[2 * leg + value]))
-      leg_delay[2 * leg + value] = since[leg];
-    if (leg >= 0 && leg_delay[2 * leg + value] >= 0)
-      return leg_delay[2 * leg + value];
     shortest = -1;
     for (int other = 0; other < 2; other++)
       if (leg_delay[2 * other + value] >= 0 && (shortest < 0 || leg_delay[2 * other + value] < shortest))
         shortest = leg_delay[2 * other + value];
+
+    // the root cell takes the arc of the input that changed last, so a leg's delay is learned only from an edge
+    // after which the other clock has not moved. An edge of its own leg that the other clock's later edge has
+    // made earlier, by no more than down to the other leg's arc, keeps its own delay
+    if (leg >= 0 && since[leg] >= 0 && since[leg] <= ROOT_WINDOW && moved[1 - leg] > since[leg] &&
+        (leg_delay[2 * leg + value] < 0 || since[leg] < leg_delay[2 * leg + value]))
+      leg_delay[2 * leg + value] = since[leg];
+    if (leg >= 0 && leg_delay[2 * leg + value] >= 0 && since[leg] >= 0 && moved[1 - leg] <= since[leg] &&
+        since[leg] >= shortest && since[leg] < leg_delay[2 * leg + value])
+      return since[leg];
+    if (leg >= 0 && leg_delay[2 * leg + value] >= 0)
+      return leg_delay[2 * leg + value];
     return (shortest < 0) ? 0 : shortest;
   endfunction
 
@@ -305,7 +322,8 @@
     if (settle_watch && rst_n === 1'b1) begin
       if ($realtime - root_rise > settle_max)
         settle_max = $realtime - root_rise;
-      if ($realtime - root_rise >= sample_offset)
+      // a change with the root still for two periods is the asynchronous clear of a lost clock
+      if ($realtime - root_rise >= sample_offset && $realtime - root_rise < 4 * LS_HALF)
         fail($sformatf("outputs changed %0t ps after the root edge, after they were read", $realtime - root_rise));
     end
 
@@ -643,15 +661,18 @@
   int switches_down = 0;
   int switches_at_180 = 0;
   int timeouts = 0;
+  int dead_switches [2] = '{0, 0};
+  bit lost [2] = '{1'b0, 1'b0};
 
+  // SWITCH_DONE, SWITCH_FAIL and CLOCK_LOST
   task automatic check_irq(input logic [31:0] expected);
     logic [31:0] data;
     rd(IRQ_STATUS, data);
-    if ((data & 32'h6) !== expected)
-      fail($sformatf("IRQ_STATUS %h, expected %h in bits 2:1", data, expected));
+    if ((data & 32'h86) !== expected)
+      fail($sformatf("IRQ_STATUS %h, expected %h in bits 7, 2 and 1", data, expected));
     if (irq !== 1'b1)
       fail("irq low after a switch");
-    wr(IRQ_STATUS, 32'h7F);
+    wr(IRQ_STATUS, 32'hFF);
     #1;
     if (irq !== 1'b0)
       fail("irq still high after the status was cleared");
@@ -677,7 +698,8 @@
     wait_switch_start();
     wait_ready();
     rd(RATE, data);
-    if (data !== {23'd0, 1'b1, 6'd0, target, target})
+    lost[target] = 1'b0;
+    if (data !== {21'd0, lost[1], lost[0], 1'b1, 6'd0, target, target})
       fail($sformatf("RATE %h after a switch to %0d", data, target));
     check_irq(32'h2);
     wait_edges(4);
@@ -702,9 +724,10 @@
     wait_switch_start();
     wait_ready();
     rd(RATE, data);
-    if (data !== 32'h0000_0100)
+    lost[1] = 1'b1;
+    if (data !== {21'd0, lost[1], lost[0], 9'h100})
       fail($sformatf("RATE %h after a switch timeout", data));
-    check_irq(32'h4);
+    check_irq(32'h84);
     wait_edges(4);
     if (rate_now !== 1'b0)
       fail("core clock is not clk_hs after the timeout");
@@ -714,6 +737,74 @@
     ls_run = 1'b1;
   endtask
 
+  // the old clock stops in DRAIN, or in STOP once the core has halted, and stays stopped past the clear of its
+  // enable; the switch completes on the new clock and reports the old one lost
+  task automatic switch_dead_old(input bit target, input bit in_stop);
+    logic [31:0] data;
+    bit old_rate;
+    bit level;
+    int polls;
+    int state_seen;
+    old_rate = !target;
+    level = draw(0, 1);
+    slip_clocks();
+    if (!in_stop) begin
+      if (old_rate) begin
+        ls_hold = level;
+        ls_run = 1'b0;
+      end else begin
+        hs_hold = level;
+        hs_run = 1'b0;
+      end
+    end
+    fork
+      wr(RATE, {31'd0, target});
+      if (in_stop) begin
+        // the core halts a few cycles after the first drained beat, and the old request falls three pclk
+        // cycles after that
+        wait (m_axis_tvalid === 1'b0);
+        #(draw(3000, 12000));
+        if (old_rate) begin
+          ls_hold = level;
+          ls_run = 1'b0;
+        end else begin
+          hs_hold = level;
+          hs_run = 1'b0;
+        end
+      end
+    join
+    polls = 0;
+    state_seen = 0;
+    do begin
+      rd(RATE, data);
+      if (data[6:4] == 3'd1 || data[6:4] == 3'd2)
+        state_seen = data[6:4];
+      polls++;
+    end while (data[9 + old_rate] !== 1'b1 && polls < 400);
+    if (data[9 + old_rate] !== 1'b1)
+      fail($sformatf("clk_%s stopped in a switch but never declared lost", old_rate ? "ls" : "hs"));
+    if (m_axis_tvalid !== 1'b0 || lo_hop !== 1'b0 || m_axis_tuser !== 2'b00)
+      fail("outputs not cleared by the loss of the core clock");
+    wait_ready();
+    rd(RATE, data);
+    lost[old_rate] = 1'b1;
+    lost[target] = 1'b0;
+    if (data !== {21'd0, lost[1], lost[0], 1'b1, 6'd0, target, target})
+      fail($sformatf("RATE %h after a switch to %0d with the old clock lost", data, target));
+    check_irq(32'h82);
+    wait_edges(4);
+    if (rate_now !== target)
+      fail($sformatf("core clock is not clk_%s after the old clock was lost", target ? "ls" : "hs"));
+    dead_switches[target]++;
+    $display("%0t switch to clk_%s with clk_%s stopped %s in %s", $time, target ? "ls" : "hs", old_rate ? "ls" : "hs",
+             level ? "high" : "low", (state_seen == 2) ? "STOP" : "DRAIN");
+    wait_traffic(100, 200);
+    if (old_rate)
+      ls_run = 1'b1;
+    else
+      hs_run = 1'b1;
+  endtask
+
   task automatic reset_core_alone();
     @(posedge pclk);
     #(draw(1, 2 * PCLK_HALF - 1));
@@ -735,6 +826,7 @@
     repeat (4) @(posedge pclk);
     #1;
     presetn = 1'b1;
+    lost = '{1'b0, 1'b0};
     @(posedge pclk);
     rd(RATE, data);
     if (data[1:0] !== {rate, rate})
@@ -762,6 +854,7 @@
     #1;
     rst_n = 1'b1;
     presetn = 1'b1;
+    lost = '{1'b0, 1'b0};
     wait_ready();
     $display("%0t both resets", $time);
     wait_traffic(50, 100);
@@ -789,6 +882,7 @@
     int core_reset_at [2];
     int apb_reset_at;
     int both_at;
+    int dead_at [2];
     int index;
     bit skip_power_cycle;
     bit timeout_done;
@@ -827,6 +921,8 @@
     core_reset_at[1] = 2 * draw(2, 18) + 1;
     apb_reset_at = 2 * draw(2, 18) + 1;
     both_at = 2 * draw(2, 18) + 1;
+    dead_at[0] = 2 * draw(2, 18);
+    dead_at[1] = 2 * draw(2, 18) + 1;
     skip_power_cycle = $test$plusargs("no_power_cycle");
 `ifdef ANNOTATED
     // LOOP 0 takes lo_phase back into the converter within one cycle, sooner than the port budgets allow
@@ -875,6 +971,10 @@
         reset_apb_alone();
         apb_reset_done = 1'b1;
       end
+      if (index >= dead_at[0] && rate_now == 1'b0 && dead_switches[1] == 0)
+        switch_dead_old(1'b1, 1'b0);
+      if (index >= dead_at[1] && rate_now == 1'b1 && dead_switches[0] == 0)
+        switch_dead_old(1'b0, 1'b1);
       if (index == both_at && !skip_power_cycle) begin
         reset_both();
         restore_registers();
@@ -891,6 +991,8 @@
     $display("FIGURE switches_to_hs %0d", switches_down);
     $display("FIGURE switches_at_180 %0d", switches_at_180);
     $display("FIGURE switch_timeouts %0d", timeouts);
+    $display("FIGURE dead_old_switches_to_ls %0d", dead_switches[1]);
+    $display("FIGURE dead_old_switches_to_hs %0d", dead_switches[0]);
     $display("FIGURE valid_runs %0d", runs);
     $display("FIGURE valid_beats %0d", valid_beats);
     $display("FIGURE core_cycles %0d", edges);
@@ -911,6 +1013,8 @@
       fail("switch count short");
     if (timeouts != 1)
       fail("timeout case not run");
+    if (dead_switches[0] != 1 || dead_switches[1] != 1)
+      fail("dead old clock case not run in each direction");
     if (switches_at_180 < 5)
       fail($sformatf("only %0d switches inside a 180 degree dwell", switches_at_180));
     if (edges > CYCLE_LIMIT)
