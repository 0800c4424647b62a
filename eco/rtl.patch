--- a/rtl/vmul_apb_regs.sv
+++ b/rtl/vmul_apb_regs.sv
@@ -32,7 +32,9 @@
     HS_ACCESS
   } handshake_t;
 
-  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_REVISION, 8'(ACC_ENTRIES)};
+  // Keep the revision of a metal-only change out of the package, which the tile shares
+  localparam logic [7:0] ID_REVISION_ECO = 8'h02;
+  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_REVISION_ECO, 8'(ACC_ENTRIES)};
   localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0100;
 
   handshake_t  state;
--- a/rtl/vmul_status_sync.sv
+++ b/rtl/vmul_status_sync.sv
@@ -28,6 +28,8 @@
   logic        take_clear;
   logic        take_access;
   logic        reset_flag;
+  logic        reset_seen;
+  logic        take_status_read;
   logic [2:0]  status_flags;
   logic [2:0]  status_clear;
   logic [31:0] op_count;
@@ -74,6 +76,18 @@
       reset_flag <= 1'b0;
   end
 
+  // Report a core reset once, to the first STATUS read that returns
+  // A read answered while reset_flag is set ends in an error and leaves
+  // the bit for the next one.
+  assign take_status_read = take_access && !request_write && request_word == ADDR_STATUS[4:2] && !reset_flag;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      reset_seen <= 1'b1;
+    else if (take_status_read)
+      reset_seen <= 1'b0;
+  end
+
   // Keep the sticky flags, a set winning over its clear
   assign status_clear = (take_access && request_write && request_word == ADDR_STATUS[4:2] && !reset_flag)
                       ? request_clear : '0;
@@ -99,7 +113,7 @@
   // Capture the answer with the flag
   always_comb begin
     case (request_word)
-      ADDR_STATUS[4:2]: read_value = {29'b0, status_flags};
+      ADDR_STATUS[4:2]: read_value = {28'b0, reset_seen, status_flags};
       ADDR_OP_COUNT[4:2]: read_value = op_count;
       ADDR_ERR_COUNT[4:2]: read_value = err_count;
       default: read_value = '0;
