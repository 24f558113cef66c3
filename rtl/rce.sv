module rce
  import rce_pkg::*;
#(
  parameter int MOVES = 4
) (
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // compressor
  input  logic req_valid,
  output logic req_ready,
  input  logic [95:0] req_data,
  input  logic req_written_valid,
  input  logic [7:0] req_written_id,
  output logic cpl_valid,
  output logic [7:0] cpl_id,
  output logic [1:0] cpl_status,

  // hazard lookups
  input  logic hz_rd_valid,
  input  logic [39:0] hz_rd_addr,
  output logic hz_rd_block,
  input  logic hz_wr_valid,
  input  logic [39:0] hz_wr_addr,
  output logic hz_wr_block,

  // AXI4 master
  output logic [3:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arvalid,
  input  logic axi_arready,
  input  logic [3:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_rvalid,
  output logic axi_rready,
  output logic [3:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input  logic axi_wready,
  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,

  // register port
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int CTX = 2 * MOVES;
  localparam int CTX_W = $clog2(CTX);
  localparam int OFFSETS_LATENCY = 3;

  // resets
  logic rst;
  logic reg_rst;

  rce_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  rce_reset_sync u_reg_reset (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .test_mode(test_mode),
    .rst(reg_rst)
  );

  // the chains are stitched in the layout
  assign scan_out = 8'd0;

  // configuration
  logic cfg_hold;
  logic cfg_loaded;
  logic cfg_flush;
  logic [39:6] cfg_meta_base;
  logic [39:12] cfg_ovf_base;
  logic [9:0] cfg_home_sectors;
  logic [7:0] cfg_hz_drain;
  logic [7:0] cfg_home_beats;
  logic init_done;
  logic queue_empty;
  logic drained;
  logic cpl_ok;
  logic cpl_fail;

  assign cfg_home_beats = cfg_home_sectors[9:2];

  // dispatch
  logic [CTX-1:0] dispatch_select;
  logic [27:0] dispatch_page;
  logic [5:0] dispatch_line;
  logic [3:0] dispatch_new;
  logic [3:0] dispatch_old;
  logic [7:0] dispatch_id;
  logic dispatch_invalidate;
  logic dispatch_bad;

  // context fields
  logic [CTX-1:0][27:0] ctx_page;
  logic [CTX-1:0][5:0] ctx_line;
  logic [CTX-1:0][3:0] ctx_new;
  logic [CTX-1:0][3:0] ctx_old;
  logic [CTX-1:0] ctx_invalidate;
  logic [CTX-1:0] ctx_way;
  logic [CTX-1:0][27:0] ctx_ovf_frame;
  logic [CTX-1:0][33:0] ctx_meta_block;
  logic [CTX-1:0] ctx_big;
  logic [CTX-1:0] ctx_has_span;
  logic [CTX-1:0] ctx_k_first;
  logic [CTX-1:0][6:0] ctx_w0;
  logic [CTX-1:0][6:0] ctx_w1;
  logic [CTX-1:0][1:0] ctx_sd_lo;
  logic [CTX-1:0][1:0] ctx_ne_lo;
  logic [CTX-1:0][1:0] ctx_shift;

  // cache requests and results
  logic [CTX-1:0] lookup_req;
  logic [CTX-1:0] lookup_grant;
  logic [CTX-1:0] tagw_req;
  logic [CTX-1:0] tagw_valid;
  logic [CTX-1:0] tagw_busy;
  logic [CTX-1:0][27:0] tagw_page;
  logic [CTX-1:0] tagw_way;
  logic [CTX-1:0][11:0] tagw_ovf;
  logic [CTX-1:0] tagw_grant;
  logic [CTX-1:0] fill_beat;
  logic result_valid;
  logic [CTX_W-1:0] result_ctx;
  logic [1:0] result_kind;
  logic [1:0] result_status;
  logic result_way;
  logic [11:0] result_ovf;
  logic [27:0] result_ovf_frame;
  logic [33:0] result_meta_block;
  logic set_event_valid;
  logic [7:0] set_event_set;

  // offsets
  logic ofs_launch;
  logic [255:0] ofs_vector;
  logic [5:0] ofs_line;
  logic [3:0] ofs_old;
  logic [3:0] ofs_new;
  logic ofs_valid;
  logic [OFFSETS_LATENCY:0][CTX_W-1:0] ofs_ctx_q;
  logic [9:0] ofs_start;
  logic [9:0] ofs_end;
  logic [3:0] ofs_growth;
  logic [9:0] ofs_new_end;
  logic ofs_home_en;
  logic [6:0] ofs_home_lo;
  logic [6:0] ofs_home_hi;
  logic ofs_ovf_en;
  logic [6:0] ofs_ovf_lo;
  logic [6:0] ofs_ovf_hi;

  // hazard windows
  logic [CTX-1:0] drop_req;
  logic [CTX-1:0] drop_grant;

  // AXI side
  logic [CTX-1:0] ar_req;
  logic [CTX-1:0] ar_pending;
  logic [CTX-1:0][39:0] ar_addr;
  logic [CTX-1:0][3:0] ar_len;
  logic [CTX-1:0] ar_grant;
  logic r_valid;
  logic [3:0] r_id;
  logic [1:0] r_resp;
  logic [255:0] r_data;
  logic r_codes_ok;
  logic r_reserved_ok;
  logic [11:0] r_ovf;
  logic b_valid;
  logic [3:0] b_id;
  logic [1:0] b_resp;
  logic [CTX-1:0] wq_req;
  logic [CTX-1:0] wq_grant;
  logic w_job_valid;
  logic [CTX_W-1:0] w_job_ctx;
  logic w_job_pop;
  logic aw_event_valid;
  logic [CTX_W-1:0] aw_event_ctx;
  logic aw_event_vector;
  logic w_ready;
  logic w_push;
  logic [255:0] w_data;
  logic [31:0] w_strb;
  logic w_last;
  logic [CTX_W-1:0] w_ctx;
  logic w_vector;
  logic wv_valid;
  logic [CTX_W-1:0] wv_ctx;

  // write path
  logic w_read_valid;
  logic [CTX_W-1:0] w_read_macro;
  logic [5:0] w_read_addr;
  logic w_read_done;
  logic [CTX_W-1:0] w_read_done_ctx;
  logic [CTX-1:0][255:0] stage_rdata;
  logic update_req;
  logic [CTX_W-1:0] update_ctx;
  logic update_grant;
  logic [1:0][255:0] vector_out;
  logic [1:0] vector_full;
  logic vector_taken;
  logic vector_taken_slot;

  // completion
  logic [CTX-1:0] cpl_req;
  logic [CTX-1:0][1:0] cpl_req_status;
  logic [CTX-1:0][7:0] cpl_req_id;
  logic [CTX-1:0] cpl_req_grow;
  logic [CTX-1:0][27:0] cpl_req_page;
  logic [CTX-1:0] cpl_req_tail;
  logic [CTX-1:0] handover;
  logic [CTX-1:0][27:0] tail_page;
  logic [CTX-1:0] cpl_grant;

  // register port and configuration
  rce_regs u_regs (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst),
    .core_drained(drained),
    .core_queue_empty(queue_empty),
    .core_init_done(init_done),
    .cpl_ok(cpl_ok),
    .cpl_fail(cpl_fail),
    .cfg_hold(cfg_hold),
    .cfg_loaded(cfg_loaded),
    .cfg_flush(cfg_flush),
    .cfg_meta_base(cfg_meta_base),
    .cfg_ovf_base(cfg_ovf_base),
    .cfg_home_sectors(cfg_home_sectors),
    .cfg_hz_drain(cfg_hz_drain)
  );

  // request intake and completions
  rce_intake #(
    .MOVES(MOVES)
  ) u_intake (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_written_valid(req_written_valid),
    .req_written_id(req_written_id),
    .cpl_valid(cpl_valid),
    .cpl_id(cpl_id),
    .cpl_status(cpl_status),
    .accept_enable(init_done & cfg_loaded),
    .cfg_hold(cfg_hold),
    .queue_empty(queue_empty),
    .drained(drained),
    .cpl_ok(cpl_ok),
    .cpl_fail(cpl_fail),
    .dispatch_select(dispatch_select),
    .dispatch_page(dispatch_page),
    .dispatch_line(dispatch_line),
    .dispatch_new(dispatch_new),
    .dispatch_old(dispatch_old),
    .dispatch_id(dispatch_id),
    .dispatch_invalidate(dispatch_invalidate),
    .dispatch_bad(dispatch_bad),
    .ctx_page(ctx_page),
    .cpl_req(cpl_req),
    .cpl_req_status(cpl_req_status),
    .cpl_req_id(cpl_req_id),
    .cpl_req_grow(cpl_req_grow),
    .cpl_req_page(cpl_req_page),
    .cpl_req_tail(cpl_req_tail),
    .cpl_grant(cpl_grant),
    .handover(handover),
    .tail_page(tail_page)
  );

  // size-vector cache
  rce_svc #(
    .MOVES(MOVES)
  ) u_svc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_meta_base(cfg_meta_base),
    .cfg_ovf_base(cfg_ovf_base),
    .cfg_flush(cfg_flush),
    .init_done(init_done),
    .ctx_page(ctx_page),
    .ctx_line(ctx_line),
    .ctx_new(ctx_new),
    .ctx_old(ctx_old),
    .ctx_invalidate(ctx_invalidate),
    .ctx_way(ctx_way),
    .lookup_req(lookup_req),
    .lookup_grant(lookup_grant),
    .tagw_req(tagw_req),
    .tagw_valid(tagw_valid),
    .tagw_busy(tagw_busy),
    .tagw_page(tagw_page),
    .tagw_way(tagw_way),
    .tagw_ovf(tagw_ovf),
    .tagw_grant(tagw_grant),
    .result_valid(result_valid),
    .result_ctx(result_ctx),
    .result_kind(result_kind),
    .result_status(result_status),
    .result_way(result_way),
    .result_ovf(result_ovf),
    .result_ovf_frame(result_ovf_frame),
    .result_meta_block(result_meta_block),
    .set_event_valid(set_event_valid),
    .set_event_set(set_event_set),
    .ofs_launch(ofs_launch),
    .ofs_vector(ofs_vector),
    .ofs_line(ofs_line),
    .ofs_old(ofs_old),
    .ofs_new(ofs_new),
    .fill_beat(fill_beat),
    .r_data(r_data),
    .update_req(update_req),
    .update_ctx(update_ctx),
    .update_grant(update_grant),
    .vector_out(vector_out),
    .vector_full(vector_full),
    .vector_taken(vector_taken),
    .vector_taken_slot(vector_taken_slot)
  );

  // offset generator, with the context number carried beside its fixed latency
  rce_offsets u_offsets (
    .clk(clk),
    .rst(rst),
    .in_valid(ofs_launch),
    .in_vector(ofs_vector),
    .in_line(ofs_line),
    .in_old(ofs_old),
    .in_new(ofs_new),
    .in_home_sectors(cfg_home_sectors),
    .out_valid(ofs_valid),
    .out_start(ofs_start),
    .out_end(ofs_end),
    .out_growth(ofs_growth),
    .out_new_end(ofs_new_end),
    .out_stale(),
    .out_grows(),
    .out_home_en(ofs_home_en),
    .out_home_lo(ofs_home_lo),
    .out_home_hi(ofs_home_hi),
    .out_ovf_en(ofs_ovf_en),
    .out_ovf_lo(ofs_ovf_lo),
    .out_ovf_hi(ofs_ovf_hi)
  );

  always_ff @(posedge clk) begin
    ofs_ctx_q[0] <= result_ctx;
    for (int n = 1; n <= OFFSETS_LATENCY; n++) begin
      ofs_ctx_q[n] <= ofs_ctx_q[n-1];
    end
  end

  // hazard table, whose windows are taken from the offsets as they arrive
  logic take_q;
  logic [CTX_W-1:0] take_ctx_q;
  logic take_home_en_q;
  logic [27:0] take_home_frame_q;
  logic [6:0] take_home_lo_q;
  logic [6:0] take_home_hi_q;
  logic take_ovf_en_q;
  logic [27:0] take_ovf_frame_q;
  logic [6:0] take_ovf_lo_q;
  logic [6:0] take_ovf_hi_q;
  logic drop_any;
  logic [CTX_W-1:0] drop_index;
  logic win_drop;
  logic [CTX_W-1:0] win_drop_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
    end else begin
      take_q <= ofs_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ofs_valid) begin
      take_ctx_q <= ofs_ctx_q[OFFSETS_LATENCY];
      take_home_en_q <= ofs_home_en;
      take_home_frame_q <= ctx_page[ofs_ctx_q[OFFSETS_LATENCY]];
      take_home_lo_q <= ofs_home_lo;
      take_home_hi_q <= ofs_home_hi;
      take_ovf_en_q <= ofs_ovf_en;
      take_ovf_frame_q <= ctx_ovf_frame[ofs_ctx_q[OFFSETS_LATENCY]];
      take_ovf_lo_q <= ofs_ovf_lo;
      take_ovf_hi_q <= ofs_ovf_hi;
    end
  end

  // the vector write's handshake drops its windows at once, and a move that ended without one
  // waits a cycle at most
  always_comb begin
    drop_any = 1'b0;
    drop_index = '0;
    for (int n = CTX - 1; n >= 0; n--) begin
      if (drop_req[n]) begin
        drop_any = 1'b1;
        drop_index = CTX_W'(n);
      end
    end
    drop_grant = '0;
    if (drop_any & ~wv_valid) begin
      drop_grant[drop_index] = 1'b1;
    end
  end

  assign win_drop = wv_valid | drop_any;
  assign win_drop_ctx = wv_valid ? wv_ctx : drop_index;

  rce_hazard #(
    .MOVES(MOVES)
  ) u_hazard (
    .clk(clk),
    .rst(rst),
    .hz_rd_valid(hz_rd_valid),
    .hz_rd_addr(hz_rd_addr),
    .hz_rd_block(hz_rd_block),
    .hz_wr_valid(hz_wr_valid),
    .hz_wr_addr(hz_wr_addr),
    .hz_wr_block(hz_wr_block),
    .win_take(take_q),
    .win_take_ctx(take_ctx_q),
    .win_home_en(take_home_en_q),
    .win_home_frame(take_home_frame_q),
    .win_home_lo(take_home_lo_q),
    .win_home_hi(take_home_hi_q),
    .win_ovf_en(take_ovf_en_q),
    .win_ovf_frame(take_ovf_frame_q),
    .win_ovf_lo(take_ovf_lo_q),
    .win_ovf_hi(take_ovf_hi_q),
    .win_drop(win_drop),
    .win_drop_ctx(win_drop_ctx)
  );

  // move slots, two contexts and two staging macros each
  for (genvar s = 0; s < MOVES; s++) begin : g_slot
    rce_slot #(
      .MOVES(MOVES),
      .INDEX(s)
    ) u_slot (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .cfg_hz_drain(cfg_hz_drain),
      .cfg_home_beats(cfg_home_beats),
      .dispatch_select(dispatch_select[2*s +: 2]),
      .dispatch_page(dispatch_page),
      .dispatch_line(dispatch_line),
      .dispatch_new(dispatch_new),
      .dispatch_old(dispatch_old),
      .dispatch_id(dispatch_id),
      .dispatch_invalidate(dispatch_invalidate),
      .dispatch_bad(dispatch_bad),
      .lookup_req(lookup_req[2*s +: 2]),
      .lookup_grant(lookup_grant[2*s +: 2]),
      .tagw_req(tagw_req[2*s +: 2]),
      .tagw_valid(tagw_valid[2*s +: 2]),
      .tagw_busy(tagw_busy[2*s +: 2]),
      .tagw_page(tagw_page[2*s +: 2]),
      .tagw_way(tagw_way[2*s +: 2]),
      .tagw_ovf(tagw_ovf[2*s +: 2]),
      .tagw_grant(tagw_grant[2*s +: 2]),
      .result_valid(result_valid),
      .result_ctx(result_ctx),
      .result_kind(result_kind),
      .result_status(result_status),
      .result_way(result_way),
      .result_ovf(result_ovf),
      .result_ovf_frame(result_ovf_frame),
      .result_meta_block(result_meta_block),
      .set_event_valid(set_event_valid),
      .set_event_set(set_event_set),
      .fill_beat(fill_beat[2*s +: 2]),
      .ofs_valid(ofs_valid),
      .ofs_ctx(ofs_ctx_q[OFFSETS_LATENCY]),
      .ofs_start(ofs_start),
      .ofs_end(ofs_end),
      .ofs_new_end(ofs_new_end),
      .ofs_growth(ofs_growth),
      .ctx_page(ctx_page[2*s +: 2]),
      .ctx_line(ctx_line[2*s +: 2]),
      .ctx_new(ctx_new[2*s +: 2]),
      .ctx_old(ctx_old[2*s +: 2]),
      .ctx_invalidate(ctx_invalidate[2*s +: 2]),
      .ctx_way(ctx_way[2*s +: 2]),
      .ctx_ovf_frame(ctx_ovf_frame[2*s +: 2]),
      .ctx_meta_block(ctx_meta_block[2*s +: 2]),
      .ctx_big(ctx_big[2*s +: 2]),
      .ctx_has_span(ctx_has_span[2*s +: 2]),
      .ctx_k_first(ctx_k_first[2*s +: 2]),
      .ctx_w0(ctx_w0[2*s +: 2]),
      .ctx_w1(ctx_w1[2*s +: 2]),
      .ctx_sd_lo(ctx_sd_lo[2*s +: 2]),
      .ctx_ne_lo(ctx_ne_lo[2*s +: 2]),
      .ctx_shift(ctx_shift[2*s +: 2]),
      .drop_req(drop_req[2*s +: 2]),
      .drop_grant(drop_grant[2*s +: 2]),
      .ar_req(ar_req[2*s +: 2]),
      .ar_pending(ar_pending[2*s +: 2]),
      .ar_addr(ar_addr[2*s +: 2]),
      .ar_len(ar_len[2*s +: 2]),
      .ar_grant(ar_grant[2*s +: 2]),
      .r_valid(r_valid),
      .r_id(r_id),
      .r_resp(r_resp),
      .r_data(r_data),
      .r_codes_ok(r_codes_ok),
      .r_reserved_ok(r_reserved_ok),
      .r_ovf(r_ovf),
      .wq_req(wq_req[2*s +: 2]),
      .wq_grant(wq_grant[2*s +: 2]),
      .aw_event_valid(aw_event_valid),
      .aw_event_ctx(aw_event_ctx),
      .aw_event_vector(aw_event_vector),
      .wv_valid(wv_valid),
      .wv_ctx(wv_ctx),
      .b_valid(b_valid),
      .b_id(b_id),
      .b_resp(b_resp),
      .w_read_valid(w_read_valid),
      .w_read_macro(w_read_macro),
      .w_read_addr(w_read_addr),
      .w_read_done(w_read_done),
      .w_read_done_ctx(w_read_done_ctx),
      .stage_rdata(stage_rdata[2*s +: 2]),
      .cpl_req(cpl_req[2*s +: 2]),
      .cpl_status(cpl_req_status[2*s +: 2]),
      .cpl_id(cpl_req_id[2*s +: 2]),
      .cpl_grow(cpl_req_grow[2*s +: 2]),
      .cpl_page(cpl_req_page[2*s +: 2]),
      .cpl_tail(cpl_req_tail[2*s +: 2]),
      .cpl_grant(cpl_grant[2*s +: 2]),
      .handover(handover[2*s +: 2]),
      .tail_page(tail_page[2*s +: 2])
    );
  end

  // write data path
  rce_shifter #(
    .MOVES(MOVES)
  ) u_shifter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_home_beats(cfg_home_beats),
    .w_job_valid(w_job_valid),
    .w_job_ctx(w_job_ctx),
    .w_job_pop(w_job_pop),
    .ctx_big(ctx_big),
    .ctx_has_span(ctx_has_span),
    .ctx_k_first(ctx_k_first),
    .ctx_w0(ctx_w0),
    .ctx_w1(ctx_w1),
    .ctx_sd_lo(ctx_sd_lo),
    .ctx_ne_lo(ctx_ne_lo),
    .ctx_shift(ctx_shift),
    .w_read_valid(w_read_valid),
    .w_read_macro(w_read_macro),
    .w_read_addr(w_read_addr),
    .stage_rdata(stage_rdata),
    .w_read_done(w_read_done),
    .w_read_done_ctx(w_read_done_ctx),
    .update_req(update_req),
    .update_ctx(update_ctx),
    .update_grant(update_grant),
    .vector_out(vector_out),
    .vector_full(vector_full),
    .vector_taken(vector_taken),
    .vector_taken_slot(vector_taken_slot),
    .w_ready(w_ready),
    .w_push(w_push),
    .w_data(w_data),
    .w_strb(w_strb),
    .w_last(w_last),
    .w_ctx(w_ctx),
    .w_vector(w_vector)
  );

  // AXI master
  rce_axi #(
    .MOVES(MOVES)
  ) u_axi (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .cfg_home_beats(cfg_home_beats),
    .r_valid(r_valid),
    .r_id(r_id),
    .r_resp(r_resp),
    .r_data(r_data),
    .r_codes_ok(r_codes_ok),
    .r_reserved_ok(r_reserved_ok),
    .r_ovf(r_ovf),
    .b_valid(b_valid),
    .b_id(b_id),
    .b_resp(b_resp),
    .ar_req(ar_req),
    .ar_pending(ar_pending),
    .ar_addr(ar_addr),
    .ar_len(ar_len),
    .ar_grant(ar_grant),
    .wq_req(wq_req),
    .wq_grant(wq_grant),
    .w_job_valid(w_job_valid),
    .w_job_ctx(w_job_ctx),
    .w_job_pop(w_job_pop),
    .ctx_page(ctx_page),
    .ctx_ovf_frame(ctx_ovf_frame),
    .ctx_meta_block(ctx_meta_block),
    .ctx_has_span(ctx_has_span),
    .ctx_w0(ctx_w0),
    .ctx_w1(ctx_w1),
    .aw_event_valid(aw_event_valid),
    .aw_event_ctx(aw_event_ctx),
    .aw_event_vector(aw_event_vector),
    .w_ready(w_ready),
    .w_push(w_push),
    .w_data(w_data),
    .w_strb(w_strb),
    .w_last(w_last),
    .w_ctx(w_ctx),
    .w_vector(w_vector),
    .wv_valid(wv_valid),
    .wv_ctx(wv_ctx)
  );

endmodule
