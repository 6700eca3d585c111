diff -ruN a/tb/ptu_tb.sv b/tb/ptu_tb.sv
--- a/tb/ptu_tb.sv
+++ b/tb/ptu_tb.sv
@@ -11,6 +11,13 @@
   localparam int LATENCY_LIMIT = 8;
   localparam int EPOCH_LIMIT = 32;
 
+  // fence bursts across the last acknowledgment
+  localparam int BURST_FENCES = 26;
+  localparam int BURST_CLIENT = 11;
+  localparam int BURST_ACK_GAP = 6;
+  localparam int BURST_OFFSET_FIRST = -4;
+  localparam int BURST_OFFSET_LAST = 10;
+
   // clocks and resets
   logic clk_core = 1'b0;
   logic clk_apb = 1'b0;
@@ -68,9 +75,14 @@
   logic [23:0] client_ack_hold = '0;
 
   int cpl_ready_pct = 100;
+  bit cpl_hold = 1'b0;
+  int cpl_pulse_at = -1;
+  int core_edges = 0;
+  real core_edge_time = 0.0;
   int watchdog_cycles = 200000;
   int batch_number = 0;
   int ptes_pushed = 0;
+  logic [31:0] last_fence;
   string test_name;
 
   ptu dut (
@@ -229,8 +241,15 @@
     end
   end
 
+  // While held, cpl_ready is high only in the cycle after edge cpl_pulse_at.
   always @(posedge clk_core) begin
-    cpl_ready <= random_range(0, 99) < cpl_ready_pct;
+    core_edges++;
+    core_edge_time = $realtime;
+    if (cpl_hold) begin
+      cpl_ready <= core_edges == cpl_pulse_at;
+    end else begin
+      cpl_ready <= random_range(0, 99) < cpl_ready_pct;
+    end
   end
 
   // handshake outputs as a reset asserts, before any clock edge
@@ -373,7 +392,10 @@
   endfunction
 
   function automatic void push_fence(logic [6:0] tag);
-    u_cmd.push(fence_beat(tag, 21'($urandom)));
+    logic [20:0] fence_id;
+    fence_id = 21'($urandom);
+    u_cmd.push(fence_beat(tag, fence_id));
+    last_fence = failed_fence(fence_id, tag);
     batch_number++;
   endfunction
 
@@ -400,6 +422,13 @@
     plan_count.delete();
   endfunction
 
+  // push a batch of PTEs one of which gets an error response, and return ERR_FENCE as it would hold that fence
+  function automatic logic [31:0] push_error_batch(int ptes);
+    u_axi.inject_error(ptes_pushed + random_range(0, ptes - 1));
+    push_batch(ptes);
+    return last_fence;
+  endfunction
+
   function automatic void push_random_batch(int max_ptes, int max_ranges);
     if (random_range(0, 1) == 0) begin
       plan_scattered(random_range(0, max_ranges));
@@ -462,6 +491,45 @@
     end
   endtask
 
+  // ERR_FENCE accesses, with the outcome judged by the scoreboard
+  task automatic fence_read(output logic [31:0] data);
+    bit error;
+    bit lost;
+    u_sb.fence_read_begin();
+    u_apb.access(1'b0, REG_ERR_FENCE, 32'd0, data, error, lost);
+    if (lost) begin
+      fail("ERR_FENCE read abandoned without an APB reset");
+    end
+    if (error) begin
+      fail("read of ERR_FENCE answered with apb_pslverr");
+    end
+    u_sb.fence_read_end(data, 1'b0);
+  endtask
+
+  task automatic fence_write(logic [31:0] value);
+    logic [31:0] data;
+    bit error;
+    if (value[31]) begin
+      u_sb.fence_clear_begin();
+    end
+    reg_access(1'b1, REG_ERR_FENCE, value, data, error);
+    if (value[31]) begin
+      u_sb.fence_clear_end(1'b0);
+    end
+    if (error) begin
+      fail($sformatf("write of %h to ERR_FENCE answered with apb_pslverr", value));
+    end
+  endtask
+
+  // check the bench's own expectation as well as the scoreboard's
+  task automatic expect_fence(logic [31:0] expected, string what);
+    logic [31:0] data;
+    fence_read(data);
+    if (data != expected) begin
+      fail($sformatf("%s: ERR_FENCE reads %h, expected %h", what, data, expected));
+    end
+  endtask
+
   // CTRL and CLIENT_MASK writes, with the outcome judged by the scoreboard
   task automatic cfg_write(logic [11:0] address, logic [31:0] value, output bit accepted);
     logic [31:0] data;
@@ -493,6 +561,7 @@
   endtask
 
   task automatic check_registers();
+    logic [31:0] data;
     wait_idle();
     expect_read(REG_CTRL, {31'd0, u_sb.enable}, "CTRL");
     expect_read(REG_CLIENT_MASK, {8'd0, u_sb.mask}, "CLIENT_MASK");
@@ -501,6 +570,10 @@
     expect_read(REG_PTE_COUNT, u_sb.b_count, "PTE_COUNT");
     expect_read(REG_INV_COUNT, u_sb.messages_total(), "INV_COUNT");
     expect_read(REG_CPL_COUNT, u_sb.retired, "CPL_COUNT");
+    fence_read(data);
+    if (!u_sb.fence_known()) begin
+      fail("ERR_FENCE still not known after a read with the engine idle");
+    end
   endtask
 
   // Counters read during traffic must lie between the counts before and after the access.
@@ -540,6 +613,8 @@
     if (error || data[31:9] != 0 || data[7] != 0 || !data[8] || data[6:0] > EPOCH_LIMIT) begin
       fail($sformatf("STATUS reads %h during traffic", data));
     end
+
+    fence_read(data);
   endtask
 
   // resets
@@ -648,16 +723,155 @@
         say($sformatf("latency: %0d epochs, worst %0d cycles", i + 1, u_sb.latency_worst));
       end
     end
+
+    fence_burst_sweep();
+    judge_latency();
+  endtask
+
+  // report the worst latency of the run and hold it to the bound
+  task automatic judge_latency();
     if (u_sb.latency_samples == 0) begin
-      fail("latency: no completion was measured");
+      fail($sformatf("%s: no completion was measured", test_name));
     end
     $display("FIGURE ack_to_completion_cycles %0d", u_sb.latency_worst);
     if (u_sb.latency_worst > LATENCY_LIMIT) begin
-      fail($sformatf("latency: cpl_valid rose %0d cycles after the last acknowledgment, limit %0d",
-                     u_sb.latency_worst, LATENCY_LIMIT));
+      fail($sformatf("%s: cpl_valid rose %0d cycles after the last acknowledgment, limit %0d",
+                     test_name, u_sb.latency_worst, LATENCY_LIMIT));
+    end
+  endtask
+
+  // wait until the late client alone still owes acknowledgments of three epochs
+  task automatic wait_held_epochs(int first, int late);
+    int start;
+    start = u_sb.cycle;
+    while (u_sb.epochs < first + 3) begin
+      @(posedge clk_core);
+      if (u_sb.cycle - start > 2000) begin
+        fail($sformatf("%s: fences of epochs %0d to %0d not taken (%s)", test_name, first, first + 2, u_sb.pending_text()));
+      end
+    end
+    for (int e = first; e < first + 3; e++) begin
+      for (int c = 0; c < CLIENTS; c++) begin
+        while (c == late ? u_sb.epoch_received[e][c] < u_sb.epoch_messages[e]
+                         : u_sb.epoch_acked[e][c] < u_sb.epoch_messages[e]) begin
+          @(posedge clk_core);
+          if (u_sb.cycle - start > 2000) begin
+            fail($sformatf("%s: epoch %0d not acknowledged by client %0d (%s)", test_name, e, c, u_sb.pending_text()));
+          end
+        end
+      end
+    end
+  endtask
+
+  // Fence-only batches offered back to back across the last acknowledgment of the oldest
+  // epoch. One client holds the acknowledgments of three one-message epochs, answers the
+  // first two early in the burst and the third once the other two have completed. The
+  // offset moves the three answers against the first fence of the burst.
+  task automatic fence_burst_sweep();
+    int first;
+    int start;
+    int ack_edge [3];
+    int window_end;
+    int taken;
+    int latency;
+    int worst;
+    int over;
+    bit offered;
+
+    say($sformatf("%s: %0d fence-only batches back to back across the last acknowledgment of the oldest epoch, offsets %0d to %0d",
+                  test_name, BURST_FENCES, BURST_OFFSET_FIRST, BURST_OFFSET_LAST));
+    worst = -1;
+    over = 0;
+    for (int offset = BURST_OFFSET_FIRST; offset <= BURST_OFFSET_LAST; offset++) begin
+      wait_idle();
+      first = u_sb.epochs;
+
+      // hold three one-range epochs at one client
+      client_ack_hold = 24'h1 << BURST_CLIENT;
+      for (int i = 0; i < 3; i++) begin
+        plan_scattered(1);
+        push_batch(0);
+      end
+      wait_held_epochs(first, BURST_CLIENT);
+
+      // queue the burst with the link paused and every client held
+      @(negedge clk_core);
+      client_ack_hold = ALL_CLIENTS;
+      u_cmd.paused = 1'b1;
+      for (int i = 0; i < BURST_FENCES; i++) begin
+        push_batch(0);
+      end
+
+      // plan the edges of the first fence and of the three acknowledgments
+      start = u_sb.cycle + 6;
+      ack_edge[0] = start + offset;
+      ack_edge[1] = ack_edge[0] + 1;
+      ack_edge[2] = ack_edge[1] + BURST_ACK_GAP;
+      window_end = ack_edge[2] + LATENCY_LIMIT;
+
+      // Drive at falling edges for the next rising edge. The client answers at the edge
+      // after its hold falls, and its pulse is seen one edge later.
+      taken = 0;
+      offered = 1'b1;
+      while ((u_sb.epoch_cpl_cycle[first + 2] < 0 || u_sb.cycle < window_end) && u_sb.cycle < window_end + 100) begin
+        u_cmd.paused = u_sb.cycle < start - 2;
+        client_ack_hold[BURST_CLIENT] = u_sb.cycle != ack_edge[0] - 2 && u_sb.cycle != ack_edge[1] - 2
+                                        && u_sb.cycle != ack_edge[2] - 2;
+        if (u_sb.cycle >= start - 1 && u_sb.cycle < window_end) begin
+          offered = offered && cmd_valid;
+          taken += int'(cmd_valid && cmd_ready);
+        end
+        @(negedge clk_core);
+      end
+      client_ack_hold = '0;
+
+      // check that the planned situation arose
+      for (int k = 0; k < 3; k++) begin
+        if (u_sb.epoch_acked_cycle[first + k][BURST_CLIENT] != ack_edge[k]) begin
+          fail($sformatf("bench: client %0d acknowledged epoch %0d at edge %0d, planned %0d", BURST_CLIENT, first + k,
+                         u_sb.epoch_acked_cycle[first + k][BURST_CLIENT], ack_edge[k]));
+        end
+      end
+      if (!offered) begin
+        fail($sformatf("bench: the fence burst was not offered at every edge from %0d to %0d", start, window_end));
+      end
+      if (u_sb.epoch_cpl_cycle[first + 2] < 0) begin
+        fail($sformatf("%s: no completion of epoch %0d within %0d cycles of its last acknowledgment (%s)",
+                       test_name, first + 2, window_end + 100 - ack_edge[2], u_sb.pending_text()));
+      end
+      if (u_sb.epoch_cpl_cycle[first] < start) begin
+        fail($sformatf("bench: epoch %0d completed at edge %0d, before the burst", first, u_sb.epoch_cpl_cycle[first]));
+      end
+      if (u_sb.epoch_cpl_cycle[first + 1] > ack_edge[2]) begin
+        fail($sformatf("bench: epoch %0d completed at edge %0d, after the last acknowledgment of epoch %0d",
+                       first + 1, u_sb.epoch_cpl_cycle[first + 1], first + 2));
+      end
+
+      // measure the oldest epoch
+      latency = u_sb.epoch_latency[first + 2];
+      say($sformatf("%s: offset %0d, burst from edge %0d, acknowledgments at %0d %0d %0d, completions at %0d %0d %0d, %0d of %0d edges took a fence, latency %0d",
+                    test_name, offset, start, ack_edge[0], ack_edge[1], ack_edge[2], u_sb.epoch_cpl_cycle[first],
+                    u_sb.epoch_cpl_cycle[first + 1], u_sb.epoch_cpl_cycle[first + 2], taken, window_end - start + 1, latency));
+      if (latency > worst) begin
+        worst = latency;
+      end
+      if (latency > LATENCY_LIMIT) begin
+        over++;
+      end
+      wait_idle();
+    end
+
+    if (over != 0) begin
+      fail($sformatf("%s: at %0d of %0d offsets cpl_valid rose up to %0d cycles after the last acknowledgment, limit %0d",
+                     test_name, over, BURST_OFFSET_LAST - BURST_OFFSET_FIRST + 1, worst, LATENCY_LIMIT));
     end
   endtask
 
+  task automatic test_fence_burst();
+    fence_burst_sweep();
+    judge_latency();
+  endtask
+
   // batch sizes around the batch-buffer half
   task automatic test_batch_sizes();
     int sizes [5] = '{1, 255, 256, 257, 300};
@@ -966,6 +1180,7 @@
     bit accepted;
     int writes;
     logic [23:0] previous;
+    logic [31:0] data;
 
     say("config: mask write with an epoch in flight");
     set_axi(100, 100, 200, 200);
@@ -1007,8 +1222,9 @@
     end
     wait_idle();
 
-    say("config: writes at random cycles under traffic");
+    say("config: writes at random cycles under traffic, with ERR_FENCE clears and reads among them");
     writes = 0;
+    u_axi.error_per_mille = 25;
     fork
       begin
         for (int i = 0; i < 90; i++) begin
@@ -1020,20 +1236,162 @@
       begin
         while (writes < 30) begin
           wait_cycles(random_range(0, 200));
-          random_cfg_write(1'b1);
-          writes++;
+          case (random_range(0, 3))
+            0: fence_write({1'b1, 31'($urandom)});
+            1: fence_read(data);
+            default: begin
+              random_cfg_write(1'b1);
+              writes++;
+            end
+          endcase
         end
       end
     join
+    u_axi.error_per_mille = 0;
     while (!u_sb.enable) begin
       cfg_write(REG_CTRL, 32'd1, accepted);
     end
     wait_idle();
+    check_registers();
     say($sformatf("config: %0d fences arrived during mask writes, %0d took the new mask and %0d the old",
                   u_sb.raced_new + u_sb.raced_old, u_sb.raced_new, u_sb.raced_old));
     if (u_sb.raced_new + u_sb.raced_old == 0) begin
       fail("config: no fence arrived during a mask write");
     end
+
+    fence_race();
+  endtask
+
+  // Wait for an APB edge well away from every core edge. A read and a clear started at
+  // such edges then reach the core at the same offset, although the clocks drift.
+  task automatic apb_edge_clear_of_core();
+    real phase;
+    forever begin
+      @(posedge clk_apb);
+      phase = ($realtime - core_edge_time) / core_period;
+      if (phase > 0.1 && phase < 0.9) begin
+        break;
+      end
+    end
+  endtask
+
+  // wait for an error completion to stand on the link and return it
+  task automatic waiting_completion(output logic [31:0] word);
+    int start;
+    start = u_sb.cycle;
+    @(negedge clk_core);
+    while (!cpl_valid) begin
+      @(negedge clk_core);
+      if (u_sb.cycle - start > 3000) begin
+        fail($sformatf("config: no completion waiting on the link (%s)", u_sb.pending_text()));
+      end
+    end
+    word = cpl_data;
+    if (!word[29]) begin
+      fail($sformatf("bench: the waiting completion %s has no write error", completion_text(word)));
+    end
+  endtask
+
+  // One ERR_FENCE access, with the waiting completion taken at the core edge offset + 1
+  // after the APB edge at which the access starts
+  task automatic fence_access_racing(bit clear, int offset, output logic [31:0] data);
+    int retired;
+    retired = u_sb.retired;
+    apb_edge_clear_of_core();
+    cpl_pulse_at = core_edges + offset;
+    if (clear) begin
+      fence_write({1'b1, 31'($urandom)});
+    end else begin
+      fence_read(data);
+    end
+    while (core_edges <= cpl_pulse_at + 1) begin
+      @(posedge clk_core);
+    end
+    @(negedge clk_core);
+    cpl_pulse_at = -1;
+    if (u_sb.retired != retired + 1) begin
+      fail($sformatf("bench: %0d completions taken around the ERR_FENCE access, expected 1", u_sb.retired - retired));
+    end
+  endtask
+
+  // Sweep the edge at which an error completion is taken across an ERR_FENCE read with
+  // VALID clear, and across a clear with VALID set, at the same offsets. The read shows
+  // the completion only when it is taken before the access's own edge. The clear must
+  // leave VALID set from that same offset on, so the capture wins at the shared edge.
+  task automatic fence_race();
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] data;
+    bit seen;
+    bit kept;
+    bit seen_before;
+    int length;
+    int stock;
+    int turns;
+    int edge_offset;
+
+    say("config: error completions taken across ERR_FENCE reads and clears");
+    wait_idle();
+    fence_write(FENCE_CLEAR);
+    expect_fence(32'd0, "before the sweep");
+    length = u_apb.last_cycles;
+    cpl_hold = 1'b1;
+    cpl_pulse_at = -1;
+    stock = 0;
+    turns = 0;
+    edge_offset = -1;
+    seen_before = 1'b1;
+    for (int offset = 1; offset <= 9 * length; offset++) begin
+      if (stock < 4) begin
+        for (int i = 0; i < 16; i++) begin
+          void'(push_error_batch(1));
+        end
+        stock += 16;
+      end
+
+      // read with VALID clear
+      waiting_completion(first);
+      fence_access_racing(1'b0, offset, data);
+      stock--;
+      seen = data == failed_fence(first[20:0], first[27:21]);
+      if (!seen && data != 0) begin
+        fail($sformatf("config: ERR_FENCE read at offset %0d gives %h, expected 0 or %h", offset, data,
+                       failed_fence(first[20:0], first[27:21])));
+      end
+
+      // clear with VALID set
+      waiting_completion(second);
+      fence_access_racing(1'b1, offset, data);
+      stock--;
+      fence_read(data);
+      kept = data == failed_fence(second[20:0], second[27:21]);
+      if (!kept && data != 0) begin
+        fail($sformatf("config: ERR_FENCE after a clear at offset %0d reads %h, expected 0 or %h", offset, data,
+                       failed_fence(second[20:0], second[27:21])));
+      end
+      if (kept == seen) begin
+        fail($sformatf("config: completion taken at offset %0d is %s by a read but %s by a clear",
+                       offset, seen ? "seen" : "not seen", kept ? "kept" : "lost"));
+      end
+      if (seen != seen_before) begin
+        turns++;
+        edge_offset = offset;
+      end
+      seen_before = seen;
+      if (kept) begin
+        fence_write(FENCE_CLEAR);
+      end
+    end
+    if (turns != 1 || seen_before) begin
+      fail($sformatf("config: the sweep crossed the access's edge %0d times, expected once", turns));
+    end
+    say($sformatf("config: %0d offsets, the access is carried out at the edge offset %0d + 1, where the capture won over the clear",
+                  9 * length, edge_offset));
+
+    // drain the remaining error completions
+    cpl_hold = 1'b0;
+    wait_idle();
+    fence_write(FENCE_CLEAR);
   endtask
 
   // core reset alone in mid-traffic
@@ -1043,6 +1401,7 @@
     bit lost;
     int length;
     logic [23:0] shown;
+    logic [31:0] fresh;
 
     for (int round = 0; round < 3; round++) begin
       set_mask(ALL_CLIENTS & ~(24'h1 << random_range(0, 23)) & ~(24'h1 << random_range(0, 23)));
@@ -1050,27 +1409,42 @@
       push_batch(3);
       set_axi(70, 80, 1, 40);
       cpl_ready_pct = 70;
+      u_axi.error_per_mille = 20;
+      void'(push_error_batch(random_range(1, 5)));
       for (int i = 0; i < 30; i++) begin
         push_random_batch(40, 6);
       end
-      wait_cycles(random_range(50, 900));
+      wait_fence_valid();
+      fence_read(data);
+      if (!data[31]) begin
+        fail($sformatf("ERR_FENCE reads %h in mid-traffic after a failed fence", data));
+      end
+      wait_cycles(random_range(0, 600));
 
-      say($sformatf("core reset %0d in mid-traffic, %0d epochs in flight", round, u_sb.in_flight()));
+      say($sformatf("core reset %0d in mid-traffic, %0d epochs in flight, ERR_FENCE %h", round, u_sb.in_flight(), data));
       fork
         pulse_core_reset(CORE_RESET_CYCLES);
         begin
           wait (!rst_core_n);
           #(2.0);
-          reg_access(1'b0, REG_CTRL, 32'd0, data, error);
-          if (error || data != 0) begin
-            fail($sformatf("CTRL read made during the core reset gives %h, error %0d", data, error));
+          if (round != 1) begin
+            reg_access(1'b0, REG_CTRL, 32'd0, data, error);
+            if (error || data != 0) begin
+              fail($sformatf("CTRL read made during the core reset gives %h, error %0d", data, error));
+            end
+            expect_fence(32'd0, "read made during the core reset");
           end
         end
       join
+
+      // In round 1 the first access after the release reads ERR_FENCE.
+      if (round == 1) begin
+        expect_fence(32'd0, "read in the first APB cycle after the core reset");
+      end
       set_defaults();
 
       // offer a beat before the engine is ready, so it is taken in the first ready cycle
-      push_batch(2);
+      fresh = push_error_batch(2);
       expect_read(REG_CLIENT_MASK, {8'd0, ALL_CLIENTS}, "CLIENT_MASK after the core reset");
       expect_read(REG_ERR_STATUS, 32'd0, "ERR_STATUS after the core reset");
       expect_read(REG_PTE_COUNT, 32'd0, "PTE_COUNT after the core reset");
@@ -1091,6 +1465,7 @@
         push_random_batch(30, 6);
       end
       wait_idle();
+      expect_fence(fresh, "the first failed fence after the core reset");
       check_registers();
     end
 
@@ -1156,6 +1531,47 @@
       push_batch(2);
       wait_idle();
     end
+
+    // A read gives the held fence or 0, and a pending clear finds the register already clear.
+    say($sformatf("core reset swept over the %0d APB cycles of an ERR_FENCE read and of a clear, with VALID set", length));
+    for (int offset = 0; offset <= 2 * length + 1; offset++) begin
+      fresh = push_error_batch(random_range(1, 4));
+      wait_idle();
+      expect_fence(fresh, "before the core reset");
+      @(posedge clk_apb);
+      fork
+        begin
+          if (offset <= length) begin
+            fence_read(data);
+          end else begin
+            fence_write(FENCE_CLEAR);
+          end
+        end
+        begin
+          repeat (offset % (length + 1)) @(posedge clk_apb);
+          #(random_fraction() * APB_PERIOD);
+          rst_core_n = 1'b0;
+          batch_number = 0;
+          ptes_pushed = 0;
+          #(CORE_RESET_CYCLES * core_period);
+          rst_core_n = 1'b1;
+        end
+      join
+      expect_fence(32'd0, "after a core reset during an ERR_FENCE access");
+      bring_up();
+    end
+  endtask
+
+  // wait until the scoreboard knows that ERR_FENCE holds a failed fence
+  task automatic wait_fence_valid();
+    int start;
+    start = u_sb.cycle;
+    while (!(u_sb.fence_known() && u_sb.fence_expected() != 0)) begin
+      @(posedge clk_core);
+      if (u_sb.cycle - start > 5000) begin
+        fail($sformatf("%s: no failed fence within 5000 cycles (%s)", test_name, u_sb.pending_text()));
+      end
+    end
   endtask
 
   // APB write of CLIENT_MASK hit by an APB reset after the given number of APB cycles
@@ -1196,6 +1612,7 @@
     bit lost;
     int length;
     logic [23:0] masks [2];
+    logic [31:0] held;
 
     masks[0] = ALL_CLIENTS & ~24'h20;
     masks[1] = ALL_CLIENTS & ~24'h20 & ~24'h4000;
@@ -1203,6 +1620,10 @@
 
     for (int round = 0; round < 3; round++) begin
       say($sformatf("APB reset %0d in mid-traffic", round));
+      if (round == 0) begin
+        held = push_error_batch(random_range(1, 20));
+        wait_fence_valid();
+      end
       for (int i = 0; i < 20; i++) begin
         push_random_batch(30, 6);
       end
@@ -1220,11 +1641,19 @@
           end
         end
       join
+
+      // In round 1 the first access after the release reads ERR_FENCE.
+      if (round == 1) begin
+        expect_fence(held, "read in the first APB cycle after the APB reset");
+      end
       u_apb.access(1'b0, REG_CLIENT_MASK, 32'd0, data, error, lost);
       if (error || lost || data != {8'd0, u_sb.mask}) begin
         fail($sformatf("CLIENT_MASK read in the first APB cycle after the APB reset gives %h, expected %h", data, u_sb.mask));
       end
       expect_read(REG_CTRL, 32'd1, "CTRL after the APB reset");
+      if (round != 1) begin
+        expect_fence(held, "after an APB reset in mid-traffic");
+      end
       check_counters_live();
       wait_idle();
     end
@@ -1258,7 +1687,10 @@
     end
     check_registers();
 
+    apb_reset_fence_sweeps(length);
+
     say("both resets together at their minimum lengths");
+    void'(push_error_batch(random_range(1, 9)));
     for (int i = 0; i < 20; i++) begin
       push_random_batch(30, 6);
     end
@@ -1281,6 +1713,7 @@
     if (error || lost || data != {8'd0, ALL_CLIENTS}) begin
       fail($sformatf("CLIENT_MASK after both resets gives %h", data));
     end
+    expect_fence(32'd0, "after both resets");
     bring_up();
     for (int i = 0; i < 8; i++) begin
       push_random_batch(30, 6);
@@ -1288,6 +1721,92 @@
     wait_idle();
   endtask
 
+  // An APB reset alone leaves ERR_FENCE as it was, and an abandoned clear may or may not take effect.
+  task automatic apb_reset_fence_sweeps(int length);
+    logic [31:0] data;
+    logic [31:0] held;
+    bit error;
+    bit lost;
+
+    wait_idle();
+    fence_write(FENCE_CLEAR);
+    held = push_error_batch(random_range(1, 6));
+    wait_idle();
+    expect_fence(held, "before the APB reset sweeps");
+
+    say("APB reset swept over an ERR_FENCE read");
+    for (int offset = 0; offset <= length; offset++) begin
+      @(posedge clk_apb);
+      fork
+        begin
+          u_sb.fence_read_begin();
+          u_apb.access(1'b0, REG_ERR_FENCE, 32'd0, data, error, lost);
+          u_sb.fence_read_end(data, lost);
+          if (!lost && (error || data != held)) begin
+            fail($sformatf("ERR_FENCE read hit by an APB reset gives %h, error %0d", data, error));
+          end
+        end
+        begin
+          repeat (offset) @(posedge clk_apb);
+          #(random_fraction() * APB_PERIOD);
+          pulse_apb_reset(APB_RESET_CYCLES);
+        end
+      join
+      expect_fence(held, "read in the first APB cycle after an APB reset");
+    end
+
+    // Whether or not the abandoned write takes effect, bit 31 clear keeps the fence.
+    say("APB reset swept over an ERR_FENCE write with bit 31 clear");
+    for (int offset = 0; offset <= length; offset++) begin
+      @(posedge clk_apb);
+      fork
+        u_apb.access(1'b1, REG_ERR_FENCE, {1'b0, 31'($urandom)}, data, error, lost);
+        begin
+          repeat (offset) @(posedge clk_apb);
+          #(random_fraction() * APB_PERIOD);
+          pulse_apb_reset(APB_RESET_CYCLES);
+        end
+      join
+      if (!lost && error) begin
+        fail("ERR_FENCE write with bit 31 clear answered with apb_pslverr");
+      end
+      expect_fence(held, "read in the first APB cycle after an APB reset hit a write with bit 31 clear");
+    end
+
+    say("APB reset swept over an ERR_FENCE clear");
+    for (int offset = 0; offset <= length; offset++) begin
+      data = u_sb.fence_expected();
+      if (!data[31]) begin
+        held = push_error_batch(random_range(1, 6));
+        wait_idle();
+      end
+      @(posedge clk_apb);
+      u_sb.fence_clear_begin();
+      fork
+        u_apb.access(1'b1, REG_ERR_FENCE, FENCE_CLEAR, data, error, lost);
+        begin
+          repeat (offset) @(posedge clk_apb);
+          #(random_fraction() * APB_PERIOD);
+          pulse_apb_reset(APB_RESET_CYCLES);
+        end
+      join
+      u_sb.fence_clear_end(lost);
+      if (!lost && error) begin
+        fail("ERR_FENCE clear answered with apb_pslverr");
+      end
+      fence_read(data);
+      if (data != 32'd0 && !(lost && data == held)) begin
+        fail($sformatf("ERR_FENCE reads %h after a clear %s by an APB reset, expected 0%s", data,
+                       lost ? "abandoned" : "followed", lost ? $sformatf(" or %h", held) : ""));
+      end
+      if (lost) begin
+        say($sformatf("APB reset in APB cycle %0d of the clear, which was abandoned, ERR_FENCE then reads %h", offset, data));
+      end else begin
+        say($sformatf("APB reset after the clear was answered, ERR_FENCE then reads %h", data));
+      end
+    end
+  endtask
+
   // refill both batch-buffer halves and reuse every fence slot
   task automatic test_reuse();
     logic [31:0] data;
@@ -1335,8 +1854,10 @@
   task automatic test_errors();
     logic [6:0] tag;
     logic [127:0] beat;
+    logic [31:0] first;
 
     say("errors: write error responses");
+    expect_fence(32'd0, "ERR_FENCE before any write error");
     for (int i = 0; i < 6; i++) begin
       int size;
       size = random_range(1, 30);
@@ -1344,6 +1865,9 @@
         u_axi.inject_error(ptes_pushed + (i == 1 ? 0 : i == 3 ? size - 1 : random_range(0, size - 1)));
       end
       push_batch(size);
+      if (i == 1) begin
+        first = last_fence;
+      end
     end
     wait_idle();
     expect_read(REG_ERR_STATUS, 32'h1, "ERR_STATUS after write errors");
@@ -1351,6 +1875,8 @@
     u_sb.clear_errors(3'b001);
     expect_read(REG_ERR_STATUS, 32'h0, "ERR_STATUS after clearing WRITE");
 
+    fence_cases(first);
+
     say("errors: command errors");
 
     // PTE with the next batch's tag
@@ -1434,11 +1960,20 @@
     reg_write_expect_ok(REG_ERR_STATUS, 32'hFFFF_FFFF);
     u_sb.clear_errors(3'b111);
 
+    // Writes with bit 31 set to the other registers must leave ERR_FENCE set.
+    fence_write(FENCE_CLEAR);
+    first = push_error_batch(random_range(1, 5));
+    wait_idle();
+    reg_write_expect_ok(REG_ERR_STATUS, 32'hFFFF_FFFF);
+    u_sb.clear_errors(3'b111);
+
     say("errors: register refusals");
     expect_refusal(1'b0, 12'h001, 32'd0);
     expect_refusal(1'b0, 12'h006, 32'd0);
-    expect_refusal(1'b0, 12'h01C, 32'd0);
+    expect_refusal(1'b0, 12'h020, 32'd0);
     expect_refusal(1'b0, 12'hFFC, 32'd0);
+    expect_refusal(1'b1, 12'h020, 32'hFFFF_FFFF);
+    expect_refusal(1'b1, 12'hFFC, 32'hFFFF_FFFF);
     expect_refusal(1'b1, 12'h005, 32'd0);
     expect_refusal(1'b1, 12'h102, 32'd0);
     expect_refusal(1'b1, REG_STATUS, 32'hFFFF_FFFF);
@@ -1450,10 +1985,95 @@
     expect_read(REG_CLIENT_MASK, {8'd0, ALL_CLIENTS}, "CLIENT_MASK after writing all ones");
     cfg_write_idle(REG_CTRL, 32'hFFFF_FFFF);
     expect_read(REG_CTRL, 32'd1, "CTRL after writing all ones");
+    expect_fence(first, "after writes of all ones to the other registers");
     plan_scattered(3);
     push_batch(3);
   endtask
 
+  // ERR_FENCE: first failed fence, no overwrite, clear, write data and status bits
+  task automatic fence_cases(logic [31:0] first);
+    logic [31:0] later;
+    logic [31:0] fresh;
+    logic [6:0] tag;
+
+    say("errors: ERR_FENCE holds the first of three failed fences");
+    expect_fence(first, "after three failed fences");
+
+    say("errors: a failed fence while VALID is set changes nothing");
+    later = push_error_batch(random_range(1, 8));
+    plan_scattered(2);
+    push_batch(3);
+    wait_idle();
+    if (later[27:0] == first[27:0]) begin
+      fail("bench: two failed fences with the same ID and tag");
+    end
+    expect_fence(first, "after a later failed fence");
+
+    say("errors: writes to ERR_FENCE with bit 31 clear");
+    fence_write(32'd0);
+    fence_write(32'h7FFF_FFFF);
+    fence_write({1'b0, 31'($urandom)});
+    expect_fence(first, "after writes with bit 31 clear");
+
+    say("errors: refused writes near ERR_FENCE leave it set");
+    expect_refusal(1'b1, REG_ERR_FENCE | 12'h001, FENCE_CLEAR);
+    expect_refusal(1'b1, REG_ERR_FENCE | 12'h002, 32'hFFFF_FFFF);
+    expect_refusal(1'b1, REG_ERR_FENCE | 12'h003, FENCE_CLEAR);
+    expect_refusal(1'b1, REG_ERR_FENCE | 12'h100, FENCE_CLEAR);
+    expect_refusal(1'b1, REG_ERR_FENCE | 12'h800, FENCE_CLEAR);
+    expect_refusal(1'b1, REG_ERR_FENCE | 12'h020, FENCE_CLEAR);
+    expect_refusal(1'b0, REG_ERR_FENCE | 12'h002, 32'd0);
+    expect_refusal(1'b0, REG_ERR_FENCE | 12'h400, 32'd0);
+    expect_fence(first, "after refused writes");
+
+    say("errors: ERR_FENCE cleared, then failed fences captured afresh");
+    fence_write(FENCE_CLEAR);
+    expect_fence(32'd0, "after a clear");
+    fence_write(FENCE_CLEAR | 32'($urandom));
+    expect_fence(32'd0, "after a clear with VALID already clear");
+    fresh = push_error_batch(random_range(1, 8));
+    void'(push_error_batch(2));
+    wait_idle();
+    expect_fence(fresh, "after a clear and two failed fences");
+    fence_write(32'hFFFF_FFFF);
+    expect_fence(32'd0, "after a clear with every bit set");
+    fresh = push_error_batch(1);
+    wait_idle();
+    expect_fence(fresh, "after a second clear and a failed fence");
+    fence_write(FENCE_CLEAR);
+
+    // CLIENT_MASK not all ones gives the partial bit
+    say("errors: completions with every other status bit and no write error");
+    set_mask(ALL_CLIENTS & ~(24'h1 << random_range(0, 23)));
+    tag = 7'(batch_number);
+    push_pte(tag + 7'd3);
+    plan_scattered(129);
+    push_batch(2);
+    u_cmd.push({KIND_INVALID, 126'($urandom)});
+    push_batch(1);
+    plan_scattered(130);
+    push_batch(0);
+    wait_idle();
+    expect_fence(32'd0, "after completions with status bits other than the write error");
+
+    say("errors: a write error with every other status bit set");
+    tag = 7'(batch_number);
+    push_pte(tag ^ 7'h11);
+    u_axi.inject_error(ptes_pushed);
+    plan_scattered(129);
+    push_batch(1);
+    fresh = last_fence;
+    void'(push_error_batch(3));
+    wait_idle();
+    expect_fence(fresh, "after a write error with every status bit");
+    set_mask(ALL_CLIENTS);
+    fence_write(FENCE_CLEAR);
+    expect_fence(32'd0, "after the last clear");
+
+    reg_write_expect_ok(REG_ERR_STATUS, 32'h7);
+    u_sb.clear_errors(3'b111);
+  endtask
+
   task automatic reg_write_expect_ok(logic [11:0] address, logic [31:0] value);
     logic [31:0] data;
     bit error;
@@ -1570,11 +2190,13 @@
           end
         end
         5: begin
-          say("random: error responses and command errors");
+          say("random: error responses and command errors, ERR_FENCE cleared under traffic");
           u_axi.error_per_mille = 50;
           for (int i = 0; i < 5; i++) begin
             push_random_batch(20, 3);
           end
+          wait_cycles(random_range(0, 300));
+          fence_write({1'b1, 31'($urandom)});
           u_cmd.push({KIND_INVALID, 126'($urandom)});
           push_batch(2);
           wait_idle();
@@ -1656,6 +2278,7 @@
     case (test_name)
       "workload": test_workload();
       "latency": test_latency();
+      "fence_burst": test_fence_burst();
       "batch_sizes": test_batch_sizes();
       "ranges": test_ranges();
       "readies": test_readies();
diff -ruN a/tb/ptu_tb_apb.sv b/tb/ptu_tb_apb.sv
--- a/tb/ptu_tb_apb.sv
+++ b/tb/ptu_tb_apb.sv
@@ -60,8 +60,10 @@
       apb_penable <= 1'b1;
     end
 
+    // Write data is undefined between accesses, so drive its inverse there.
     apb_psel <= 1'b0;
     apb_penable <= 1'b0;
+    apb_pwdata <= ~data;
     last_cycles = cycles;
   endtask
 
diff -ruN a/tb/ptu_tb_pkg.sv b/tb/ptu_tb_pkg.sv
--- a/tb/ptu_tb_pkg.sv
+++ b/tb/ptu_tb_pkg.sv
@@ -13,6 +13,10 @@
   localparam logic [11:0] REG_PTE_COUNT = 12'h010;
   localparam logic [11:0] REG_INV_COUNT = 12'h014;
   localparam logic [11:0] REG_CPL_COUNT = 12'h018;
+  localparam logic [11:0] REG_ERR_FENCE = 12'h01C;
+
+  // ERR_FENCE write data that clears VALID
+  localparam logic [31:0] FENCE_CLEAR = 32'h8000_0000;
 
   // command kinds
   localparam logic [1:0] KIND_PTE = 2'b00;
@@ -79,6 +83,11 @@
     return {partial, command_error, write_error, invalidate_all, tag, fence_id};
   endfunction
 
+  // ERR_FENCE as it reads once it holds this fence
+  function automatic logic [31:0] failed_fence(logic [20:0] fence_id, logic [6:0] tag);
+    return {1'b1, 3'd0, tag, fence_id};
+  endfunction
+
   function automatic string message_text(logic [79:0] word);
     return $sformatf("{page %h count-1 %h tag %0d eoe %0d all %0d marker %0d number %0d}",
                      word[40:0], word[64:41], word[71:65], word[72], word[73], word[74], word[79:75]);
diff -ruN a/tb/ptu_tb_scoreboard.sv b/tb/ptu_tb_scoreboard.sv
--- a/tb/ptu_tb_scoreboard.sv
+++ b/tb/ptu_tb_scoreboard.sv
@@ -87,6 +87,8 @@
   int epoch_messages [MAX_EPOCHS];
   int epoch_write_end [MAX_EPOCHS];
   int epoch_cpl_cycle [MAX_EPOCHS];
+  int epoch_latency [MAX_EPOCHS];
+  int epoch_oldest_cycle [MAX_EPOCHS];
   bit epoch_inv_all [MAX_EPOCHS];
   bit epoch_cmd_error [MAX_EPOCHS];
   bit epoch_write_error [MAX_EPOCHS];
@@ -140,6 +142,16 @@
   int raced_new = 0;
   int raced_old = 0;
 
+  // ERR_FENCE, as every state that it may be in: {VALID, epoch tag, fence ID}
+  typedef logic [28:0] fence_set [$];
+  fence_set fence_states;
+  fence_set fence_uncleared;
+  bit fence_clear_open = 1'b0;
+  bit fence_read_open = 1'b0;
+  bit fence_read_moved;
+  logic [31:0] fence_seen [$];
+  int fence_errors = 0;
+
   function automatic void clear();
     mask = ALL_CLIENTS;
     enable = 1'b0;
@@ -178,6 +190,12 @@
     w_held = 1'b0;
     change_open = 1'b0;
     changes = 0;
+
+    // A clear pending across the reset may be carried out on either side of it.
+    fence_states.delete();
+    fence_states.push_back(29'd0);
+    fence_uncleared = fence_states;
+    fence_read_moved = 1'b1;
   endfunction
 
   initial begin
@@ -262,6 +280,147 @@
     end
   endfunction
 
+  // ERR_FENCE
+
+  function automatic logic [31:0] fence_word(logic [28:0] state);
+    return state[28] ? {1'b1, 3'd0, state[27:0]} : 32'd0;
+  endfunction
+
+  function automatic fence_set fence_join(fence_set states, logic [28:0] state);
+    foreach (states[i]) begin
+      if (states[i] == state) begin
+        return states;
+      end
+    end
+    states.push_back(state);
+    return states;
+  endfunction
+
+  // apply one edge's completion transfer to every state
+  function automatic fence_set fence_step(fence_set states, bit error, logic [27:0] fields);
+    fence_set stepped;
+    foreach (states[i]) begin
+      stepped = fence_join(stepped, (error && !states[i][28]) ? {1'b1, fields} : states[i]);
+    end
+    return stepped;
+  endfunction
+
+  function automatic string fence_text(fence_set states);
+    string text;
+    text = "";
+    foreach (states[i]) begin
+      text = {text, $sformatf(" %h", fence_word(states[i]))};
+    end
+    return text;
+  endfunction
+
+  function automatic bit fence_known();
+    return fence_states.size() == 1;
+  endfunction
+
+  function automatic logic [31:0] fence_expected();
+    if (fence_states.size() != 1) begin
+      fail($sformatf("bench: ERR_FENCE is not known, it may be any of%s", fence_text(fence_states)));
+    end
+    return fence_word(fence_states[0]);
+  endfunction
+
+  // While a clear is open, fence_states holds the states after a clear already carried
+  // out, and fence_uncleared those before it. The capture wins at the clear's own edge.
+  function automatic void watch_fence();
+    bit error;
+    logic [27:0] fields;
+    error = cpl_valid && cpl_ready && cpl_data[29];
+    fields = cpl_data[27:0];
+    if (error) begin
+      fence_errors++;
+    end
+    if (fence_read_open) begin
+      foreach (fence_states[i]) begin
+        fence_seen.push_back(fence_word(fence_states[i]));
+      end
+      if (error) begin
+        fence_read_moved = 1'b1;
+      end
+    end
+    if (fence_clear_open) begin
+      fence_states = fence_join(fence_step(fence_states, error, fields), error ? {1'b1, fields} : 29'd0);
+      fence_uncleared = fence_step(fence_uncleared, error, fields);
+    end else begin
+      fence_states = fence_step(fence_states, error, fields);
+    end
+  endfunction
+
+  // calls around each APB write of ERR_FENCE with bit 31 set
+  function automatic void fence_clear_begin();
+    if (fence_clear_open || fence_read_open) begin
+      fail("bench: ERR_FENCE accesses overlap");
+    end
+    fence_uncleared = fence_states;
+    fence_states.delete();
+    fence_clear_open = 1'b1;
+  endfunction
+
+  // An abandoned clear may or may not have been carried out.
+  function automatic void fence_clear_end(bit lost);
+    fence_clear_open = 1'b0;
+    if (lost) begin
+      foreach (fence_uncleared[i]) begin
+        fence_states = fence_join(fence_states, fence_uncleared[i]);
+      end
+    end
+    if (fence_states.size() == 0) begin
+      fail("bench: an ERR_FENCE clear was answered with no core edge out of reset");
+    end
+  endfunction
+
+  // calls around each APB read of ERR_FENCE
+  function automatic void fence_read_begin();
+    if (fence_clear_open || fence_read_open) begin
+      fail("bench: ERR_FENCE accesses overlap");
+    end
+    fence_seen.delete();
+    fence_read_moved = 1'b0;
+    fence_read_open = 1'b1;
+  endfunction
+
+  function automatic fence_set fence_seen_states();
+    fence_set states;
+    foreach (fence_seen[i]) begin
+      states = fence_join(states, fence_seen[i][31] ? {1'b1, fence_seen[i][27:0]} : 29'd0);
+    end
+    return states;
+  endfunction
+
+  // A read returns the value from before one of the edges of its access. With no capture
+  // or reset during the access, it also tells which state the register is in.
+  function automatic void fence_read_end(logic [31:0] shown, bit lost);
+    bit found;
+    fence_set matching;
+    fence_read_open = 1'b0;
+    if (lost) begin
+      return;
+    end
+    found = 1'b0;
+    foreach (fence_seen[i]) begin
+      if (fence_seen[i] == shown) begin
+        found = 1'b1;
+      end
+    end
+    if (!found) begin
+      fail($sformatf("ERR_FENCE reads %h, expected one of%s", shown, fence_text(fence_seen_states())));
+      return;
+    end
+    if (!fence_read_moved) begin
+      foreach (fence_states[i]) begin
+        if (fence_word(fence_states[i]) == shown) begin
+          matching.push_back(fence_states[i]);
+        end
+      end
+      fence_states = matching;
+    end
+  endfunction
+
   // mask choices
 
   function automatic logic [23:0] mask_of(int e);
@@ -485,6 +644,8 @@
     epoch_fence[e] = fence_id;
     epoch_write_end[e] = pte_address.size();
     epoch_cpl_cycle[e] = -1;
+    epoch_latency[e] = -1;
+    epoch_oldest_cycle[e] = retired == e ? cycle : -1;
     epoch_inv_all[e] = batch_overflow;
     epoch_cmd_error[e] = batch_cmd_error;
     epoch_write_error[e + 1] = 1'b0;
@@ -602,6 +763,12 @@
       return;
     end
     if (last >= 0) begin
+      epoch_latency[e] = cycle - last;
+    end
+
+    // Count only epochs that were the oldest in flight at their last acknowledgment, because
+    // the bound is stated for those alone. An epoch waiting behind an older one may exceed it.
+    if (last >= 0 && epoch_oldest_cycle[e] >= 0 && epoch_oldest_cycle[e] <= last) begin
       if (cycle - last > latency_worst) begin
         latency_worst = cycle - last;
       end
@@ -635,6 +802,9 @@
       epoch_cpl_cycle[retired] = cycle;
       retired++;
       cpl_first_cycle = -1;
+      if (retired < epochs) begin
+        epoch_oldest_cycle[retired] = cycle;
+      end
     end
   endfunction
 
@@ -804,6 +974,7 @@
         release_cycle = cycle;
       end
 
+      watch_fence();
       watch_completion();
 
       for (int c = 0; c < CLIENTS; c++) begin
