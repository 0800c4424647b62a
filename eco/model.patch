--- a/model/vmul_model.py
+++ b/model/vmul_model.py
@@ -38,10 +38,17 @@ SEL_PORT = 0
 SEL_R6 = 1
 SEL_R10 = 5
 
-# STATUS flags
+# STATUS bits
 HAZARD = 1
 LAYOUT = 2
 ILLEGAL = 4
+RESET_SEEN = 8
+CORE_RESET = 0x100
+
+# ID register of release 1.2
+ID_CODE = 0x564D
+ID_REVISION = 0x02
+ID_VALUE = (ID_CODE << 16) | (ID_REVISION << 8) | ACC_ENTRIES
 
 # Sources in iss_fwd_en bit order
 SOURCE_A = 0
@@ -343,6 +350,8 @@ class ClusterOutputs:
     op_count: int
     err_count: int
     issue: Issue | None
+    reset_seen: int = 0
+    reset_flag: int = 0
 
 
 @dataclass
@@ -357,6 +366,8 @@ class ClusterState:
     op_count: int = 0
     err_count: int = 0
     pending: tuple | None = None
+    reset_seen: int = 0
+    reset_flag: int = 0
 
 
 def find_producer(history, register):
@@ -450,15 +461,26 @@ def reset_core(state):
     state.op_count = 0
     state.err_count = 0
     state.pending = None
+    state.reset_seen = 1
+    state.reset_flag = 1
+
+
+def status_answer(outputs):
+    # pslverr and read data of a STATUS read whose access edge ends the cycle
+    if outputs.reset_flag:
+        return 1, 0
+    return 0, outputs.status | (RESET_SEEN if outputs.reset_seen else 0)
 
 
 def cluster_cycle(state, rst_n, iss_valid=0, iss_op=0, iss_fwd_en=0b111,
-                  opnd_a=0, opnd_b=0, opnd_c=0, status_clear=0):
+                  opnd_a=0, opnd_b=0, opnd_c=0, status_clear=0, take_clear=0, status_read=0):
     now = state.cycle
     writeback = state.writebacks.pop(now, Writeback())
     status = state.status
     op_count = state.op_count
     err_count = state.err_count
+    reset_seen = state.reset_seen
+    reset_flag = state.reset_flag
 
     # Accept only when rst_n was high in this cycle and the three before it
     issue = None
@@ -481,9 +503,15 @@ def cluster_cycle(state, rst_n, iss_valid=0, iss_op=0, iss_fwd_en=0b111,
         producer = Producer(issue.op.vd, issue.results, issue.legal and bool(issue.op.red))
     state.history = [producer] + state.history[:-1]
 
+    # Clear the reset flag, or return RESET_SEEN to a read that the flag lets through
+    if take_clear:
+        state.reset_flag = 0
+    if status_read and not reset_flag:
+        state.reset_seen = 0
+
     # Reset every core register three stages after rst_n was low
     if not state.rst_n_history[0]:
         reset_core(state)
     state.rst_n_history = state.rst_n_history[1:] + [int(bool(rst_n))]
     state.cycle += 1
-    return ClusterOutputs(writeback, status, op_count, err_count, issue)
+    return ClusterOutputs(writeback, status, op_count, err_count, issue, reset_seen, reset_flag)
