diff -ru a/tb/rce_ref_pkg.sv b/tb/rce_ref_pkg.sv
--- a/tb/rce_ref_pkg.sv	2026-12-26 23:34:00.406353428 +0000
+++ b/tb/rce_ref_pkg.sv	2026-12-26 23:34:00.409113884 +0000
@@ -138,22 +138,10 @@
     return stream_address(cfg, page, ovf, 4 * beat);
   endfunction
 
-  function automatic plan_t make_plan(config_t cfg, logic [27:0] page, logic [11:0] ovf, logic [255:0] vector,
-                                      int line, int old_code, int new_code);
-    plan_t plan;
-    int window_end;
+  // windows over stream sectors [S, window_end), split at H
+  function automatic plan_t place_windows(config_t cfg, logic [27:0] page, logic [11:0] ovf, plan_t plan, int window_end);
     int low;
     int high;
-    plan.span_start = offset_of(vector, line + 1);
-    plan.span_end = offset_of(vector, line_count);
-    plan.growth = new_code - old_code;
-    plan.new_vector = vector;
-    plan.new_vector[4 * line +: 4] = 4'(new_code);
-    plan.read_first = plan.span_start / 4;
-    plan.read_last = plan.span_start < plan.span_end ? (plan.span_end - 1) / 4 : plan.read_first - 1;
-    plan.write_first = (plan.span_start + plan.growth) / 4;
-    plan.write_last = plan.span_start < plan.span_end ? (plan.span_end + plan.growth - 1) / 4 : plan.write_first - 1;
-    window_end = plan.span_end + plan.growth;
     high = window_end < cfg.home ? window_end : cfg.home;
     plan.home_valid = plan.span_start < high;
     plan.home_first = stream_address(cfg, page, ovf, plan.span_start) >> 6;
@@ -173,6 +161,35 @@
     return plan;
   endfunction
 
+  function automatic plan_t make_plan(config_t cfg, logic [27:0] page, logic [11:0] ovf, logic [255:0] vector,
+                                      int line, int old_code, int new_code);
+    plan_t plan;
+    plan.span_start = offset_of(vector, line + 1);
+    plan.span_end = offset_of(vector, line_count);
+    plan.growth = new_code - old_code;
+    plan.new_vector = vector;
+    plan.new_vector[4 * line +: 4] = 4'(new_code);
+    plan.read_first = plan.span_start / 4;
+    plan.read_last = plan.span_start < plan.span_end ? (plan.span_end - 1) / 4 : plan.read_first - 1;
+    plan.write_first = (plan.span_start + plan.growth) / 4;
+    plan.write_last = plan.span_start < plan.span_end ? (plan.span_end + plan.growth - 1) / 4 : plan.write_first - 1;
+    return place_windows(cfg, page, ovf, plan, plan.span_end + plan.growth);
+  endfunction
+
+  // The windows a move holds: one line past the new span, so that a write to the line after the tail waits too,
+  // and never past the stream's 512 sectors. The extra line can open an overflow window where the span has none.
+  function automatic plan_t held_windows(config_t cfg, logic [27:0] page, logic [11:0] ovf, plan_t plan);
+    int window_end;
+    window_end = plan.span_end + plan.growth + 8;
+    if (window_end > 512) window_end = 512;
+    return place_windows(cfg, page, ovf, plan, window_end);
+  endfunction
+
+  function automatic plan_t make_held_plan(config_t cfg, logic [27:0] page, logic [11:0] ovf, logic [255:0] vector,
+                                           int line, int old_code, int new_code);
+    return held_windows(cfg, page, ovf, make_plan(cfg, page, ovf, vector, line, old_code, new_code));
+  endfunction
+
   function automatic logic [31:0] write_strobe(plan_t plan, int beat);
     logic [31:0] strobe;
     int sector;
diff -ru a/tb/rce_tb.sv b/tb/rce_tb.sv
--- a/tb/rce_tb.sv	2026-12-26 23:34:00.406439468 +0000
+++ b/tb/rce_tb.sv	2026-12-26 23:34:00.409236884 +0000
@@ -565,6 +565,9 @@
   bit mv_vector_w [MAX_PAGES];
   bit mv_vector_b [MAX_PAGES];
   bit mv_vector_error [MAX_PAGES];
