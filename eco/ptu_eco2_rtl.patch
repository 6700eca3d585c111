diff -ruN a/rtl/ptu.sv b/rtl/ptu.sv
--- a/rtl/ptu.sv
+++ b/rtl/ptu.sv
@@ -144,12 +144,14 @@
   logic [EPOCHS*STATUS_W-1:0] epoch_status;
   logic                 retire_valid;
   logic [TAG_W-1:0]     retire_tag;
+  logic                 fence_hold;
 
   // events for the counters and error status
   logic                 pte_written;
   logic                 err_write;
   logic                 err_cmd;
   logic                 err_overflow;
+  logic                 cpl_error_taken;
 
   // handshake outputs before the reset gate
   logic                 cmd_ready_q;
@@ -190,6 +192,7 @@
     .epoch_busy       (epoch_busy),
     .epochs_in_flight (epochs_in_flight),
     .retire_valid     (retire_valid),
+    .fence_hold       (fence_hold),
     .fence_valid      (fence_valid),
     .fence_tag        (fence_tag),
     .fence_id         (fence_id),
@@ -329,6 +332,8 @@
   );
 
   // fence retirer
+  assign cpl_error_taken = cpl_valid_q & cpl_ready & cpl_data[CPL_STATUS_LSB + ST_WRITE_ERROR];
+
   ptu_fence_retirer #(.EPOCHS(EPOCHS)) u_fence_retirer (
     .clk            (clk_core),
     .rst_n          (rst_core_sync_n),
@@ -341,7 +346,8 @@
     .cpl_ready      (cpl_ready),
     .cpl_data       (cpl_data),
     .retire_valid   (retire_valid),
-    .retire_tag     (retire_tag)
+    .retire_tag     (retire_tag),
+    .fence_hold     (fence_hold)
   );
 
   // APB registers and their crossings
@@ -369,7 +375,9 @@
     .event_cpl        (retire_valid),
     .err_write        (err_write),
     .err_cmd          (err_cmd),
-    .err_overflow     (err_overflow)
+    .err_overflow     (err_overflow),
+    .cpl_error_taken  (cpl_error_taken),
+    .cpl_fence        (cpl_data[CPL_STATUS_LSB-1:0])
   );
 
 endmodule
diff -ruN a/rtl/ptu_apb_regs.sv b/rtl/ptu_apb_regs.sv
--- a/rtl/ptu_apb_regs.sv
+++ b/rtl/ptu_apb_regs.sv
@@ -31,7 +31,9 @@
   input  logic                 event_cpl,
   input  logic                 err_write,
   input  logic                 err_cmd,
-  input  logic                 err_overflow
+  input  logic                 err_overflow,
+  input  logic                 cpl_error_taken,
+  input  logic [27:0]          cpl_fence
 );
 
   // register map, word index of apb_paddr[11:2]
@@ -42,6 +44,7 @@
   localparam logic [9:0] WORD_PTE_COUNT   = 10'd4;
   localparam logic [9:0] WORD_INV_COUNT   = 10'd5;
   localparam logic [9:0] WORD_CPL_COUNT   = 10'd6;
