diff -ru a/rtl/rce_hazard.sv b/rtl/rce_hazard.sv
--- a/rtl/rce_hazard.sv	2026-12-24 08:32:43.929417761 +0000
+++ b/rtl/rce_hazard.sv	2026-12-24 08:32:44.030244088 +0000
@@ -24,7 +24,8 @@
   input  logic [6:0]         win_ovf_lo,
   input  logic [6:0]         win_ovf_hi,
 
-  // vector write's W handshake, and the end of every move
+  // vector write's W handshake, unread since the release waits for the move's completion, and
+  // the end of every move
   input  logic [ENTRIES-1:0] vector_written,
   input  logic [ENTRIES-1:0] ended
 );
@@ -40,8 +41,8 @@
   logic [6:0]         ovf_hi [ENTRIES];
   logic [ENTRIES-1:0] release_entry;
 
-  // release rule
-  assign release_entry = vector_written | ended;
+  // release rule: the completion follows the vector write's B response
+  assign release_entry = ended;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/rce_offsets.sv b/rtl/rce_offsets.sv
--- a/rtl/rce_offsets.sv	2026-12-24 08:32:43.929381784 +0000
+++ b/rtl/rce_offsets.sv	2026-12-24 08:32:44.030089228 +0000
@@ -154,16 +154,20 @@
     end
   end
 
-  // windows in 64-byte blocks, home part [S, min(E+d, H)) and overflow part [max(S, H) - H, E+d - H)
+  // Windows in 64-byte blocks, home part [S, min(W, H)) and overflow part [max(S, H) - H, W - H),
+  // where W = min(E+d+8, 512) ends one line past the span, so that a write to the line after the
+  // tail is held too. That line can lie in the overflow chunk where the span does not.
+  logic [9:0] win_end;
   logic [9:0] home_end;
   logic [9:0] ovf_end;
   logic [6:0] home_hi;
   logic [6:0] ovf_lo;
   logic [6:0] ovf_hi;
 
-  assign home_end = (c_new_end < c_home) ? c_new_end : c_home;
+  assign win_end = (c_new_end > 10'd504) ? 10'd512 : c_new_end + 10'd8;
+  assign home_end = (win_end < c_home) ? win_end : c_home;
   assign ovf_lo = (c_start > c_home) ? 7'((c_start - c_home) >> 3) : '0;
-  assign ovf_end = c_new_end - c_home;
+  assign ovf_end = win_end - c_home;
   assign home_hi = home_end[9:3] + 7'(|home_end[2:0]);
   assign ovf_hi = ovf_end[9:3] + 7'(|ovf_end[2:0]);
 
@@ -193,7 +197,7 @@
       out_home_en <= c_start < c_home;
       out_home_lo <= c_start[9:3];
       out_home_hi <= home_hi;
-      out_ovf_en <= c_new_end > c_home;
+      out_ovf_en <= win_end > c_home;
       out_ovf_lo <= ovf_lo;
       out_ovf_hi <= ovf_hi;
     end
