--- a/tb/vmul_top_apb.sv
+++ b/tb/vmul_top_apb.sv
@@ -15,6 +15,10 @@
     logic [31:0] ops_end;
     logic [31:0] errs_start;
     logic [31:0] errs_end;
+    int unsigned resets_start;
+    int unsigned resets_end;
+    bit reset_seen_start;
+    bit reset_seen_known_start;
   } apb_result_t;
 
   // How a transfer to a core-domain register may end
@@ -91,7 +95,7 @@
       return;
     case (register)
       2: begin
-        if (r.rdata[31:3] !== '0 || (r.flags_start & ~r.rdata[2:0]) != 0 || (r.rdata[2:0] & ~r.flags_end) != 0)
+        if (r.rdata[31:4] !== '0 || (r.flags_start & ~r.rdata[2:0]) != 0 || (r.rdata[2:0] & ~r.flags_end) != 0)
           fail($sformatf("%s: expected STATUS flags between %b and %b", transfer_text(r), r.flags_start,
                          r.flags_end));
       end
@@ -107,6 +111,34 @@
     endcase
   endtask
 
+  // RESET_SEEN of a STATUS read, and what the core domain holds after it
+  // A read with a core reset inside it returns the bit as it was before
+  // that reset or after it, so the bench's copy is left unknown where the
+  // returned value cannot tell the two apart.
+  task automatic judge_reset_seen(apb_result_t r);
+    if (r.write || r.address[11:2] != 10'd2 || r.error)
+      return;
+    if (r.waits == 0) begin
+      if (r.rdata[3] !== 1'b0)
+        fail($sformatf("%s: RESET_SEEN set in a read answered while the core is in reset", transfer_text(r)));
+      return;
+    end
+    if (r.resets_end == r.resets_start) begin
+      if (r.reset_seen_known_start && r.rdata[3] !== r.reset_seen_start)
+        fail($sformatf("%s: expected RESET_SEEN %b", transfer_text(r), r.reset_seen_start));
+      model_reset_seen = 1'b0;
+      model_reset_seen_known = 1'b1;
+    end else if (r.rdata[3] === 1'b0) begin
+      model_reset_seen = 1'b1;
+      model_reset_seen_known = 1'b1;
+    end else if (r.reset_seen_known_start && !r.reset_seen_start) begin
+      model_reset_seen = 1'b0;
+      model_reset_seen_known = 1'b1;
+    end else begin
+      model_reset_seen_known = 1'b0;
+    end
+  endtask
+
   // Transfers that cross into the core domain
   task automatic judge_core(apb_result_t r, transfer_class_t forced);
     transfer_class_t kind;
@@ -162,7 +194,10 @@
           override_changed(1'b1);
         end
       end
-      2: judge_core(r, forced);
+      2: begin
+        judge_core(r, forced);
+        judge_reset_seen(r);
+      end
       3, 4: begin
         if (r.write)
           judge_local(r, 1'b0, '0);
@@ -219,6 +254,9 @@
     result.flags_start = model_flags;
     result.ops_start = model_op_count;
     result.errs_start = model_err_count;
+    result.resets_start = model_resets;
+    result.reset_seen_start = model_reset_seen;
+    result.reset_seen_known_start = model_reset_seen_known;
 
     @(negedge pclk);
     apb_penable = 1'b1;
@@ -234,6 +272,7 @@
     result.flags_end = model_flags;
     result.ops_end = model_op_count;
     result.errs_end = model_err_count;
+    result.resets_end = model_resets;
     apb_in_access = 1'b0;
     apb_transfers++;
   endtask
--- a/tb/vmul_top_tb.sv
+++ b/tb/vmul_top_tb.sv
@@ -15,8 +15,11 @@ module vmul_top_tb;
   localparam int RING = 16;
   localparam int LATENCY = 9;
   localparam int REPLAY_DEPTH = 16384;
-  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_REVISION, 8'(ACC_ENTRIES)};
+  // State release 1.2's ID here rather than build it from the package, so
+  // that a wrong revision in the RTL is caught.
+  localparam logic [31:0] ID_VALUE = 32'h564D_0206;
   localparam logic [31:0] CORE_RESET_BIT = 32'h100;
+  localparam logic [31:0] RESET_SEEN_BIT = 32'h8;
   localparam int GATE_QUIET_CYCLES = 12;
   localparam int OVERRIDE_SETTLE_CYCLES = 8;
 
@@ -189,6 +192,8 @@ module vmul_top_tb;
   int unsigned entry_written [ACC_ENTRIES];
 
   logic [2:0] model_flags = '0;
+  bit model_reset_seen = 1'b0;
+  bit model_reset_seen_known = 1'b0;
   logic [31:0] model_op_count = '0;
   logic [31:0] model_err_count = '0;
   int unsigned model_accepted = 0;
@@ -232,6 +237,8 @@ module vmul_top_tb;
     for (int s = 0; s < RING; s++)
       expected[s].valid = 1'b0;
     model_flags = '0;
+    model_reset_seen = 1'b1;
+    model_reset_seen_known = 1'b1;
     model_op_count = '0;
     model_err_count = '0;
   endfunction
--- a/tb/vmul_top_tests.sv
+++ b/tb/vmul_top_tests.sv
@@ -526,7 +526,7 @@
     core_drain();
 
     $display("bypass: an illegal consumer reports only ILLEGAL");
-    apb_expect(ADDR_STATUS, 32'h5);
+    apb_expect(ADDR_STATUS, RESET_SEEN_BIT | 32'h5);
     begin
       apb_result_t r;
       apb_write(ADDR_STATUS, 32'h5, r);
@@ -550,7 +550,8 @@
     logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h03C, 12'h100, 12'h400, 12'h800,
                                    12'hFFC, 12'h017};
 
-    $display("apb: first STATUS read after reset");
+    $display("apb: first STATUS reads after power-up, RESET_SEEN returned once");
+    apb_expect(ADDR_STATUS, RESET_SEEN_BIT);
     apb_expect(ADDR_STATUS, 32'h0);
 
     $display("apb: ID at every byte offset, writes to read-only registers");
@@ -611,6 +612,8 @@
     apb_expect(ADDR_STATUS, 32'h7);
     apb_write(ADDR_STATUS, 32'hFFFF_FFF8, r);
     apb_expect(ADDR_STATUS, 32'h7);
+    apb_write(ADDR_STATUS, RESET_SEEN_BIT, r);
+    apb_expect(ADDR_STATUS, 32'h7);
     apb_write(ADDR_STATUS, 32'h2, r);
     apb_expect(ADDR_STATUS, 32'h5);
     apb_write(ADDR_STATUS, 32'h1, r);
@@ -732,11 +735,38 @@
   localparam realtime SLOW_CLK_NS = 8.0;
   localparam realtime SLOW_SETTLE_NS = 120.0;
   localparam int BUSY_RESET_CYCLES [4] = '{1, 3, 6, 12};
+  localparam int SEEN_RESET_CYCLES [3] = '{1, 4, 40};
+
+  // RESET_SEEN that a STATUS read near a core reset leaves behind
+  function automatic logic [31:0] seen_after(apb_result_t r);
+    return (!r.error && r.waits != 0 && r.rdata[3]) ? 32'h0 : RESET_SEEN_BIT;
+  endfunction
 
   task automatic test_core_reset();
     apb_result_t r;
     int resets;
 
+    $display("core reset: RESET_SEEN after resets of 1, 4 and 40 cycles between two STATUS reads");
+    apb_expect(ADDR_STATUS, RESET_SEEN_BIT);
+    for (int n = 0; n < 3; n++) begin
+      apb_expect(ADDR_STATUS, 32'h0);
+      reset_cycles_left = SEEN_RESET_CYCLES[n];
+      while (reset_cycles_left != 0 || !rst_n)
+        @(negedge clk);
+      wait_reset_settled();
+
+      // Read every other register first, and write STATUS with bit 3 set
+      apb_expect(ADDR_OP_COUNT, 32'h0);
+      apb_expect(ADDR_ERR_COUNT, 32'h0);
+      apb_read(ADDR_ID, r);
+      apb_read(ADDR_CTRL, r);
+      apb_write(ADDR_STATUS, (n == 0) ? RESET_SEEN_BIT : 32'hF, r);
+      apb_expect(ADDR_STATUS, RESET_SEEN_BIT);
+      apb_expect(ADDR_STATUS, 32'h0);
+      apb_write(ADDR_STATUS, 32'hF, r);
+      apb_expect(ADDR_STATUS, 32'h0);
+    end
+
     $display("core reset: pulses of 1, 2, 4 and 9 cycles in mid-traffic with APB quiet");
     for (int n = 0; n < 4; n++) begin
       resets = model_resets;
@@ -770,7 +800,7 @@
     apb_read(ADDR_STATUS, r);
     wait_reset_settled();
     $display("core reset: first STATUS read after the reset");
-    apb_expect(ADDR_STATUS, 32'h0);
+    apb_expect(ADDR_STATUS, seen_after(r));
     read_core_registers();
 
     $display("core reset: long reset while a read waits");
@@ -820,7 +850,7 @@
     while (reset_cycles_left != 0 || !rst_n)
       @(negedge clk);
     #(SLOW_SETTLE_NS);
-    apb_expect(ADDR_STATUS, 32'h0);
+    apb_expect(ADDR_STATUS, RESET_SEEN_BIT);
     read_core_registers();
     push_random_ops(20, 10, 1'b1);
     core_drain();
@@ -828,6 +858,75 @@
     set_core_period(clk_period);
   endtask
 
+  localparam realtime SWEEP_CLK_NS = 1.0;
+  localparam int SWEEP_FIRST = 14;
+  localparam int SWEEP_LAST = 160;
+  localparam int SWEEP_PAST_ACCESS = 4;
+
+  // One-cycle core resets moved a clk cycle at a time across a STATUS read
+  // clk runs at a tenth of pclk here, so that every read starts at the same
+  // phase and consecutive offsets put the reset on consecutive edges of one
+  // handshake, the access edge included.
+  task automatic sweep_status_read_reset();
+    apb_result_t r;
+    int before_clear = 0;
+    int read_error = 0;
+    int past_access = 0;
+    int first_past = -1;
+    int run = 0;
+    int offset;
+    int errors_before;
+    string outcomes = "";
+
+    $display("reset sweep: one-cycle resets from %0d clk cycles into a STATUS read, clk at %0.1f ns", SWEEP_FIRST,
+             SWEEP_CLK_NS);
+    set_core_period(SWEEP_CLK_NS);
+    repeat (4) @(negedge pclk);
+    apb_read(ADDR_STATUS, r);
+    apb_expect(ADDR_STATUS, 32'h0);
+    for (offset = SWEEP_FIRST; offset <= SWEEP_LAST && run < SWEEP_PAST_ACCESS; offset++) begin
+      repeat (4) @(negedge pclk);
+      @(posedge pclk);
+      fork
+        apb_read(ADDR_STATUS, r, CLASS_UNSURE);
+        begin
+          repeat (offset) @(posedge clk);
+          reset_cycles_left = 1;
+        end
+      join
+      wait_reset_settled();
+      if ((r.rdata & ~RESET_SEEN_BIT) != 0)
+        fail($sformatf("reset sweep: offset %0d, %s: only RESET_SEEN may be set", offset, transfer_text(r)));
+
+      // Sort the outcome, then read the bit that the reset left
+      if (r.error) begin
+        read_error++;
+        run = 0;
+        outcomes = {outcomes, "E"};
+      end else if (r.rdata[3]) begin
+        before_clear++;
+        run = 0;
+        outcomes = {outcomes, "B"};
+      end else begin
+        past_access++;
+        run++;
+        if (first_past < 0)
+          first_past = offset;
+        outcomes = {outcomes, "A"};
+      end
+      errors_before = errors;
+      apb_expect(ADDR_STATUS, seen_after(r));
+      if (errors != errors_before)
+        $display("reset sweep: the mismatch above is the read after the reset at offset %0d", offset);
+    end
+    $display("reset sweep: offsets %0d to %0d: %s", SWEEP_FIRST, offset - 1, outcomes);
+    $display("reset sweep: %0d before the clear edge (B), %0d with pslverr (E), %0d at or after the access edge (A), first A at %0d",
+             before_clear, read_error, past_access, first_past);
+    if (before_clear == 0 || read_error == 0 || past_access == 0)
+      fail("reset sweep: the offsets did not reach every outcome of a STATUS read");
+    set_core_period(clk_period);
+  endtask
+
   // Short core resets while an APB read waits on the handshake
   task automatic test_reset_pulse();
     apb_result_t r;
@@ -875,8 +974,10 @@
     @(negedge pclk);
     apb_read(ADDR_STATUS, r);
     wait_reset_settled();
-    apb_expect(ADDR_STATUS, 32'h0);
+    apb_expect(ADDR_STATUS, seen_after(r));
     apb_expect(ADDR_OP_COUNT, 32'h0);
+
+    sweep_status_read_reset();
   endtask
 
   // APB reset alone, with the core running
@@ -896,7 +997,7 @@
     op.reserved = 1'b1;
     push_random_op(op);
     core_drain();
-    apb_expect(ADDR_STATUS, 32'h5);
+    apb_expect(ADDR_STATUS, RESET_SEEN_BIT | 32'h5);
     presetn_pulse(2);
     apb_expect(ADDR_STATUS, 32'h5);
     apb_expect(ADDR_OP_COUNT, 32'd3);
@@ -1029,7 +1130,7 @@
       core_drain();
       wait_reset_settled();
       read_core_registers();
-      apb_write(ADDR_STATUS, 32'($urandom_range(0, 7)), r);
+      apb_write(ADDR_STATUS, 32'($urandom_range(0, 15)), r);
       apb_read(ADDR_STATUS, r);
       if ($urandom_range(0, 2) == 0)
         apb_write(ADDR_CTRL, 32'($urandom_range(0, 1)), r);