+  int mv_data_w_edge [MAX_PAGES];
+  int mv_vector_w_edge [MAX_PAGES];
+  int mv_vector_b_edge [MAX_PAGES];
   int mv_outstanding [MAX_PAGES];
   int mv_window [MAX_PAGES];
   bit mv_table_full [MAX_PAGES];
@@ -583,7 +586,6 @@
   int win_drain [MAX_WINDOWS];
   int win_last_zero [MAX_WINDOWS];
   int win_first_one [MAX_WINDOWS];
-  int win_pending_zero [MAX_WINDOWS];
 
   // lookups
   int lookup_rate = 30;
@@ -601,6 +603,20 @@
   int lookups_blocked = 0;
   int lookups_total = 0;
 
+  // Processor accesses of one line each, a read on the read port and a write on the write port. An access is
+  // translated with the record as it is in memory, asks for its block in every cycle until it is answered 0, and
+  // then acts on memory at once, as the processor pipeline would within HZ_DRAIN.
+  localparam int LOOKUP_PROCESSOR = 4;
+  bit px_pending [2];
+  int px_page [2];
+  int px_line [2];
+  int px_from [2];
+  int px_passed [2];
+  int px_blocked [2];
+  int px_sector [2][16];
+  logic [63:0] px_write_data [8];
+  logic [63:0] px_line_data [8];
+
   // AXI slave
   int ar_ready_percent = 100;
   int aw_ready_percent = 100;
@@ -609,6 +625,7 @@
   int read_latency_high = 64;
   int b_delay_low = 4;
   int b_delay_high = 4;
+  int vector_b_extra = 0;
   int r_gap_percent = 0;
   localparam int R_BURSTS = 0;
   localparam int R_RANDOM = 1;
@@ -746,7 +763,6 @@
         win_drain[k] = mv_config[page].hz_drain;
         win_last_zero[k] = -1;
         win_first_one[k] = NEVER;
-        win_pending_zero[k] = NEVER;
         return k;
       end
     end
@@ -758,10 +774,6 @@
     if (k < 0) return;
     if (win_drop[k] >= 0) return;
     win_drop[k] = when;
-    if (win_pending_zero[k] <= when)
-      fail($sformatf("lookup at edge %0d answered 0 inside the window of page %07h (dropped at %0d)",
-                     win_pending_zero[k], page_number[win_page[k]], when));
-    win_pending_zero[k] = NEVER;
   endfunction
 
   function automatic void window_first_ar(int k, int when);
@@ -799,11 +811,7 @@
         if (win_first_ar[k] < 0) begin
           if (sample > win_last_zero[k]) win_last_zero[k] = sample;
         end else if (sample >= win_first_ar[k] - win_drain[k] && (win_drop[k] < 0 || sample <= win_drop[k])) begin
-          if (win_drop[k] < 0 && early_data.size() > 0) begin
-            if (sample < win_pending_zero[k]) win_pending_zero[k] = sample;
-          end else begin
-            must = 1;
-          end
+          must = 1;
         end
       end
       if (sample <= win_start[k]) continue;
@@ -881,6 +889,9 @@
     mv_vector_w[page] = 0;
     mv_vector_b[page] = 0;
     mv_vector_error[page] = 0;
+    mv_data_w_edge[page] = -1;
+    mv_vector_w_edge[page] = -1;
+    mv_vector_b_edge[page] = -1;
     mv_outstanding[page] = 0;
     mv_window[page] = -1;
     mv_table_full[page] = 0;
@@ -927,8 +938,8 @@
       end else begin
         mv_stale[page] = code_of(mv_vector[page], request.line) != request.old_code;
         if (!mv_stale[page]) begin
-          mv_plan[page] = make_plan(cfg_core, page_number[page], mv_ovf[page], mv_vector[page], request.line,
-                                    request.old_code, request.new_code);
+          mv_plan[page] = make_held_plan(cfg_core, page_number[page], mv_ovf[page], mv_vector[page], request.line,
+                                         request.old_code, request.new_code);
           for (int k = mv_plan[page].span_start; k < mv_plan[page].span_end; k++)
             mv_snapshot[page][k] = memory_read(stream_address(cfg_core, page_number[page], mv_ovf[page], k));
           if (want == FAULT_READ && mv_plan[page].read_last >= mv_plan[page].read_first) begin
