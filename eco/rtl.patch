diff -ru a/rtl/rce.sv b/rtl/rce.sv
--- a/rtl/rce.sv	2026-12-24 07:13:20.011510813 +0000
+++ b/rtl/rce.sv	2026-12-24 07:13:28.026651504 +0000
@@ -409,6 +409,8 @@
   logic [27:0] take_ovf_frame_q;
   logic [6:0] take_ovf_lo_q;
   logic [6:0] take_ovf_hi_q;
+  logic tail_drop;
+  logic [CTX_W-1:0] tail_drop_ctx;
   logic drop_any;
   logic [CTX_W-1:0] drop_index;
   logic win_drop;
@@ -436,9 +438,17 @@
     end
   end
 
-  // the vector write's handshake drops its windows at once, and a move that ended without one
-  // waits a cycle at most
+  // a written move's windows are dropped when its tail completes, after the vector write's
+  // B response, and a move that ended without one waits a cycle at most
   always_comb begin
+    tail_drop = 1'b0;
+    tail_drop_ctx = '0;
+    for (int n = CTX - 1; n >= 0; n--) begin
+      if (cpl_grant[n] & cpl_req_tail[n]) begin
+        tail_drop = 1'b1;
+        tail_drop_ctx = CTX_W'(n);
+      end
+    end
     drop_any = 1'b0;
     drop_index = '0;
     for (int n = CTX - 1; n >= 0; n--) begin
@@ -448,13 +458,13 @@
       end
     end
     drop_grant = '0;
-    if (drop_any & ~wv_valid) begin
+    if (drop_any & ~tail_drop) begin
       drop_grant[drop_index] = 1'b1;
     end
   end
 
-  assign win_drop = wv_valid | drop_any;
-  assign win_drop_ctx = wv_valid ? wv_ctx : drop_index;
+  assign win_drop = tail_drop | drop_any;
+  assign win_drop_ctx = tail_drop ? tail_drop_ctx : drop_index;
 
   rce_hazard #(
     .MOVES(MOVES)
diff -ru a/rtl/rce_intake.sv b/rtl/rce_intake.sv
--- a/rtl/rce_intake.sv	2026-12-24 07:13:20.011604098 +0000
+++ b/rtl/rce_intake.sv	2026-12-24 07:13:28.026875654 +0000
@@ -188,11 +188,13 @@
       end
     end
     pick_found = |oldest;
-    free_found = ~&(active_q & ~handover);
+    // a context whose tail still holds its windows takes no move, since the move's windows would
+    // replace them in the hazard table
+    free_found = ~&(active_q | tail_active_q);
     for (int c = 0; c < CTX; c++) begin
-      free_onehot[c] = ~active_q[c] | handover[c];
+      free_onehot[c] = ~active_q[c] & ~tail_active_q[c];
       for (int b = 0; b < c; b++) begin
-        if (~active_q[b] | handover[b]) begin
+        if (~active_q[b] & ~tail_active_q[b]) begin
           free_onehot[c] = 1'b0;
         end
       end
diff -ru a/rtl/rce_offsets.sv b/rtl/rce_offsets.sv
--- a/rtl/rce_offsets.sv	2026-12-24 07:13:20.011567369 +0000
+++ b/rtl/rce_offsets.sv	2026-12-24 07:13:28.026337715 +0000
@@ -154,7 +154,7 @@
     end
   end
 
-  // windows in 64-byte blocks, home part [S, min(E+d, H)) and overflow part [max(S, H) - H, E+d - H)
+  // windows in 64-byte blocks, home part [S, min(E+d, H) + 8) and overflow part [max(S, H) - H, E+d - H + 8)
   logic [9:0] home_end;
   logic [9:0] ovf_end;
   logic [6:0] home_hi;
@@ -164,8 +164,9 @@
   assign home_end = (c_new_end < c_home) ? c_new_end : c_home;
   assign ovf_lo = (c_start > c_home) ? 7'((c_start - c_home) >> 3) : '0;
   assign ovf_end = c_new_end - c_home;
-  assign home_hi = home_end[9:3] + 7'(|home_end[2:0]);
-  assign ovf_hi = ovf_end[9:3] + 7'(|ovf_end[2:0]);
+  // each window ends one block past the span, so a write to the line after it is held too
+  assign home_hi = home_end[9:3] + 7'(|home_end[2:0]) + 7'd1;
+  assign ovf_hi = ovf_end[9:3] + 7'(|ovf_end[2:0]) + 7'd1;
 
   always_ff @(posedge clk) begin
     if (rst) begin
