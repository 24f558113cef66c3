module rce_svc
  import rce_pkg::*;
#(
  parameter int MOVES = 4,
  localparam int CONTEXTS = 4 * MOVES,
  localparam int CONTEXT_W = $clog2(CONTEXTS),
  localparam int LOOKUP_W = $clog2(LOOKUPS),
  localparam int WRITERS = LOOKUPS + CONTEXTS,
  localparam int WRITER_W = $clog2(WRITERS)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // configuration
  input  logic [39:6] cfg_meta_base,
  input  logic [39:12] cfg_ovf_base,
  input  logic cfg_flush,
  output logic init_done,

  // lookup context fields
  input  logic [LOOKUPS-1:0][27:0] look_page,
  input  logic [LOOKUPS-1:0][5:0] look_line,
  input  logic [LOOKUPS-1:0][3:0] look_new,
  input  logic [LOOKUPS-1:0][3:0] look_old,
  input  logic [LOOKUPS-1:0] look_invalidate,
  input  logic [LOOKUPS-1:0] look_way,

  // move context fields
  input  logic [CONTEXTS-1:0][27:0] move_page,
  input  logic [CONTEXTS-1:0][5:0] move_line,
  input  logic [CONTEXTS-1:0][3:0] move_new,
  input  logic [CONTEXTS-1:0] move_way,

  // lookups, and tag writes of the lookup contexts then the move contexts
  input  logic [LOOKUPS-1:0] lookup_req,
  output logic [LOOKUPS-1:0] lookup_grant,
  input  logic [WRITERS-1:0] tagw_req,
  input  logic [WRITERS-1:0] tagw_valid,
  input  logic [WRITERS-1:0] tagw_busy,
  input  logic [WRITERS-1:0][27:0] tagw_page,
  input  logic [WRITERS-1:0] tagw_way,
  input  logic [WRITERS-1:0][11:0] tagw_ovf,
  output logic [WRITERS-1:0] tagw_grant,

  // lookup result
  output logic result_valid,
  output logic [LOOKUP_W-1:0] result_ctx,
  output logic [1:0] result_kind,
  output logic [1:0] result_status,
  output logic result_way,
  output logic [11:0] result_ovf,
  output logic [27:0] result_ovf_frame,
  output logic [33:0] result_meta_block,
  output logic set_event_valid,
  output logic [7:0] set_event_set,

  // offsets launch
  output logic ofs_launch,
  output logic [255:0] ofs_vector,
  output logic [5:0] ofs_line,
  output logic [3:0] ofs_old,
  output logic [3:0] ofs_new,

  // fill beats
  input  logic [LOOKUPS-1:0] fill_beat,
  input  logic [255:0] r_data,

  // new vector for the write path
  input  logic update_req,
  input  logic [CONTEXT_W-1:0] update_ctx,
  output logic update_grant,
  output logic [1:0][255:0] vector_out,
  output logic [1:0] vector_full,
  input  logic vector_taken,
  input  logic vector_taken_slot
);

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_CLEAR,
    OP_LOOKUP,
    OP_UPDATE,
    OP_TAG
  } op_t;

  op_t op_q;
  logic [1:0] stage_q;
  logic [8:0] clear_q;
  logic flush_q;
  logic done_q;

  logic [LOOKUP_W-1:0] op_ctx_q;
  logic [27:0] op_page_q;
  logic [5:0] op_line_q;
  logic [3:0] op_new_q;
  logic [3:0] op_old_q;
  logic op_invalidate_q;
  logic op_way_q;
  logic [33:0] op_word_q;

  // arbitration
  logic start;
  logic vector_busy_next;
  logic grant_lookup;
  logic grant_tag;
  logic grant_update;
  logic [LOOKUP_W-1:0] lookup_index;
  logic [WRITER_W-1:0] tag_index;
  logic [27:0] tag_page;
  logic tag_way;
  logic [33:0] tag_word;
  logic lookup_any;
  logic tag_any;
  logic [LOOKUP_W-1:0] rr_q;

  // macros
  logic [1:0] tag_ce;
  logic [1:0] tag_we;
  logic [7:0] tag_addr;
  logic [33:0] tag_wdata;
  logic [1:0][33:0] tag_rdata;
  logic [7:0] vec_ce;
  logic [7:0] vec_we;
  logic [7:0] vec_addr;
  logic [3:0][63:0] vec_wdata;
  logic [7:0][63:0] vec_rdata;

  // fill write, one cycle after the beat reached the port register
  logic fill_q;
  logic fill_way_q;
  logic [7:0] fill_set_q;
  logic [255:0] fill_data_q;
  logic fill_any;
  logic [LOOKUP_W-1:0] fill_index;
  logic fill_gclk;

  // lookup pipeline
  logic c0;
  logic c1;
  logic c2;
  logic [1:0] hit;
  logic c1_hit_q;
  logic c1_way_q;
  logic [1:0][33:0] c1_word_q;
  logic c1_lru_q;
  logic [255:0] c1_vector_q;
  logic [33:0] c1_meta_block_q;
  logic [1:0][27:0] c1_ovf_frame_q;
  logic [1:0][12:0] ovf_low;
  logic [15:0] ovf_base_next;
  logic vector_gclk;
  logic [33:0] hit_word;
  logic [3:0] cached_code;
  logic stale;
  logic victim_ok;
  logic victim;
  logic [255:0] lru_q;

  // c2 decision
  logic c2_write;
  logic c2_way;
  logic [33:0] c2_word;
  logic c2_lru_write;
  logic c2_lru_value;

  // vector update
  logic u1;
  logic u2;
  logic u2_stall;
  logic [255:0] patched;
  logic [1:0] update_gclk;
  logic put_q;

  assign init_done = done_q;

  // one operation at a time, and a lookup or update reads the vector macros in its first cycle,
  // so it is not started when a fill beat will be written in that cycle
  assign vector_busy_next = |fill_beat;
  assign start = (op_q == OP_IDLE) | ((op_q == OP_LOOKUP) & (stage_q == 2'd2)) | ((op_q == OP_UPDATE) & (stage_q == 2'd2) & ~u2_stall) | (op_q == OP_TAG);

  always_comb begin
    lookup_any = 1'b0;
    lookup_index = '0;
    for (int n = LOOKUPS - 1; n >= 0; n--) begin
      if (lookup_req[n]) begin
        lookup_any = 1'b1;
        lookup_index = LOOKUP_W'(n);
      end
    end
    for (int n = LOOKUPS - 1; n >= 0; n--) begin
      if (lookup_req[n] & (LOOKUP_W'(n) > rr_q)) begin
        lookup_index = LOOKUP_W'(n);
      end
    end
  end

  always_comb begin
    tag_any = 1'b0;
    tag_index = '0;
    tag_page = '0;
    tag_way = 1'b0;
    tag_word = '0;
    for (int n = WRITERS - 1; n >= 0; n--) begin
      if (tagw_req[n]) begin
        tag_any = 1'b1;
        tag_index = WRITER_W'(n);
        tag_page = tagw_page[n];
        tag_way = tagw_way[n];
        tag_word = {tagw_ovf[n], tagw_busy[n], tagw_valid[n], tagw_page[n][27:8]};
      end
    end
  end

  assign grant_update = start & ~flush_q & update_req & ~vector_full[put_q] & ~vector_busy_next;
  assign grant_tag = start & ~flush_q & ~grant_update & tag_any;
  assign grant_lookup = start & ~flush_q & ~grant_update & ~tag_any & lookup_any & ~vector_busy_next;
  assign update_grant = grant_update;

  always_comb begin
    lookup_grant = '0;
    tagw_grant = '0;
    if (grant_lookup) begin
      lookup_grant[lookup_index] = 1'b1;
    end
    if (grant_tag) begin
      tagw_grant[tag_index] = 1'b1;
    end
  end

  // operation state
  always_ff @(posedge clk) begin
    if (rst) begin
      op_q <= OP_CLEAR;
      stage_q <= 2'd0;
      clear_q <= 9'd0;
      flush_q <= 1'b0;
      done_q <= 1'b0;
      rr_q <= '0;
    end else begin
      if (cfg_flush) begin
        flush_q <= 1'b1;
      end
      if (op_q == OP_CLEAR) begin
        clear_q <= clear_q + 9'd1;
        if (clear_q == 9'd255) begin
          op_q <= OP_IDLE;
          done_q <= 1'b1;
        end
      end else if (flush_q & start) begin
        flush_q <= 1'b0;
        clear_q <= 9'd0;
        op_q <= OP_CLEAR;
      end else if (grant_update) begin
        op_q <= OP_UPDATE;
        stage_q <= 2'd0;
      end else if (grant_tag) begin
        op_q <= OP_TAG;
        stage_q <= 2'd0;
      end else if (grant_lookup) begin
        op_q <= OP_LOOKUP;
        stage_q <= 2'd0;
        rr_q <= lookup_index;
      end else if (start) begin
        op_q <= OP_IDLE;
        stage_q <= 2'd0;
      end else if (~u2_stall) begin
        stage_q <= stage_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_update) begin
      op_page_q <= move_page[update_ctx];
      op_line_q <= move_line[update_ctx];
      op_new_q <= move_new[update_ctx];
      op_way_q <= move_way[update_ctx];
    end else if (grant_tag) begin
      op_page_q <= tag_page;
      op_way_q <= tag_way;
      op_word_q <= tag_word;
    end else if (grant_lookup) begin
      op_ctx_q <= lookup_index;
      op_page_q <= look_page[lookup_index];
      op_line_q <= look_line[lookup_index];
      op_new_q <= look_new[lookup_index];
      op_old_q <= look_old[lookup_index];
      op_invalidate_q <= look_invalidate[lookup_index];
    end
  end

  // fill beat 0 carries the vector, written into the reserved way at once
  always_comb begin
    fill_any = 1'b0;
    fill_index = '0;
    for (int n = LOOKUPS - 1; n >= 0; n--) begin
      if (fill_beat[n]) begin
        fill_any = 1'b1;
        fill_index = LOOKUP_W'(n);
      end
    end
  end

  rce_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_any),
    .test_enable(scan_en),
    .gclk(fill_gclk)
  );

  always_ff @(posedge fill_gclk) begin
    fill_way_q <= look_way[fill_index];
    fill_set_q <= look_page[fill_index][7:0];
    fill_data_q <= r_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= 1'b0;
    end else begin
      fill_q <= fill_any;
    end
  end

  // lookup stages
  assign c0 = (op_q == OP_LOOKUP) & (stage_q == 2'd0);
  assign c1 = (op_q == OP_LOOKUP) & (stage_q == 2'd1);
  assign c2 = (op_q == OP_LOOKUP) & (stage_q == 2'd2);

  assign hit[0] = tag_rdata[0][TAG_VALID] & (tag_rdata[0][19:0] == op_page_q[27:8]);
  assign hit[1] = tag_rdata[1][TAG_VALID] & (tag_rdata[1][19:0] == op_page_q[27:8]);

  rce_clock_gate u_vector_gate (
    .clk(clk),
    .enable(c1),
    .test_enable(scan_en),
    .gclk(vector_gclk)
  );

  always_ff @(posedge vector_gclk) begin
    c1_hit_q <= hit[0] | hit[1];
    c1_way_q <= ~hit[0] & hit[1];
    c1_word_q <= tag_rdata;
    c1_lru_q <= lru_q[op_page_q[7:0]];
    c1_meta_block_q <= cfg_meta_base + 34'(op_page_q);
    for (int w = 0; w < 2; w++) begin
      c1_ovf_frame_q[w] <= {ovf_low[w][12] ? ovf_base_next : cfg_ovf_base[39:24], ovf_low[w][11:0]};
    end
    if (hit[1] & ~hit[0]) begin
      c1_vector_q <= {vec_rdata[7], vec_rdata[6], vec_rdata[5], vec_rdata[4]};
    end else begin
      c1_vector_q <= {vec_rdata[3], vec_rdata[2], vec_rdata[1], vec_rdata[0]};
    end
  end

  // overflow frame of each way: the index adds to the low base bits, the carry selects the high part
  assign ovf_base_next = cfg_ovf_base[39:24] + 16'd1;
  assign ovf_low[0] = 13'(cfg_ovf_base[23:12]) + 13'(tag_rdata[0][TAG_OVF_LSB +: 12]);
  assign ovf_low[1] = 13'(cfg_ovf_base[23:12]) + 13'(tag_rdata[1][TAG_OVF_LSB +: 12]);

  assign hit_word = c1_word_q[c1_way_q];
  assign cached_code = c1_vector_q[4*op_line_q +: 4];
  assign stale = cached_code != op_old_q;

  // a miss fills the least recently used way that has no move in flight
  always_comb begin
    victim_ok = 1'b1;
    victim = c1_lru_q;
    if (c1_word_q[c1_lru_q][TAG_BUSY]) begin
      victim = ~c1_lru_q;
      victim_ok = ~c1_word_q[~c1_lru_q][TAG_BUSY];
    end
  end

  always_comb begin
    c2_write = 1'b0;
    c2_way = c1_way_q;
    c2_word = hit_word;
    c2_lru_write = 1'b0;
    c2_lru_value = c1_way_q;
    result_kind = LOOKUP_DONE;
    result_status = STATUS_OK;
    if (op_invalidate_q) begin
      if (c1_hit_q) begin
        c2_write = 1'b1;
        c2_word[TAG_VALID] = 1'b0;
        c2_word[TAG_BUSY] = 1'b0;
        c2_lru_write = 1'b1;
      end
    end else if (c1_hit_q) begin
      c2_write = 1'b1;
      if (stale) begin
        c2_word[TAG_BUSY] = 1'b0;
        result_status = STATUS_REQUEST;
      end else begin
        c2_word[TAG_BUSY] = 1'b1;
        c2_lru_write = 1'b1;
        c2_lru_value = ~c1_way_q;
        result_kind = LOOKUP_HIT;
      end
    end else if (victim_ok) begin
      c2_write = 1'b1;
      c2_way = victim;
      c2_word = {12'd0, 1'b1, 1'b0, op_page_q[27:8]};
      c2_lru_write = 1'b1;
      c2_lru_value = ~victim;
      result_kind = LOOKUP_MISS;
    end else begin
      result_kind = LOOKUP_WAIT;
    end
  end

  assign result_valid = c2;
  assign result_ctx = op_ctx_q;
  assign result_way = c2_way;
  assign result_ovf = hit_word[TAG_OVF_LSB +: 12];
  assign result_ovf_frame = c1_ovf_frame_q[c1_way_q];
  assign result_meta_block = c1_meta_block_q;

  assign ofs_launch = c2 & (result_kind == LOOKUP_HIT);
  assign ofs_vector = c1_vector_q;
  assign ofs_line = op_line_q;
  assign ofs_old = op_old_q;
  assign ofs_new = op_new_q;

  // every tag write may free a way, so waiting lookups of that set try again
  assign set_event_valid = (c2 & c2_write) | (op_q == OP_TAG);
  assign set_event_set = op_page_q[7:0];

  // replacement state
  always_ff @(posedge clk) begin
    if (rst | (op_q == OP_CLEAR)) begin
      lru_q <= '0;
    end else if (c2 & c2_lru_write) begin
      lru_q[op_page_q[7:0]] <= c2_lru_value;
    end else if ((op_q == OP_TAG) & ~op_word_q[TAG_VALID]) begin
      lru_q[op_page_q[7:0]] <= op_way_q;
    end
  end

  // vector update: read the held way, patch the grown line, write it back
  assign u1 = (op_q == OP_UPDATE) & (stage_q == 2'd1);
  assign u2 = (op_q == OP_UPDATE) & (stage_q == 2'd2);
  assign u2_stall = u2 & fill_q;

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      if (op_line_q == 6'(n)) begin
        patched[4*n +: 4] = op_new_q;
      end else if (op_way_q) begin
        patched[4*n +: 4] = vec_rdata[4 + n/16][4*(n%16) +: 4];
      end else begin
        patched[4*n +: 4] = vec_rdata[n/16][4*(n%16) +: 4];
      end
    end
  end

  // two vectors in write order, so that the next one is made while the last waits for its W beat
  for (genvar e = 0; e < 2; e++) begin : g_vector_out
    logic [255:0] entry_q;

    rce_clock_gate u_update_gate (
      .clk(clk),
      .enable(u1 & (put_q == e[0])),
      .test_enable(scan_en),
      .gclk(update_gclk[e])
    );

    always_ff @(posedge update_gclk[e]) begin
      entry_q <= patched;
    end

    assign vector_out[e] = entry_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        vector_full[e] <= 1'b0;
      end else if (u1 & (put_q == e[0])) begin
        vector_full[e] <= 1'b1;
      end else if (vector_taken & (vector_taken_slot == e[0])) begin
        vector_full[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      put_q <= 1'b0;
    end else if (u1) begin
      put_q <= ~put_q;
    end
  end

  // tag macros, one a way
  always_comb begin
    tag_ce = 2'b00;
    tag_we = 2'b00;
    tag_addr = op_page_q[7:0];
    tag_wdata = op_word_q;
    if (op_q == OP_CLEAR) begin
      tag_ce = 2'b11;
      tag_we = 2'b11;
      tag_addr = clear_q[7:0];
      tag_wdata = '0;
    end else if (c0) begin
      tag_ce = 2'b11;
    end else if (c2 & c2_write) begin
      tag_ce[c2_way] = 1'b1;
      tag_we[c2_way] = 1'b1;
      tag_wdata = c2_word;
    end else if (op_q == OP_TAG) begin
      tag_ce[op_way_q] = 1'b1;
      tag_we[op_way_q] = 1'b1;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_tag
    rce_sram_256x34 u_sram (
      .clk(clk),
      .ce(tag_ce[w]),
      .we(tag_we[w]),
      .addr(tag_addr),
      .wdata(tag_wdata),
      .rdata(tag_rdata[w])
    );
  end

  // vector macros, four a way, sixteen codes each
  always_comb begin
    vec_ce = 8'd0;
    vec_we = 8'd0;
    vec_addr = op_page_q[7:0];
    vec_wdata = vector_out[~put_q];
    if (fill_q) begin
      vec_addr = fill_set_q;
      vec_wdata = fill_data_q;
      vec_ce = fill_way_q ? 8'hf0 : 8'h0f;
      vec_we = vec_ce;
    end else if (c0) begin
      vec_ce = 8'hff;
    end else if ((op_q == OP_UPDATE) & (stage_q == 2'd0)) begin
      vec_ce = op_way_q ? 8'hf0 : 8'h0f;
    end else if (u2) begin
      vec_ce = op_way_q ? 8'hf0 : 8'h0f;
      vec_we = vec_ce;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_vector
    rce_sram_256x64 u_sram (
      .clk(clk),
      .ce(vec_ce[m]),
      .we(vec_we[m]),
      .addr(vec_addr),
      .wdata(vec_wdata[m % 4]),
      .rdata(vec_rdata[m])
    );
  end

endmodule
