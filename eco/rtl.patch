--- a/rtl/cymbal_rcb.sv
+++ b/rtl/cymbal_rcb.sv
@@ -81,6 +81,9 @@
   logic                 config_allowed;
   logic                 switch_done;
   logic                 switch_fail;
+  logic                 clock_lost;
+  logic                 lost_hs;
+  logic                 lost_ls;
 
   logic                 config_req;
   logic [CONFIG_W-1:0]  config_data;
@@ -144,8 +147,9 @@
   assign core_rst = !core_reset_n;
   assign apb_rst = !apb_reset_n;
 
-  // the two output registers with an asynchronous clear only clock in scan_mode
-  assign out_clear_n = rst_n || scan_mode;
+  // the output registers with an asynchronous clear also clear when a lost clock puts the core into reset,
+  // because that clock may never give the edge that a synchronous reset needs
+  assign out_clear_n = (rst_n && !restart) || scan_mode;
 
   // status into pclk
   rcb_sync #(
@@ -189,7 +193,10 @@
     .running_state    (rate_running),
     .config_allowed   (config_allowed),
     .switch_done      (switch_done),
-    .switch_fail      (switch_fail)
+    .switch_fail      (switch_fail),
+    .clock_lost       (clock_lost),
+    .lost_hs          (lost_hs),
+    .lost_ls          (lost_ls)
   );
 
   rcb_regs u_regs (
@@ -216,6 +223,9 @@
     .config_allowed       (config_allowed),
     .switch_done          (switch_done),
     .switch_fail          (switch_fail),
+    .clock_lost           (clock_lost),
+    .lost_hs              (lost_hs),
+    .lost_ls              (lost_ls),
     .core_reset_seen      (status_seen[0]),
     .core_loaded_seen     (status_seen[1]),
     .core_ready_seen      (status_seen[2]),
--- a/rtl/rcb_apb_read.sv
+++ b/rtl/rcb_apb_read.sv
@@ -23,7 +23,7 @@
   output logic        read_bad_address
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5243_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5243_0101;
 
   logic register_page;
 
--- a/rtl/rcb_rate_switch.sv
+++ b/rtl/rcb_rate_switch.sv
@@ -32,7 +32,10 @@
   output logic        running_state,
   output logic        config_allowed,
   output logic        switch_done,
-  output logic        switch_fail
+  output logic        switch_fail,
+  output logic        clock_lost,
+  output logic        lost_hs,
+  output logic        lost_ls
 );
 
   typedef enum logic [3:0] {
@@ -47,9 +50,11 @@
     S_RECOVER
   } state_t;
 
-  localparam logic [15:0] SETTLE_CYCLES = 16'd4;
+  localparam logic [15:0] SETTLE_CYCLES = 16'd32;
   localparam logic [15:0] CLEAR_CYCLES = 16'd4;
   localparam logic [15:0] RESTART_CYCLES = 16'd4;
+  localparam logic [15:0] WAIT_FLOOR = 16'd256;
+  localparam logic [15:0] SWITCH_FLOOR = 16'd16;
 
   state_t      state;
   logic        target;
@@ -59,10 +64,17 @@
   logic        en_target;
   logic        en_other;
   logic        ls_only;
+  logic        lost_side;
+  logic        wait_over;
+  logic        switch_over;
 
   assign en_target = target ? en_ls_seen : en_hs_seen;
   assign en_other = target ? en_hs_seen : en_ls_seen;
   assign ls_only = en_ls_seen && !en_hs_seen;
+
+  // DRAIN, STOP and RESTART wait on a converter clock for SWITCH_TIMEOUT, but never less than the floor
+  assign wait_over = (count >= timeout) && (count >= WAIT_FLOOR);
+  assign switch_over = (count >= timeout) && (count >= SWITCH_FLOOR);
   assign active = en_ls_seen;
   assign running_state = (state == S_RUN);
   assign config_allowed = (state == S_RUN) || (state == S_RESTART_WAIT);
@@ -95,15 +107,21 @@
       count <= 16'd0;
       switch_done <= 1'b0;
       switch_fail <= 1'b0;
+      clock_lost <= 1'b0;
+      lost_side <= ls_only;
+      lost_hs <= 1'b0;
+      lost_ls <= 1'b0;
     end else begin
       switch_done <= 1'b0;
       switch_fail <= 1'b0;