+  localparam logic [9:0] WORD_ERR_FENCE   = 10'd7;
 
   localparam logic [CLIENTS-1:0] MASK_RESET = {CLIENTS{1'b1}};
 
@@ -53,16 +56,31 @@
   logic [11:0]        hold_addr;
   logic               hold_write;
   logic [CLIENTS-1:0] hold_wdata;
+  logic               hold_fence_clear;
   logic [31:0]        response_data;
   logic               response_error;
 
   // APB side
   logic start;
+  logic start_enable;
+
+  // rst_apb_n asserts without a clock, so it must not reach the load enable
+  // of the unreset hold flops: its fall could land on different sides of an
+  // edge at different flops and at request. start_enable is its copy one
+  // clk_apb edge later, which every hold flop sees at the same edge.
+  always_ff @(posedge clk_apb) begin
+    if (!rst_apb_n) begin
+      start_enable <= 1'b0;
+    end else begin
+      start_enable <= 1'b1;
+    end
+  end
 
   // A new request waits for the acknowledge of the previous one to fall,
   // which also covers a request abandoned by an APB reset. Nothing is held
-  // during the reset, because the core can still be reading an abandoned access.
-  assign start = rst_apb_n & apb_psel & apb_penable & ~request & ~apb_pready & ~acknowledge_apb;
+  // from the edge after the reset asserts until the edge after it releases,
+  // because the core can still be reading an abandoned access.
+  assign start = start_enable & apb_psel & apb_penable & ~request & ~apb_pready & ~acknowledge_apb;
 
   // hold the access for the core
   always_ff @(posedge clk_apb) begin
@@ -70,6 +88,7 @@
       hold_addr  <= apb_paddr;
       hold_write <= apb_pwrite;
       hold_wdata <= apb_pwdata[CLIENTS-1:0];
+      hold_fence_clear <= apb_pwdata[31];
     end
   end
 
@@ -122,6 +141,8 @@
   logic [31:0] inv_count;
   logic [31:0] cpl_count;
   logic [2:0]  err_status;
+  logic        err_fence_valid;
+  logic [27:0] err_fence;
 
   logic [9:0]  word;
   logic        aligned;
@@ -130,17 +151,21 @@
   logic        bad_access;
   logic        config_write;
   logic        err_clear;
+  logic        fence_clear;
+  logic        fence_capture;
   logic [31:0] read_data;
   logic [31:0] status_word;
 
   // decode the held access
   assign word      = hold_addr[11:2];
   assign aligned   = hold_addr[1:0] == 2'b00;
-  assign mapped    = aligned && word <= WORD_CPL_COUNT;
+  assign mapped    = aligned && word <= WORD_ERR_FENCE;
   assign read_only = word == WORD_STATUS || word == WORD_PTE_COUNT || word == WORD_INV_COUNT || word == WORD_CPL_COUNT;
   assign bad_access   = !mapped || (hold_write && read_only);
   assign config_write = hold_write && !bad_access && (word == WORD_CTRL || word == WORD_CLIENT_MASK);
   assign err_clear    = core_state == CORE_IDLE && settled && request_core && hold_write && !bad_access && word == WORD_ERR_STATUS;
+  assign fence_clear  = core_state == CORE_IDLE && settled && request_core && hold_write && !bad_access && word == WORD_ERR_FENCE
+                        && hold_fence_clear;
 
   // select read data
   always_comb begin
@@ -157,6 +182,7 @@
         WORD_PTE_COUNT:   read_data = pte_count;
         WORD_INV_COUNT:   read_data = inv_count;
         WORD_CPL_COUNT:   read_data = cpl_count;
+        WORD_ERR_FENCE:   read_data = err_fence_valid ? {1'b1, 3'b000, err_fence} : 32'd0;
         default:          read_data = '0;
       endcase
     end
@@ -254,6 +280,26 @@
     end
   end
 
+  // first failed fence, capture wins over clear
+  // The fields need no reset, because they read 0 while VALID is 0.
+  assign fence_capture = cpl_error_taken && (!err_fence_valid || fence_clear);
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      err_fence_valid <= 1'b0;
+    end else if (fence_capture) begin
+      err_fence_valid <= 1'b1;
+    end else if (fence_clear) begin
+      err_fence_valid <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (fence_capture) begin
+      err_fence <= cpl_fence;
+    end
+  end
+
   // event counters
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
diff -ruN a/rtl/ptu_fence_retirer.sv b/rtl/ptu_fence_retirer.sv
--- a/rtl/ptu_fence_retirer.sv
+++ b/rtl/ptu_fence_retirer.sv
@@ -24,7 +24,10 @@
 
   // retirement
   output logic                        retire_valid,
-  output logic [TAG_W-1:0]            retire_tag
+  output logic [TAG_W-1:0]            retire_tag,
+
+  // hold the next fence allocation for a read
+  output logic                        fence_hold
 );
 
   localparam int SLOT_W = $clog2(EPOCHS);
@@ -43,10 +46,17 @@
   logic                  read_pending;
 
   // Read the fence ID of every allocated epoch in order, at most two ahead.
-  // A fence write takes the port first and the read waits a cycle.
+  // A fence write takes the port first and the read waits a cycle. A read
+  // that a write holds back holds the next fence allocation in the intake,
+  // so the port is free for the read at the next edge: while IDs are to be
+  // read, fences are allocated at most one every two cycles.
+  logic fetch_behind;
+  logic read_room;
   logic read_issue;
 
-  assign read_issue = !fence_valid & (fetch_tag != alloc_tag) & (({1'b0, id_count} + {2'b00, read_pending}) <= 3'd1);
+  assign read_room = ({1'b0, id_count} + {2'b00, read_pending}) <= 3'd1;
+  assign read_issue = !fence_valid & fetch_behind & read_room;
+  assign fence_hold = fence_valid & fetch_behind & read_room;
 
   logic [5:0]            mem_addr;
   logic [FENCE_ID_W-1:0] mem_rdata;
@@ -110,6 +120,7 @@
     if (!rst_n) begin
       alloc_tag <= '0;
       fetch_tag <= '0;
+      fetch_behind <= 1'b0;
       id_count <= 2'd0;
       id_head <= 1'b0;
       id_tail <= 1'b0;
@@ -117,6 +128,8 @@
     end else begin
       alloc_tag <= alloc_tag + TAG_W'(fence_valid);
       fetch_tag <= fetch_tag + TAG_W'(read_issue);
+      // registered fetch_tag != alloc_tag, so that fence_hold is short
+      fetch_behind <= (fetch_tag + TAG_W'(read_issue)) != (alloc_tag + TAG_W'(fence_valid));
       read_pending <= read_issue;
       id_count <= id_count + {1'b0, id_push} - {1'b0, id_pop};
       id_head <= id_head ^ id_pop;
diff -ruN a/rtl/ptu_intake.sv b/rtl/ptu_intake.sv
--- a/rtl/ptu_intake.sv
+++ b/rtl/ptu_intake.sv
@@ -20,6 +20,7 @@
   output logic                       epoch_busy,
   output logic [$clog2(EPOCHS):0]    epochs_in_flight,
   input  logic                       retire_valid,
+  input  logic                       fence_hold,
 
   // fence allocation
   output logic                       fence_valid,
@@ -126,7 +127,7 @@
 
   assign pte_room = !at_writer[fill_half];
   assign range_room = !list_full | batch_full | overflowed;
-  assign fence_room = (epochs_in_flight != EPOCH_LIMIT) & !cfg_hold & clear_done;
+  assign fence_room = (epochs_in_flight != EPOCH_LIMIT) & !cfg_hold & clear_done & !fence_hold;
 
   always_comb begin
     case (kind)
