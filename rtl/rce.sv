module rce
  import rce_pkg::*;
#(
  parameter int MOVES = 4,
  localparam int ID_W = $clog2(4 * MOVES + LOOKUPS)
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
  output logic [ID_W-1:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arvalid,
  input  logic axi_arready,
  input  logic [ID_W-1:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_rvalid,
  output logic axi_rready,
  output logic [ID_W-1:0] axi_awid,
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
  input  logic [ID_W-1:0] axi_bid,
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

  localparam int CONTEXTS = 4 * MOVES;
  localparam int CONTEXT_W = $clog2(CONTEXTS);
  localparam int SLOT_W = CONTEXT_W - 2;
  localparam int LOOKUP_W = $clog2(LOOKUPS);
  localparam int WRITERS = LOOKUPS + CONTEXTS;
  localparam int ENDS = LOOKUPS + CONTEXTS;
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
  logic [LOOKUPS-1:0] dispatch_select;
  logic [27:0] dispatch_page;
  logic [5:0] dispatch_line;
  logic [3:0] dispatch_new;
  logic [3:0] dispatch_old;
  logic [7:0] dispatch_id;
  logic dispatch_invalidate;
  logic dispatch_bad;

  // lookup contexts
  logic [LOOKUPS-1:0][27:0] look_page;
  logic [LOOKUPS-1:0][5:0] look_line;
  logic [LOOKUPS-1:0][3:0] look_new;
  logic [LOOKUPS-1:0][3:0] look_old;
  logic [LOOKUPS-1:0] look_invalidate;
  logic [LOOKUPS-1:0] look_way;
  logic [LOOKUPS-1:0] fill_req;
  logic [LOOKUPS-1:0][39:0] fill_addr;
  logic [LOOKUPS-1:0] fill_grant;

  // binding of a ready lookup to a move context
  logic [CONTEXTS-1:0] move_free;
  logic [MOVES-1:0][7:0] slot_space;
  logic [LOOKUPS-1:0] bind_lookup;
  logic [CONTEXTS-1:0] bind_select;
  logic [27:0] bind_page;
  logic [7:0] bind_id;
  logic [5:0] bind_line;
  logic [3:0] bind_new;
  logic bind_way;
  logic [11:0] bind_ovf;
  logic bind_has_span;
  logic [6:0] bind_read_first;
  logic [6:0] bind_read_last;
  logic [7:0] bind_home_last;
  logic [7:0] bind_read_beats;
  logic bind_k_first;
  logic [6:0] bind_w0;
  logic [6:0] bind_w1;
  logic [1:0] bind_sd_lo;
  logic [1:0] bind_ne_lo;
  logic [1:0] bind_shift;

  // move context fields
  logic [CONTEXTS-1:0][27:0] ctx_page;
  logic [CONTEXTS-1:0][5:0] ctx_line;
  logic [CONTEXTS-1:0][3:0] ctx_new;
  logic [CONTEXTS-1:0] ctx_way;
  logic [CONTEXTS-1:0][11:0] ctx_ovf;
  logic [CONTEXTS-1:0] ctx_has_span;
  logic [CONTEXTS-1:0] ctx_k_first;
  logic [CONTEXTS-1:0][6:0] ctx_w0;
  logic [CONTEXTS-1:0][6:0] ctx_w1;
  logic [CONTEXTS-1:0][1:0] ctx_sd_lo;
  logic [CONTEXTS-1:0][1:0] ctx_ne_lo;
  logic [CONTEXTS-1:0][1:0] ctx_shift;
  logic [CONTEXTS-1:0][6:0] ctx_base;
  logic [CONTEXTS-1:0][7:0] ctx_read_beats;

  // cache requests and results
  logic [LOOKUPS-1:0] lookup_req;
  logic [LOOKUPS-1:0] lookup_grant;
  logic [WRITERS-1:0] tagw_req;
  logic [WRITERS-1:0] tagw_valid;
  logic [WRITERS-1:0] tagw_busy;
  logic [WRITERS-1:0][27:0] tagw_page;
  logic [WRITERS-1:0] tagw_way;
  logic [WRITERS-1:0][11:0] tagw_ovf;
  logic [WRITERS-1:0] tagw_grant;
  logic [LOOKUPS-1:0] fill_beat;
  logic result_valid;
  logic [LOOKUP_W-1:0] result_ctx;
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
  logic [OFFSETS_LATENCY:0][LOOKUP_W-1:0] ofs_ctx_q;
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

  // hazard entries
  logic take_valid;
  logic [CONTEXT_W-1:0] take_ctx;
  logic take_home_en;
  logic [27:0] take_home_frame;
  logic [6:0] take_home_lo;
  logic [6:0] take_home_hi;
  logic take_ovf_en;
  logic [27:0] take_ovf_frame;
  logic [6:0] take_ovf_lo;
  logic [6:0] take_ovf_hi;
  logic [CONTEXTS-1:0] vector_written;
  logic [CONTEXTS-1:0] ended;

  // AXI side
  logic [CONTEXTS-1:0] ar_req;
  logic [CONTEXTS-1:0] ar_pending;
  logic [CONTEXTS-1:0] ar_home;
  logic [CONTEXTS-1:0][6:0] ar_frame_beat;
  logic [CONTEXTS-1:0][3:0] ar_len;
  logic [CONTEXTS-1:0] ar_grant;
  logic r_valid;
  logic [ID_W-1:0] r_id;
  logic [1:0] r_resp;
  logic r_last;
  logic [255:0] r_data;
  logic r_codes_ok;
  logic r_reserved_ok;
  logic [11:0] r_ovf;
  logic b_valid;
  logic [ID_W-1:0] b_id;
  logic [1:0] b_resp;
  logic [CONTEXTS-1:0] wq_req;
  logic [CONTEXTS-1:0] wq_grant;
  logic w_queue_empty;
  logic w_span_busy;
  logic w_job_valid;
  logic [CONTEXT_W-1:0] w_job_ctx;
  logic w_job_pop;
  logic aw_event_valid;
  logic [CONTEXT_W-1:0] aw_event_ctx;
  logic aw_event_vector;
  logic w_ready;
  logic w_push;
  logic [255:0] w_data;
  logic [31:0] w_strb;
  logic w_last;
  logic [CONTEXT_W-1:0] w_ctx;
  logic w_vector;
  logic wv_valid;
  logic [CONTEXT_W-1:0] wv_ctx;

  // write path
  logic w_read_valid;
  logic [SLOT_W-1:0] w_read_slot;
  logic [6:0] w_read_index;
  logic [1:0] w_read_ctx;
  logic w_read_free;
  logic [2*MOVES-1:0][255:0] stage_rdata;
  logic [MOVES-1:0] stage_full;
  logic update_req;
  logic [CONTEXT_W-1:0] update_ctx;
  logic update_grant;
  logic [1:0][255:0] vector_out;
  logic [1:0] vector_full;
  logic vector_taken;
  logic vector_taken_slot;

  // completion, of the lookup contexts then the move contexts
  logic [ENDS-1:0] cpl_req;
  logic [ENDS-1:0][1:0] cpl_req_status;
  logic [ENDS-1:0][7:0] cpl_req_id;
  logic [ENDS-1:0] cpl_req_grow;
  logic [ENDS-1:0][27:0] cpl_req_page;
  logic [ENDS-1:0] cpl_grant;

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
    .look_page(look_page),
    .move_page(ctx_page),
    .bind_lookup(bind_lookup),
    .bind_select(bind_select),
    .cpl_req(cpl_req),
    .cpl_req_status(cpl_req_status),
    .cpl_req_id(cpl_req_id),
    .cpl_req_grow(cpl_req_grow),
    .cpl_req_page(cpl_req_page),
    .cpl_grant(cpl_grant)
  );

  // lookup contexts, ahead of the move contexts
  rce_lookup #(
    .MOVES(MOVES)
  ) u_lookup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_home_beats(cfg_home_beats),
    .dispatch_select(dispatch_select),
    .dispatch_page(dispatch_page),
    .dispatch_line(dispatch_line),
    .dispatch_new(dispatch_new),
    .dispatch_old(dispatch_old),
    .dispatch_id(dispatch_id),
    .dispatch_invalidate(dispatch_invalidate),
    .dispatch_bad(dispatch_bad),
    .lookup_req(lookup_req),
    .lookup_grant(lookup_grant),
    .tagw_req(tagw_req[LOOKUPS-1:0]),
    .tagw_valid(tagw_valid[LOOKUPS-1:0]),
    .tagw_busy(tagw_busy[LOOKUPS-1:0]),
    .tagw_page(tagw_page[LOOKUPS-1:0]),
    .tagw_way(tagw_way[LOOKUPS-1:0]),
    .tagw_ovf(tagw_ovf[LOOKUPS-1:0]),
    .tagw_grant(tagw_grant[LOOKUPS-1:0]),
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
    .fill_beat(fill_beat),
    .look_page(look_page),
    .look_line(look_line),
    .look_new(look_new),
    .look_old(look_old),
    .look_invalidate(look_invalidate),
    .look_way(look_way),
    .ofs_valid(ofs_valid),
    .ofs_ctx(ofs_ctx_q[OFFSETS_LATENCY]),
    .ofs_start(ofs_start),
    .ofs_end(ofs_end),
    .ofs_new_end(ofs_new_end),
    .ofs_growth(ofs_growth),
    .ofs_home_en(ofs_home_en),
    .ofs_home_lo(ofs_home_lo),
    .ofs_home_hi(ofs_home_hi),
    .ofs_ovf_en(ofs_ovf_en),
    .ofs_ovf_lo(ofs_ovf_lo),
    .ofs_ovf_hi(ofs_ovf_hi),
    .fill_req(fill_req),
    .fill_addr(fill_addr),
    .fill_grant(fill_grant),
    .r_valid(r_valid),
    .r_id(r_id),
    .r_resp(r_resp),
    .r_codes_ok(r_codes_ok),
    .r_reserved_ok(r_reserved_ok),
    .r_ovf(r_ovf),
    .cpl_req(cpl_req[LOOKUPS-1:0]),
    .cpl_status(cpl_req_status[LOOKUPS-1:0]),
    .cpl_id(cpl_req_id[LOOKUPS-1:0]),
    .cpl_grow(cpl_req_grow[LOOKUPS-1:0]),
    .cpl_page(cpl_req_page[LOOKUPS-1:0]),
    .cpl_grant(cpl_grant[LOOKUPS-1:0]),
    .move_free(move_free),
    .slot_space(slot_space),
    .bind_lookup(bind_lookup),
    .bind_select(bind_select),
    .bind_page(bind_page),
    .bind_id(bind_id),
    .bind_line(bind_line),
    .bind_new(bind_new),
    .bind_way(bind_way),
    .bind_ovf(bind_ovf),
    .bind_has_span(bind_has_span),
    .bind_read_first(bind_read_first),
    .bind_read_last(bind_read_last),
    .bind_home_last(bind_home_last),
    .bind_read_beats(bind_read_beats),
    .bind_k_first(bind_k_first),
    .bind_w0(bind_w0),
    .bind_w1(bind_w1),
    .bind_sd_lo(bind_sd_lo),
    .bind_ne_lo(bind_ne_lo),
    .bind_shift(bind_shift),
    .take_valid(take_valid),
    .take_ctx(take_ctx),
    .take_home_en(take_home_en),
    .take_home_frame(take_home_frame),
    .take_home_lo(take_home_lo),
    .take_home_hi(take_home_hi),
    .take_ovf_en(take_ovf_en),
    .take_ovf_frame(take_ovf_frame),
    .take_ovf_lo(take_ovf_lo),
    .take_ovf_hi(take_ovf_hi)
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
    .look_page(look_page),
    .look_line(look_line),
    .look_new(look_new),
    .look_old(look_old),
    .look_invalidate(look_invalidate),
    .look_way(look_way),
    .move_page(ctx_page),
    .move_line(ctx_line),
    .move_new(ctx_new),
    .move_way(ctx_way),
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

  // offset generator, with the lookup context number carried beside its fixed latency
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

  // hazard table, one entry a move context, taken in the cycle after the bind
  always_comb begin
    vector_written = '0;
    if (wv_valid) begin
      vector_written[wv_ctx] = 1'b1;
    end
  end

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
    .win_take(take_valid),
    .win_take_ctx(take_ctx),
    .win_home_en(take_home_en),
    .win_home_frame(take_home_frame),
    .win_home_lo(take_home_lo),
    .win_home_hi(take_home_hi),
    .win_ovf_en(take_ovf_en),
    .win_ovf_frame(take_ovf_frame),
    .win_ovf_lo(take_ovf_lo),
    .win_ovf_hi(take_ovf_hi),
    .vector_written(vector_written),
    .ended(ended)
  );

  // move slots, four move contexts and a staging pool of two macros each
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
      .bind_select(bind_select[4*s +: 4]),
      .bind_page(bind_page),
      .bind_id(bind_id),
      .bind_line(bind_line),
      .bind_new(bind_new),
      .bind_way(bind_way),
      .bind_ovf(bind_ovf),
      .bind_has_span(bind_has_span),
      .bind_read_first(bind_read_first),
      .bind_read_last(bind_read_last),
      .bind_home_last(bind_home_last),
      .bind_read_beats(bind_read_beats),
      .bind_k_first(bind_k_first),
      .bind_w0(bind_w0),
      .bind_w1(bind_w1),
      .bind_sd_lo(bind_sd_lo),
      .bind_ne_lo(bind_ne_lo),
      .bind_shift(bind_shift),
      .move_free(move_free[4*s +: 4]),
      .space(slot_space[s]),
      .ctx_page(ctx_page[4*s +: 4]),
      .ctx_line(ctx_line[4*s +: 4]),
      .ctx_new(ctx_new[4*s +: 4]),
      .ctx_way(ctx_way[4*s +: 4]),
      .ctx_ovf(ctx_ovf[4*s +: 4]),
      .ctx_has_span(ctx_has_span[4*s +: 4]),
      .ctx_k_first(ctx_k_first[4*s +: 4]),
      .ctx_w0(ctx_w0[4*s +: 4]),
      .ctx_w1(ctx_w1[4*s +: 4]),
      .ctx_sd_lo(ctx_sd_lo[4*s +: 4]),
      .ctx_ne_lo(ctx_ne_lo[4*s +: 4]),
      .ctx_shift(ctx_shift[4*s +: 4]),
      .ctx_base(ctx_base[4*s +: 4]),
      .ctx_read_beats(ctx_read_beats[4*s +: 4]),
      .tagw_req(tagw_req[LOOKUPS+4*s +: 4]),
      .tagw_valid(tagw_valid[LOOKUPS+4*s +: 4]),
      .tagw_page(tagw_page[LOOKUPS+4*s +: 4]),
      .tagw_way(tagw_way[LOOKUPS+4*s +: 4]),
      .tagw_ovf(tagw_ovf[LOOKUPS+4*s +: 4]),
      .tagw_grant(tagw_grant[LOOKUPS+4*s +: 4]),
      .ended(ended[4*s +: 4]),
      .ar_req(ar_req[4*s +: 4]),
      .ar_pending(ar_pending[4*s +: 4]),
      .ar_home(ar_home[4*s +: 4]),
      .ar_frame_beat(ar_frame_beat[4*s +: 4]),
      .ar_len(ar_len[4*s +: 4]),
      .ar_grant(ar_grant[4*s +: 4]),
      .r_valid(r_valid),
      .r_id(r_id),
      .r_resp(r_resp),
      .r_last(r_last),
      .r_data(r_data),
      .wq_req(wq_req[4*s +: 4]),
      .wq_grant(wq_grant[4*s +: 4]),
      .w_queue_empty(w_queue_empty & ~w_span_busy),
      .aw_event_valid(aw_event_valid),
      .aw_event_ctx(aw_event_ctx),
      .aw_event_vector(aw_event_vector),
      .wv_valid(wv_valid),
      .wv_ctx(wv_ctx),
      .b_valid(b_valid),
      .b_id(b_id),
      .b_resp(b_resp),
      .w_read_valid(w_read_valid),
      .w_read_slot(w_read_slot),
      .w_read_index(w_read_index),
      .w_read_ctx(w_read_ctx),
      .w_read_free(w_read_free),
      .stage_rdata(stage_rdata[2*s +: 2]),
      .stage_full(stage_full[s]),
      .cpl_req(cpl_req[LOOKUPS+4*s +: 4]),
      .cpl_status(cpl_req_status[LOOKUPS+4*s +: 4]),
      .cpl_id(cpl_req_id[LOOKUPS+4*s +: 4]),
      .cpl_page(cpl_req_page[LOOKUPS+4*s +: 4]),
      .cpl_grant(cpl_grant[LOOKUPS+4*s +: 4])
    );

    assign tagw_busy[LOOKUPS+4*s +: 4] = 4'd0;
    assign cpl_req_grow[LOOKUPS+4*s +: 4] = 4'hf;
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
    .w_span_busy(w_span_busy),
    .ctx_has_span(ctx_has_span),
    .ctx_k_first(ctx_k_first),
    .ctx_w0(ctx_w0),
    .ctx_w1(ctx_w1),
    .ctx_sd_lo(ctx_sd_lo),
    .ctx_ne_lo(ctx_ne_lo),
    .ctx_shift(ctx_shift),
    .ctx_base(ctx_base),
    .ctx_read_beats(ctx_read_beats),
    .w_read_valid(w_read_valid),
    .w_read_slot(w_read_slot),
    .w_read_index(w_read_index),
    .w_read_ctx(w_read_ctx),
    .w_read_free(w_read_free),
    .stage_rdata(stage_rdata),
    .stage_full(stage_full),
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
    .cfg_meta_base(cfg_meta_base),
    .cfg_ovf_base(cfg_ovf_base),
    .r_valid(r_valid),
    .r_id(r_id),
    .r_resp(r_resp),
    .r_last(r_last),
    .r_data(r_data),
    .r_codes_ok(r_codes_ok),
    .r_reserved_ok(r_reserved_ok),
    .r_ovf(r_ovf),
    .b_valid(b_valid),
    .b_id(b_id),
    .b_resp(b_resp),
    .ar_req(ar_req),
    .ar_pending(ar_pending),
    .ar_home(ar_home),
    .ar_frame_beat(ar_frame_beat),
    .ar_len(ar_len),
    .ar_grant(ar_grant),
    .fill_req(fill_req),
    .fill_addr(fill_addr),
    .fill_grant(fill_grant),
    .wq_req(wq_req),
    .wq_grant(wq_grant),
    .w_queue_empty(w_queue_empty),
    .w_job_valid(w_job_valid),
    .w_job_ctx(w_job_ctx),
    .w_job_pop(w_job_pop),
    .ctx_page(ctx_page),
    .ctx_ovf(ctx_ovf),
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