+      clock_lost <= 1'b0;
       count <= count + 16'd1;
 
       case (state)
         S_RUN: begin
           if (rate_write && (rate_value != active)) begin
             state <= S_DRAIN;
+            count <= 16'd0;
             rate_sel <= rate_value;
             target <= rate_value;
             failed <= 1'b0;
@@ -115,10 +133,24 @@
         S_DRAIN: begin
           if ((core_halted_seen || core_reset_seen) && channels_idle) begin
             state <= S_STOP;
+            count <= 16'd0;
             if (target)
               req_hs <= 1'b0;
             else
               req_ls <= 1'b0;
+          end else if (wait_over) begin
+            state <= S_BACKOFF;
+            count <= 16'd0;
+            restart <= 1'b1;
+            clock_lost <= 1'b1;
+            lost_side <= !target;
+            if (target) begin
+              req_hs <= 1'b0;
+              lost_hs <= 1'b1;
+            end else begin
+              req_ls <= 1'b0;
+              lost_ls <= 1'b1;
+            end
           end
         end
 
@@ -130,6 +162,16 @@
               req_ls <= 1'b1;
             else
               req_hs <= 1'b1;
+          end else if (wait_over) begin
+            state <= S_BACKOFF;
+            count <= 16'd0;
+            restart <= 1'b1;
+            clock_lost <= 1'b1;
+            lost_side <= !target;
+            if (target)
+              lost_hs <= 1'b1;
+            else
+              lost_ls <= 1'b1;
           end
         end
 
@@ -140,28 +182,36 @@
             count <= 16'd0;
             restart <= 1'b1;
             drain <= 1'b0;
-          end else if (count >= timeout) begin
+          end else if (switch_over) begin
             state <= S_BACKOFF;
             count <= 16'd0;
-            if (target)
+            restart <= 1'b1;
+            clock_lost <= 1'b1;
+            lost_side <= target;
+            if (target) begin
               req_ls <= 1'b0;
-            else
+              lost_ls <= 1'b1;
+            end else begin
               req_hs <= 1'b0;
+              lost_hs <= 1'b1;
+            end
           end
         end
 
-        // a live clock drops its enable by itself within these cycles, so the clear never cuts a phase
+        // a clock that runs at 6.1 MHz or faster drops its enable by itself within these cycles, so the
+        // clear cuts no phase of it
         S_BACKOFF: begin
           if (count == SETTLE_CYCLES) begin
             state <= S_CLEAR;
             count <= 16'd0;
-            if (target)
+            if (lost_side)
               clear_ls <= 1'b1;
             else
               clear_hs <= 1'b1;
           end
         end
 
+        // on to the clock that was not lost; the core stays in reset until RESTART ends
         S_CLEAR: begin
           if (count == CLEAR_CYCLES) begin
             clear_hs <= 1'b0;