@@ -1257,7 +1268,7 @@
     if (last != (index == wb_length[slot])) fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", last, index, wb_length[slot] + 1));
     if (wb_got[slot] == wb_length[slot] + 1) begin
       void'(w_order.pop_front());
-      wb_ready[slot] = when + random_range(b_delay_low, b_delay_high);
+      wb_ready[slot] = when + random_range(b_delay_low, b_delay_high) + (wb_region[slot] == REGION_RECORD ? vector_b_extra : 0);
     end
     page = wb_page[slot];
     if (page < 0 || !mv_active[page]) return;
@@ -1267,7 +1278,7 @@
       if (data != mv_plan[page].new_vector)
         fail($sformatf("vector write of page %07h carries %064h, expected %064h", page_number[page], data, mv_plan[page].new_vector));
       mv_vector_w[page] = 1;
-      window_dropped(mv_window[page], when);
+      mv_vector_w_edge[page] = when;
     end else begin
       classify(wb_address[slot] + 40'(32 * index), page, region, beat);
       if (page != wb_page[slot]) return;
@@ -1283,6 +1294,7 @@
         end
       end
       mv_write_data[page][beat] = 1;
+      mv_data_w_edge[page] = when;
     end
   endfunction
 
@@ -1322,6 +1334,7 @@
     mv_outstanding[page]--;
     if (wb_region[slot] == REGION_RECORD) begin
       mv_vector_b[page] = 1;
+      mv_vector_b_edge[page] = when;
       if (wb_resp[slot] != RESP_OKAY) mv_vector_error[page] = 1;
     end else begin
       mv_write_acked[page] += wb_length[slot] + 1;
@@ -1423,8 +1436,7 @@
     if (rq_expected[index % MAX_REQUESTS] >= 0 && status != rq_expected[index % MAX_REQUESTS])
       fail($sformatf("request %02h completed with status %0d, the model gives %0d", id, status, rq_expected[index % MAX_REQUESTS]));
 
-    // the windows of a move without a vector write drop here
-    // a record retired after the vector write may already serve another page
+    // every move drops its windows at its completion, which follows the vector write's B response
     if (mv_window[page] >= 0 && win_used[mv_window[page]] && win_page[mv_window[page]] == page)
       window_dropped(mv_window[page], when);
 
@@ -1603,13 +1615,11 @@
     if (axi_wvalid === 1'b1 && $isunknown({axi_wstrb, axi_wlast})) fail("unknown W");
   endfunction
 
-  // A lookup sampled one or two edges after a window's drop may be answered either way. While W beats wait for
-  // their AW, a vector write may already have dropped its window at an edge that is not known yet.
+  // a lookup sampled one or two edges after a window's drop may be answered either way
   function automatic bit lookup_answer_free(int sample, logic [33:0] block);
     for (int k = 0; k < MAX_WINDOWS; k++) begin
       if (!win_used[k] || !window_holds(win_plan[k], block)) continue;
       if (win_drop[k] >= 0 && sample > win_drop[k] && sample <= win_drop[k] + 2) return 1;
-      if (win_drop[k] < 0 && early_data.size() > 0) return 1;
     end
     return 0;
   endfunction
@@ -1636,6 +1646,7 @@
         if (answer !== 1'b0) fail($sformatf("%s block 1 with no lookup at edge %0d", port ? "write" : "read", sample));
       end else begin
         judge_lookup(port, sample, lk_block[port][sample % 16], answer);
+        if (lookup_mode == LOOKUP_PROCESSOR) processor_answer(port, sample, answer);
       end
     end
   endfunction
@@ -1676,6 +1687,10 @@
   function automatic void drive_lookups(int now);
     logic [33:0] block;
     bit paired;
+    if (lookup_mode == LOOKUP_PROCESSOR) begin
+      processor_lookups(now);
+      return;
+    end
     for (int port = 0; port < 2; port++) begin
       lk_valid[port][(now + 1) % 16] = 0;
       if (chance(lookup_rate)) begin
@@ -1693,6 +1708,92 @@
     hz_wr_valid = lk_valid[1][(now + 1) % 16];
   endfunction
 
+  function automatic int line_start_now(int page, int line, output int count, output logic [11:0] ovf);
+    logic [255:0] vector;
+    logic [255:0] beat1;
+    vector = read_vector(page);
+    for (int i = 0; i < 4; i++) beat1[64 * i +: 64] = memory_read(record_address(page) + 40'(32 + 8 * i));
+    ovf = beat1[11:0];
+    count = code_of(vector, line);
+    return offset_of(vector, line);
+  endfunction
+
+  function automatic void processor_lookups(int now);
+    int start;
+    int count;
+    logic [11:0] ovf;
+    logic [39:0] first;
+    logic [39:0] last;
+    for (int port = 0; port < 2; port++) begin
+      lk_valid[port][(now + 1) % 16] = 0;
+      if (!px_pending[port] || now + 1 < px_from[port]) continue;
+      start = line_start_now(px_page[port], px_line[port], count, ovf);
+      first = stream_address(cfg_core, page_number[px_page[port]], ovf, start);
+      last = stream_address(cfg_core, page_number[px_page[port]], ovf, start + count - 1);
+      if (count == 0 || first[39:6] != last[39:6]) begin
+        fail($sformatf("bench: line %0d of page %07h is empty or lies in two blocks", px_line[port],
+                       page_number[px_page[port]]));
+        px_pending[port] = 0;
+        continue;
+      end
+      lk_valid[port][(now + 1) % 16] = 1;
+      lk_block[port][(now + 1) % 16] = first[39:6];
+      px_sector[port][(now + 1) % 16] = start;
+      if (port == 0) hz_rd_addr = {first[39:6], 6'(random_word())};
+      else hz_wr_addr = {first[39:6], 6'(random_word())};
+    end
+    hz_rd_valid = lk_valid[0][(now + 1) % 16];
+    hz_wr_valid = lk_valid[1][(now + 1) % 16];
+  endfunction
+
+  // a passed write inside the span of a move in flight is carried along by the move
+  function automatic void processor_into_move(int page, int sector, logic [63:0] value);
+    plan_t plan;
+    if (!mv_active[page] || mv_kind[page] != KIND_GROW || mv_window[page] < 0) return;
+    plan = mv_plan[page];
+    if (read_vector(page) == plan.new_vector) begin
+      if (sector >= plan.span_start + plan.growth && sector < plan.span_end + plan.growth)
+        mv_snapshot[page][sector - plan.growth] = value;
+    end else if (sector >= plan.span_start && sector < plan.span_end) begin
+      mv_snapshot[page][sector] = value;
+    end
+  endfunction
+
+  function automatic void processor_answer(int port, int sample, logic answer);
+    int page;
+    int start;
+    int count;
+    logic [11:0] ovf;
+    logic [39:0] address;
+    logic [63:0] value;
+    if (!px_pending[port] || sample < px_from[port]) return;
+    if (answer) begin
+      px_blocked[port]++;
+      return;
+    end
+    page = px_page[port];
+    start = line_start_now(page, px_line[port], count, ovf);
+
+    // the record changed since the lookup, so the line has moved: translate and ask again
+    if (start != px_sector[port][sample % 16]) return;
+
+    px_pending[port] = 0;
+    px_passed[port] = sample;
+    for (int i = 0; i < count; i++) begin
+      address = stream_address(cfg_core, page_number[page], ovf, start + i);
+      if (port == 0) begin
+        value = memory_read(address);
+        if (value != px_line_data[i])
+          fail($sformatf("processor read of line %0d of page %07h passed at edge %0d: sector %0d reads %016h, expected %016h",
+                         px_line[port], page_number[page], sample, start + i, value, px_line_data[i]));
+      end else begin
+        poke(address, px_write_data[i]);
+        px_line_data[i] = px_write_data[i];
+        processor_into_move(page, start + i, px_write_data[i]);
+      end
+    end
+  endfunction
+
   function automatic bit r_waiting(int id, int now);
     return fifo_count[FIFO_READ + id] > 0 && rb_ready[fifo_front(FIFO_READ + id)] <= now + 1 && id_hold_until[id] <= now + 1;
   endfunction
@@ -2741,8 +2842,8 @@
     sync_prediction(page);
     vector = page_predicted[page];
     old_code = code_of(vector, line);
-    plan = make_plan(cfg_core, page_number[page], page_ovf[page], vector, line, old_code,
-                     old_code + growth > 8 ? 8 : old_code + growth);
+    plan = make_held_plan(cfg_core, page_number[page], page_ovf[page], vector, line, old_code,
+                          old_code + growth > 8 ? 8 : old_code + growth);
     lookup_targets.delete();
     if (plan.home_valid) begin
       lookup_targets.push_back(plan.home_first - 1);
@@ -2887,6 +2988,10 @@
     lookup_rate = 90;
     ack_delay_high = 10;
     random_traffic(40, 10, 5, 5, 25);
+
+    // the processor's write and read of a tail line around the release
+    drain();
+    test_tail_write();
   endtask
 
   task automatic test_cache();
@@ -4214,8 +4319,8 @@
     plan_t plan;
     int index;
     fetch_vector(page, vector);
-    plan = make_plan(cfg_core, page_number[page], page_ovf[page], vector, line, code_of(vector, line),
-                     code_of(vector, line) + growth);
+    plan = make_held_plan(cfg_core, page_number[page], page_ovf[page], vector, line, code_of(vector, line),
+                          code_of(vector, line) + growth);
     if (!plan.home_valid || !plan.ovf_valid) fail("bench: the span does not cross H");
     home_targets.delete();
     ovf_targets.delete();
@@ -4546,6 +4651,151 @@
     check_counters();
   endtask
 
+  // A move whose span ends in a tail line of one block, old and new. Shape 0 lies in the home frame, shape 1 ends in
+  // the overflow chunk (H = 256), and in shape 2 the new span ends exactly at H, so that only the held line past
+  // it reaches into the overflow chunk.
+  function automatic logic [255:0] tail_vector(int shape, output int line, output int growth, output int tail);
+    logic [255:0] vector;
+    vector = '0;
+    case (shape)
+      0: begin
+        line = 10;
+        growth = 2;
+        tail = 30;
+        for (int i = 0; i < tail; i++) vector[4 * i +: 4] = 4'd4;
+        vector[4 * line +: 4] = 4'd3;
+        vector[4 * 11 +: 4] = 4'd5;
+        vector[4 * tail +: 4] = 4'd2;
+      end
+      1: begin
+        line = 40;
+        growth = 1;
+        tail = 51;
+        for (int i = 0; i < line; i++) vector[4 * i +: 4] = 4'd5;
+        vector[4 * line +: 4] = 4'd2;
+        for (int i = line + 1; i < tail; i++) vector[4 * i +: 4] = 4'd7;
+        vector[4 * tail +: 4] = 4'd3;
+      end
+      default: begin
+        line = 20;
+        growth = 3;
+        tail = 45;
+        for (int i = 0; i < line; i++) vector[4 * i +: 4] = 4'd4;
+        vector[4 * line +: 4] = 4'd1;
+        for (int i = line + 1; i < tail; i++) vector[4 * i +: 4] = 4'd7;
+        vector[4 * 21 +: 4] = 4'd8;
+        vector[4 * 22 +: 4] = 4'd8;
+        vector[4 * tail +: 4] = 4'd2;
+      end
+    endcase
+    return vector;
+  endfunction
+
+  // one move with the processor's write and read of its tail line first presented at first AR + delay, or none
+  task automatic tail_move(logic [255:0] vector, int line, int growth, int tail, int delay, output int page,
+                           output int index);
+    int count;
+    int start;
+    int limit;
+    logic [11:0] ovf;
+    logic [39:0] address;
+    logic [63:0] value;
+    new_page(random_below(256), vector, page);
+    start = line_start_now(page, tail, count, ovf);
+    for (int i = 0; i < count; i++) begin
+      px_line_data[i] = memory_read(stream_address(cfg_core, page_number[page], ovf, start + i));
+      px_write_data[i] = mix64({page_number[page], 4'(i), 32'(cyc)});
+    end
+    for (int port = 0; port < 2; port++) begin
+      px_page[port] = page;
+      px_line[port] = tail;
+      px_from[port] = NEVER;
+      px_passed[port] = -1;
+      px_blocked[port] = 0;
+      px_pending[port] = delay >= 0;
+    end
+    post(page, line, code_of(vector, line) + growth, code_of(vector, line), OP_GROW, 0, FAULT_NONE, 0, index);
+    rq_expected[index % MAX_REQUESTS] = STATUS_OK;
+    limit = cyc + 4000;
+    while (!(mv_active[page] && mv_request[page] == index && mv_first_ar[page] >= 0) && cyc < limit) @(core_edge_done);
+    require(mv_active[page] && mv_first_ar[page] >= 0, "the move's first span AR");
+    px_from[0] = mv_first_ar[page] + delay;
+    px_from[1] = mv_first_ar[page] + delay;
+    wait_request(index);
+    limit = cyc + 400;
+    while ((px_pending[0] || px_pending[1]) && cyc < limit) @(core_edge_done);
+    if (px_pending[0] || px_pending[1]) fail($sformatf("processor access of page %07h still blocked after the completion",
+                                                       page_number[page]));
+    px_pending[0] = 0;
+    px_pending[1] = 0;
+
+    // the tail line, by the record in memory, holds the processor's write
+    start = line_start_now(page, tail, count, ovf);
+    for (int i = 0; i < count; i++) begin
+      address = stream_address(cfg_core, page_number[page], ovf, start + i);
+      value = memory_read(address);
+      if (value != px_line_data[i])
+        fail($sformatf("tail line %0d of page %07h holds %016h in sector %0d after the move, expected %016h",
+                       tail, page_number[page], value, start + i, px_line_data[i]));
+    end
+  endtask
+
+  // The processor's write and read of the tail line are first presented at one edge a move, from a few edges before
+  // the move's last data W beat to past its completion. The vector write's B is held back, so that memory holds the
+  // old record for a while after the vector write's W. Each passed access acts on memory at once, and the tail line
+  // and the whole memory image are checked after each move.
+  task automatic test_tail_write();
+    int ahead;
+    int past;
+    int line;
+    int growth;
+    int tail;
+    int page;
+    int index;
+    int lead;
+    int span;
+    int offset;
+    int done;
+    bit [95:0] covered;
+    logic [255:0] vector;
+    ahead = 5;
+    past = 5;
+    slave_profile(100, 100, 100, 64, 64, 2, 2, 0, 0, 0);
+    vector_b_extra = 12;
+    lookup_mode = LOOKUP_PROCESSOR;
+    ack_delay_low = 1;
+    ack_delay_high = 1;
+    standard_config(256, 16);
+    for (int shape = 0; shape < 3; shape++) begin
+      vector = tail_vector(shape, line, growth, tail);
+
+      // the move alone gives the edges to aim at
+      tail_move(vector, line, growth, tail, -1, page, index);
+      lead = mv_data_w_edge[page] - mv_first_ar[page];
+      span = rq_done_edge[index % MAX_REQUESTS] - mv_data_w_edge[page];
+      require(mv_vector_b_edge[page] - mv_vector_w_edge[page] > 3, "the vector write's B past the free edges");
+      $display("tail shape %0d: last data W %0d edges after the first span AR; vector W +%0d, its B +%0d, completion +%0d",
+               shape, lead, mv_vector_w_edge[page] - mv_data_w_edge[page], mv_vector_b_edge[page] - mv_data_w_edge[page],
+               span);
+
+      covered = '0;
+      for (int delay = lead - ahead; delay <= lead + span + past; delay++) begin
+        tail_move(vector, line, growth, tail, delay, page, index);
+        offset = px_from[1] - mv_data_w_edge[page];
+        done = rq_done_edge[index % MAX_REQUESTS] - mv_data_w_edge[page];
+        if (offset + ahead >= 0 && offset + ahead < 96) covered[offset + ahead] = 1;
+        $display("tail shape %0d offset %0d: write passed at +%0d after %0d answers 1, read at +%0d, completion +%0d",
+                 shape, offset, px_passed[1] - mv_data_w_edge[page], px_blocked[1], px_passed[0] - mv_data_w_edge[page],
+                 done);
+      end
+      for (int k = -ahead + 2; k <= span + past - 2; k++)
+        require(covered[k + ahead], $sformatf("tail shape %0d: a first lookup at offset %0d", shape, k));
+      check_memory();
+    end
+    lookup_mode = 0;
+    vector_b_extra = 0;
+  endtask
+
   // the directed runs of the move contexts and the staging pool, one after another
   task automatic test_contexts();
     test_write_pass();
@@ -4716,6 +4966,7 @@
       "bothwindows": test_both_windows();
       "setbusy": test_set_busy();
       "border": test_b_order();
+      "tailwrite": test_tail_write();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
