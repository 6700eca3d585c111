diff -ruN a/rtl/ptu.sv b/rtl/ptu.sv
--- a/rtl/ptu.sv	2026-12-25 19:29:24.844044240 +0000
+++ b/rtl/ptu.sv	2026-12-25 19:29:43.086859885 +0000
@@ -150,6 +150,7 @@
   logic                 err_write;
   logic                 err_cmd;
   logic                 err_overflow;
+  logic                 cpl_error_taken;
 
   // handshake outputs before the reset gate
   logic                 cmd_ready_q;
@@ -329,6 +330,8 @@
   );
 
   // fence retirer
+  assign cpl_error_taken = cpl_valid_q & cpl_ready & cpl_data[CPL_STATUS_LSB + ST_WRITE_ERROR];
+
   ptu_fence_retirer #(.EPOCHS(EPOCHS)) u_fence_retirer (
     .clk            (clk_core),
     .rst_n          (rst_core_sync_n),
@@ -369,7 +372,9 @@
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
--- a/rtl/ptu_apb_regs.sv	2026-12-25 19:29:24.844275132 +0000
+++ b/rtl/ptu_apb_regs.sv	2026-12-25 19:29:32.870390661 +0000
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
 
@@ -53,6 +56,7 @@
   logic [11:0]        hold_addr;
   logic               hold_write;
   logic [CLIENTS-1:0] hold_wdata;
+  logic               hold_fence_clear;
   logic [31:0]        response_data;
   logic               response_error;
 
@@ -70,6 +74,7 @@
       hold_addr  <= apb_paddr;
       hold_write <= apb_pwrite;
       hold_wdata <= apb_pwdata[CLIENTS-1:0];
+      hold_fence_clear <= apb_pwdata[31];
     end
   end
 
@@ -122,6 +127,8 @@
   logic [31:0] inv_count;
   logic [31:0] cpl_count;
   logic [2:0]  err_status;
+  logic        err_fence_valid;
+  logic [27:0] err_fence;
 
   logic [9:0]  word;
   logic        aligned;
@@ -130,17 +137,21 @@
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
@@ -157,6 +168,7 @@
         WORD_PTE_COUNT:   read_data = pte_count;
         WORD_INV_COUNT:   read_data = inv_count;
         WORD_CPL_COUNT:   read_data = cpl_count;
+        WORD_ERR_FENCE:   read_data = err_fence_valid ? {1'b1, 3'b000, err_fence} : 32'd0;
         default:          read_data = '0;
       endcase
     end
@@ -254,6 +266,26 @@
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