@@ -170,10 +220,10 @@
           if (count == CLEAR_CYCLES + 16'd1) begin
             state <= S_SWITCH;
             count <= 16'd0;
-            failed <= 1'b1;
-            target <= !target;
-            rate_sel <= !target;
-            if (target)
+            failed <= failed || (lost_side == target);
+            target <= !lost_side;
+            rate_sel <= !lost_side;
+            if (lost_side)
               req_hs <= 1'b1;
             else
               req_ls <= 1'b1;
@@ -183,6 +233,7 @@
         S_RESTART: begin
           if (count == RESTART_CYCLES) begin
             state <= S_RESTART_WAIT;
+            count <= 16'd0;
             restart <= 1'b0;
           end
         end
@@ -193,6 +244,23 @@
             requested <= 1'b0;
             switch_done <= requested && !failed;
             switch_fail <= failed;
+            if (target)
+              lost_ls <= 1'b0;
+            else
+              lost_hs <= 1'b0;
+          end else if (wait_over) begin
+            state <= S_BACKOFF;
+            count <= 16'd0;
+            restart <= 1'b1;
+            clock_lost <= 1'b1;
+            lost_side <= target;
+            if (target) begin
+              req_ls <= 1'b0;
+              lost_ls <= 1'b1;
+            end else begin
+              req_hs <= 1'b0;
+              lost_hs <= 1'b1;
+            end
           end
         end
 
@@ -206,13 +274,19 @@
             end else begin
               state <= S_RUN;
             end
-          end else if (count >= timeout) begin
+          end else if (switch_over) begin
             state <= S_BACKOFF;
             count <= 16'd0;
-            if (target)
+            restart <= 1'b1;
+            clock_lost <= 1'b1;
+            lost_side <= target;
+            if (target) begin
               req_ls <= 1'b0;
-            else
+              lost_ls <= 1'b1;
+            end else begin
               req_hs <= 1'b0;
+              lost_hs <= 1'b1;
+            end
           end
         end
       endcase
--- a/rtl/rcb_regs.sv
+++ b/rtl/rcb_regs.sv
@@ -28,6 +28,9 @@
   input  logic                 config_allowed,
   input  logic                 switch_done,
   input  logic                 switch_fail,
+  input  logic                 clock_lost,
+  input  logic                 lost_hs,
+  input  logic                 lost_ls,
 
   // core status, synchronized
   input  logic                 core_reset_seen,
@@ -82,14 +85,16 @@
   logic [7:0]  det_threshold;
   logic [5:0]  corr_max;
   logic [7:0]  seq_last;
-  logic [6:0]  irq_status;
-  logic [6:0]  irq_enable;
+  logic [7:0]  irq_status;
+  logic [7:0]  irq_enable;
   logic        target_running;
   logic        swap_sent;
   logic        swap_pending;
   logic        in_access;
   logic        decode_open;
   logic        core_ok;
+  logic        held;
+  logic        channel_reset;
 
   logic [31:0] ctrl_word;
   logic [31:0] cfg_hs_word;
@@ -129,6 +134,8 @@
   command_t    wait_command;
   logic        issued;
   logic [7:0]  swap_seq_last;
+  logic [6:0]  wait_count;
+  logic        wait_expired;
 
   // crossings
   logic        config_ready;
@@ -147,7 +154,7 @@
   command_t    command_next;
   logic        event_take;
   logic [EVENT_W-1:0] event_take_data;
-  logic [6:0]  event_bits;
+  logic [7:0]  event_bits;
 
   // an access is decoded once, normally in its setup phase, or late when it began in the reset release
   assign decode_open = psel && !in_access && !pready && (wait_kind == WAIT_NONE);
@@ -189,18 +196,21 @@
     .read_bad_address (read_bad_address)
   );
 
+  // an access that waits 128 cycles on the core ends with PSLVERR
+  assign wait_expired = (wait_kind != WAIT_NONE) && (wait_count == 7'd127);
+
   // register words
-  assign core_ok = rate_running && core_ready_seen && !core_reset_seen;
+  assign core_ok = rate_running && core_ready_seen && !core_reset_seen && !held;
   assign swap_pending = swap_pending_seen || (swap_sent && (running_seen != target_running));
   assign ctrl_word = {30'd0, ctrl};
   assign cfg_hs_word = {2'd0, cfg_hs};
   assign cfg_ls_word = {2'd0, cfg_ls};
   assign det_cfg_word = {10'd0, corr_max, 4'd0, det_threshold, 2'd0, det_window};
-  assign rate_word = {23'd0, core_ok, 1'b0, rate_state, 2'd0, rate_active, rate_sel};
+  assign rate_word = {21'd0, lost_ls, lost_hs, core_ok, 1'b0, rate_state, 2'd0, rate_active, rate_sel};
   assign timeout_word = {16'd0, switch_timeout};
   assign seq_ctrl_word = {22'd0, swap_pending, running_seen, seq_last};
-  assign irq_status_word = {25'd0, irq_status};
-  assign irq_enable_word = {25'd0, irq_enable};
+  assign irq_status_word = {24'd0, irq_status};
+  assign irq_enable_word = {24'd0, irq_enable};
 
   // byte merges
   assign cfg_hs_merged = (cfg_hs_word & ~write_mask) | (pwdata & write_mask);
@@ -236,12 +246,15 @@
   assign config_update = config_ready && !config_auto && (wait_kind == WAIT_UPDATE) && !issued && !core_reset_seen;
   assign config_start = config_auto || config_update;
 
+  // presetn alone leaves a transfer in flight to finish, so that no new request can take its acknowledge
+  assign channel_reset = rst && core_reset_seen;
+
   rcb_handshake_src #(
     .REQ_W  (CONFIG_W),
     .RESP_W (1)
   ) u_config_src (
     .clk          (clk),
-    .rst          (rst),
+    .rst          (channel_reset),
     .start        (config_start),
     .start_data   (config_now),
     .abort        (core_reset_seen),
@@ -275,7 +288,7 @@
     .RESP_W (32)
   ) u_command_src (
     .clk          (clk),
-    .rst          (rst),
+    .rst          (channel_reset),
     .start        (command_start),
     .start_data   (command_next),
     .abort        (core_reset_seen),
@@ -311,7 +324,7 @@
   );
 
   always_comb begin
-    event_bits = 7'd0;
+    event_bits = 8'd0;
     event_bits[0] = event_take && event_take_data[EV_SWAP_DONE];
     event_bits[1] = switch_done;
     event_bits[2] = switch_fail;
@@ -319,6 +332,15 @@
     event_bits[4] = event_take && event_take_data[EV_WRAP_NO_SWAP];
     event_bits[5] = event_take && event_take_data[EV_QUEUE_OVERFLOW];
     event_bits[6] = event_take && event_take_data[EV_SEQ_WRITE_DROPPED];
+    event_bits[7] = clock_lost;
+  end
+
+  // a timed-out request stays held until it is answered or the core is reset, also through presetn alone
+  always_ff @(posedge clk) begin
+    if (core_reset_seen || (command_ready && config_ready))
+      held <= 1'b0;
+    else if (wait_expired || (rst && issued && (wait_kind != WAIT_NONE)))
+      held <= 1'b1;
   end
 
   // posted queue, written in the access phase while paddr and pwdata still stand
@@ -348,14 +370,15 @@
       corr_max <= 6'd0;
       switch_timeout <= 16'd200;
       seq_last <= 8'hFF;
-      irq_status <= 7'd0;
-      irq_enable <= 7'd0;
+      irq_status <= 8'd0;
+      irq_enable <= 8'd0;
       stage_valid <= 3'd0;
       target_running <= 1'b0;
       swap_sent <= 1'b0;
       in_access <= 1'b0;
       wait_kind <= WAIT_NONE;
       issued <= 1'b0;
+      wait_count <= 7'd0;
       pready <= 1'b0;
       pslverr <= 1'b0;
       prdata <= 32'd0;
@@ -367,9 +390,14 @@
       pslverr <= 1'b0;
       rate_write <= 1'b0;
       queue_push <= 1'b0;
-      irq <= (irq_status & irq_enable) != 7'd0;
+      irq <= (irq_status & irq_enable) != 8'd0;
       irq_status <= irq_status | event_bits;
 
+      if (wait_kind == WAIT_NONE)
+        wait_count <= 7'd0;
+      else
+        wait_count <= wait_count + 7'd1;
+
       if (decode_open)
         in_access <= 1'b1;
       else if (pready && penable)
@@ -476,9 +504,9 @@
             end
           end
           if (write_select[9])
-            irq_status <= (irq_status & ~(pwdata[6:0] & write_mask[6:0])) | event_bits;
+            irq_status <= (irq_status & ~(pwdata[7:0] & write_mask[7:0])) | event_bits;
           if (write_select[10])
-            irq_enable <= (irq_enable & ~write_mask[6:0]) | (pwdata[6:0] & write_mask[6:0]);
+            irq_enable <= (irq_enable & ~write_mask[7:0]) | (pwdata[7:0] & write_mask[7:0]);
         end
       end
 
@@ -517,6 +545,10 @@
             pready <= 1'b1;
             pslverr <= 1'b0;
             queue_push <= 1'b1;
+          end else if (wait_expired) begin
+            wait_kind <= WAIT_NONE;
+            pready <= 1'b1;
+            pslverr <= 1'b1;
           end
         end
         WAIT_COMMAND: begin
@@ -533,7 +565,7 @@
               swap_sent <= 1'b1;
               seq_last <= swap_seq_last;
             end
-          end else if (core_reset_seen) begin
+          end else if (core_reset_seen || wait_expired) begin
             wait_kind <= WAIT_NONE;
             pready <= 1'b1;
             pslverr <= 1'b1;
@@ -547,7 +579,7 @@
             wait_kind <= WAIT_NONE;
             pready <= 1'b1;
             pslverr <= !config_accepted;
-          end else if (core_reset_seen) begin
+          end else if (core_reset_seen || wait_expired) begin
             wait_kind <= WAIT_NONE;
             pready <= 1'b1;
             pslverr <= 1'b1;
