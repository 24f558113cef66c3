module rce_axi
  import rce_pkg::*;
#(
  parameter int MOVES = 4,
  localparam int CONTEXTS = 4 * MOVES,
  localparam int CONTEXT_W = $clog2(CONTEXTS),
  localparam int ID_W = $clog2(CONTEXTS + LOOKUPS),
  localparam int LOOKUP_W = $clog2(LOOKUPS),
  localparam int RING = 1 << CONTEXT_W
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // read address channel
  output logic [ID_W-1:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arvalid,
  input  logic axi_arready,

  // read data channel
  input  logic [ID_W-1:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_rvalid,
  output logic axi_rready,

  // write address channel
  output logic [ID_W-1:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_awvalid,
  input  logic axi_awready,

  // write data channel
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input  logic axi_wready,

  // write response channel
  input  logic [ID_W-1:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,

  // configuration
  input  logic [7:0] cfg_home_beats,
  input  logic [39:6] cfg_meta_base,
  input  logic [39:12] cfg_ovf_base,

  // read beats and responses, as captured at the port
  output logic r_valid,
  output logic [ID_W-1:0] r_id,
  output logic [1:0] r_resp,
  output logic r_last,
  output logic [255:0] r_data,
  output logic r_codes_ok,
  output logic r_reserved_ok,
  output logic [11:0] r_ovf,
  output logic b_valid,
  output logic [ID_W-1:0] b_id,
  output logic [1:0] b_resp,

  // span reads of the move contexts and fills of the lookup contexts
  input  logic [CONTEXTS-1:0] ar_req,
  input  logic [CONTEXTS-1:0] ar_pending,
  input  logic [CONTEXTS-1:0] ar_home,
  input  logic [CONTEXTS-1:0][6:0] ar_frame_beat,
  input  logic [CONTEXTS-1:0][3:0] ar_len,
  output logic [CONTEXTS-1:0] ar_grant,
  input  logic [LOOKUPS-1:0] fill_req,
  input  logic [LOOKUPS-1:0][39:0] fill_addr,
  output logic [LOOKUPS-1:0] fill_grant,

  // write order
  input  logic [CONTEXTS-1:0] wq_req,
  output logic [CONTEXTS-1:0] wq_grant,
  output logic w_queue_empty,
  output logic w_job_valid,
  output logic [CONTEXT_W-1:0] w_job_ctx,
  input  logic w_job_pop,

  // write jobs
  input  logic [CONTEXTS-1:0][27:0] ctx_page,
  input  logic [CONTEXTS-1:0][11:0] ctx_ovf,
  input  logic [CONTEXTS-1:0] ctx_has_span,
  input  logic [CONTEXTS-1:0][6:0] ctx_w0,
  input  logic [CONTEXTS-1:0][6:0] ctx_w1,
  output logic aw_event_valid,
  output logic [CONTEXT_W-1:0] aw_event_ctx,
  output logic aw_event_vector,

  // write beats from the shifter
  output logic w_ready,
  input  logic w_push,
  input  logic [255:0] w_data,
  input  logic [31:0] w_strb,
  input  logic w_last,
  input  logic [CONTEXT_W-1:0] w_ctx,
  input  logic w_vector,
  output logic wv_valid,
  output logic [CONTEXT_W-1:0] wv_ctx
);

  // fixed burst form
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;

  // ready outputs, low in reset
  logic rready_q;
  logic bready_q;

  // The reset is asserted asynchronously, so both are masked until their registers
  // take it at the next edge, and no R beat or B response is taken in reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      bready_q <= 1'b1;
    end
  end

  assign axi_rready = rready_q & ~rst;
  assign axi_bready = bready_q & ~rst;

  // port registers of R and B
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid & axi_rready;
      b_valid <= axi_bvalid & axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= axi_rid;
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
    r_data <= axi_rdata;
    b_id <= axi_bid;
    b_resp <= axi_bresp;
  end

  // record checks on the captured beat: codes of beat 0, reserved bits of beat 1
  always_comb begin
    r_codes_ok = 1'b1;
    for (int n = 0; n < 64; n++) begin
      if (r_data[4*n +: 4] > 4'd8) begin
        r_codes_ok = 1'b0;
      end
    end
  end

  assign r_reserved_ok = r_data[255:12] == '0;
  assign r_ovf = r_data[11:0];

  // read address into the skid buffer. A fill goes first. The span reads take turns, and a context
  // keeps its turn until its span is issued, so that a memory that serves in order returns one span
  // at a time. The ID is the requester's number, fills after the move contexts.
  logic ar_up_ready;
  logic ar_any;
  logic [CONTEXT_W-1:0] ar_index;
  logic [CONTEXT_W-1:0] ar_rr_q;
  logic ar_hold;
  logic fill_any;
  logic [LOOKUP_W-1:0] fill_index;
  logic [39:0] ar_span_addr;
  logic ar_push;
  logic ar_spare_q;
  logic [ID_W+43:0] ar_spare_data_q;
  logic [ID_W+43:0] ar_push_data;
  logic ar_load;

  always_comb begin
    ar_any = 1'b0;
    ar_index = '0;
    for (int n = CONTEXTS - 1; n >= 0; n--) begin
      if (ar_req[n]) begin
        ar_any = 1'b1;
        ar_index = CONTEXT_W'(n);
      end
    end
    for (int n = CONTEXTS - 1; n >= 0; n--) begin
      if (ar_req[n] & (CONTEXT_W'(n) > ar_rr_q)) begin
        ar_index = CONTEXT_W'(n);
      end
    end
    if (ar_hold) begin
      ar_any = ar_req[ar_rr_q];
      ar_index = ar_rr_q;
    end
  end

  always_comb begin
    fill_any = 1'b0;
    fill_index = '0;
    for (int n = LOOKUPS - 1; n >= 0; n--) begin
      if (fill_req[n]) begin
        fill_any = 1'b1;
        fill_index = LOOKUP_W'(n);
      end
    end
  end

  // address of the winning span read, in the home frame or the overflow chunk
  always_comb begin
    if (ar_home[ar_index]) begin
      ar_span_addr = {ctx_page[ar_index], ar_frame_beat[ar_index], 5'd0};
    end else begin
      ar_span_addr = {cfg_ovf_base + 28'(ctx_ovf[ar_index]), ar_frame_beat[ar_index], 5'd0};
    end
  end

  assign ar_hold = ar_pending[ar_rr_q];
  assign ar_up_ready = ~ar_spare_q;
  assign ar_push = (fill_any | ar_any) & ar_up_ready;

  always_comb begin
    if (fill_any) begin
      ar_push_data = {ID_W'(CONTEXTS) + ID_W'(fill_index), 4'd1, fill_addr[fill_index]};
    end else begin
      ar_push_data = {ID_W'(ar_index), ar_len[ar_index], ar_span_addr};
    end
  end

  always_comb begin
    ar_grant = '0;
    fill_grant = '0;
    if (ar_push & fill_any) begin
      fill_grant[fill_index] = 1'b1;
    end else if (ar_push) begin
      ar_grant[ar_index] = 1'b1;
    end
  end

  // the output register loads in the cycle that ARREADY takes it
  assign ar_load = ~axi_arvalid | axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      ar_spare_q <= 1'b0;
      ar_rr_q <= '0;
    end else begin
      if (ar_push & ~fill_any) begin
        ar_rr_q <= ar_index;
      end
      if (ar_load) begin
        axi_arvalid <= ar_spare_q | ar_push;
        ar_spare_q <= 1'b0;
      end else if (ar_push) begin
        ar_spare_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_push) begin
      ar_spare_data_q <= ar_push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {axi_arid, axi_arlen[3:0], axi_araddr} <= '0;
    end else if (ar_load & ar_spare_q) begin
      {axi_arid, axi_arlen[3:0], axi_araddr} <= ar_spare_data_q;
    end else if (ar_load & ar_push) begin
      {axi_arid, axi_arlen[3:0], axi_araddr} <= ar_push_data;
    end
  end

  assign axi_arlen[7:4] = 4'd0;

  // write order queue, read by the address sequencer and the data sequencer
  logic [RING-1:0][CONTEXT_W-1:0] ring_q;
  logic [CONTEXT_W:0] tail_q;
  logic [CONTEXT_W:0] aw_head_q;
  logic [CONTEXT_W:0] w_head_q;
  logic wq_any;
  logic [CONTEXT_W-1:0] wq_index;

  always_comb begin
    wq_any = 1'b0;
    wq_index = '0;
    for (int n = CONTEXTS - 1; n >= 0; n--) begin
      if (wq_req[n]) begin
        wq_any = 1'b1;
        wq_index = CONTEXT_W'(n);
      end
    end
    wq_grant = '0;
    if (wq_any) begin
      wq_grant[wq_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wq_any) begin
      ring_q[tail_q[CONTEXT_W-1:0]] <= wq_index;
    end
  end

  assign w_job_valid = w_head_q != tail_q;
  assign w_queue_empty = w_head_q == tail_q;
  assign w_job_ctx = ring_q[w_head_q[CONTEXT_W-1:0]];

  // write address sequencer
  logic aw_job_q;
  logic aw_span_q;
  logic [CONTEXT_W-1:0] aw_ctx_q;
  logic [7:0] aw_ptr_q;
  logic [6:0] aw_last_q;
  logic [27:0] aw_page_q;
  logic [27:0] aw_ovf_frame_q;
  logic [33:0] aw_meta_block_q;
  logic aw_load;
  logic [CONTEXT_W-1:0] aw_next_ctx;
  logic aw_home;
  logic [7:0] aw_limit;
  logic [7:0] aw_left;
  logic [3:0] aw_len;
  logic [6:0] aw_offset;
  logic [39:0] aw_addr;
  logic aw_gen;
  logic aw_stage_q;
  logic [ID_W+43:0] aw_stage_data_q;
  logic aw_up_ready;
  logic aw_spare_q;
  logic [ID_W+43:0] aw_spare_data_q;
  logic aw_out_load;
  logic aw_stage_move;

  assign aw_next_ctx = ring_q[aw_head_q[CONTEXT_W-1:0]];
  assign aw_load = ~aw_job_q & (aw_head_q != tail_q);

  assign aw_home = aw_ptr_q < cfg_home_beats;
  assign aw_limit = (aw_home & (8'(aw_last_q) >= cfg_home_beats)) ? (cfg_home_beats - 8'd1) : 8'(aw_last_q);
  assign aw_left = aw_limit - aw_ptr_q;
  assign aw_len = (aw_left > 8'd15) ? 4'd15 : aw_left[3:0];
  assign aw_offset = aw_ptr_q[6:0] - cfg_home_beats[6:0];

  always_comb begin
    if (~aw_span_q) begin
      aw_addr = {aw_meta_block_q, 6'd0};
    end else if (aw_home) begin
      aw_addr = {aw_page_q, aw_ptr_q[6:0], 5'd0};
    end else begin
      aw_addr = {aw_ovf_frame_q, aw_offset, 5'd0};
    end
  end

  assign aw_up_ready = ~aw_spare_q;
  assign aw_stage_move = aw_stage_q & aw_up_ready;
  assign aw_gen = aw_job_q & (~aw_stage_q | aw_stage_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_job_q <= 1'b0;
      aw_span_q <= 1'b0;
      aw_ptr_q <= 8'd0;
      aw_head_q <= '0;
      aw_stage_q <= 1'b0;
    end else begin
      if (aw_load) begin
        aw_job_q <= 1'b1;
        aw_span_q <= ctx_has_span[aw_next_ctx];
        aw_ptr_q <= 8'(ctx_w0[aw_next_ctx]);
        aw_head_q <= aw_head_q + 1'b1;
      end else if (aw_gen) begin
        if (aw_span_q) begin
          aw_ptr_q <= aw_ptr_q + 8'(aw_len) + 8'd1;
          if (aw_ptr_q + 8'(aw_len) >= 8'(aw_last_q)) begin
            aw_span_q <= 1'b0;
          end
        end else begin
          aw_job_q <= 1'b0;
        end
      end
      if (aw_gen) begin
        aw_stage_q <= 1'b1;
      end else if (aw_stage_move) begin
        aw_stage_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_ctx_q <= aw_next_ctx;
      aw_last_q <= ctx_w1[aw_next_ctx];
      aw_page_q <= ctx_page[aw_next_ctx];
      aw_ovf_frame_q <= cfg_ovf_base + 28'(ctx_ovf[aw_next_ctx]);
      aw_meta_block_q <= cfg_meta_base + 34'(ctx_page[aw_next_ctx]);
    end
    if (aw_gen) begin
      aw_stage_data_q <= {ID_W'(aw_ctx_q), aw_span_q ? aw_len : 4'd0, aw_addr};
    end
  end

  assign aw_event_valid = aw_gen;
  assign aw_event_ctx = aw_ctx_q;
  assign aw_event_vector = ~aw_span_q;

  assign aw_out_load = ~axi_awvalid | axi_awready;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
      aw_spare_q <= 1'b0;
    end else begin
      if (aw_out_load) begin
        axi_awvalid <= aw_spare_q | aw_stage_move;
        aw_spare_q <= 1'b0;
      end else if (aw_stage_move) begin
        aw_spare_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_stage_move) begin
      aw_spare_data_q <= aw_stage_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {axi_awid, axi_awlen[3:0], axi_awaddr} <= '0;
    end else if (aw_out_load & aw_spare_q) begin
      {axi_awid, axi_awlen[3:0], axi_awaddr} <= aw_spare_data_q;
    end else if (aw_out_load & aw_stage_move) begin
      {axi_awid, axi_awlen[3:0], axi_awaddr} <= aw_stage_data_q;
    end
  end

  assign axi_awlen[7:4] = 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= '0;
      w_head_q <= '0;
    end else begin
      if (wq_any) begin
        tail_q <= tail_q + 1'b1;
      end
      if (w_job_pop) begin
        w_head_q <= w_head_q + 1'b1;
      end
    end
  end

  // write data skid buffer: the output register and one spare entry
  logic w_spare_q;
  logic w_out_load;
  logic w_spare_gclk;
  logic w_out_gclk;
  logic [255:0] w_spare_data_q;
  logic [31:0] w_spare_strb_q;
  logic w_spare_last_q;
  logic w_spare_vector_q;
  logic [CONTEXT_W-1:0] w_spare_ctx_q;
  logic w_out_vector_q;
  logic [CONTEXT_W-1:0] w_out_ctx_q;

  assign w_ready = ~w_spare_q;
  assign w_out_load = ~axi_wvalid | axi_wready;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wvalid <= 1'b0;
      w_spare_q <= 1'b0;
      wv_valid <= 1'b0;
    end else begin
      wv_valid <= axi_wvalid & axi_wready & w_out_vector_q;
      if (w_out_load) begin
        axi_wvalid <= w_spare_q | w_push;
        w_spare_q <= 1'b0;
      end else if (w_push) begin
        w_spare_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wv_ctx <= w_out_ctx_q;
  end

  rce_clock_gate u_w_spare_gate (
    .clk(clk),
    .enable(w_push),
    .test_enable(scan_en),
    .gclk(w_spare_gclk)
  );

  always_ff @(posedge w_spare_gclk) begin
    w_spare_data_q <= w_data;
    w_spare_strb_q <= w_strb;
    w_spare_last_q <= w_last;
    w_spare_vector_q <= w_vector;
    w_spare_ctx_q <= w_ctx;
  end

  // WREADY reaches only the enable of this clock gate and the valid flags
  rce_clock_gate u_w_out_gate (
    .clk(clk),
    .enable(w_out_load),
    .test_enable(scan_en),
    .gclk(w_out_gclk)
  );

  always_ff @(posedge w_out_gclk) begin
    if (w_spare_q) begin
      axi_wdata <= w_spare_data_q;
      axi_wstrb <= w_spare_strb_q;
      axi_wlast <= w_spare_last_q;
      w_out_vector_q <= w_spare_vector_q;
      w_out_ctx_q <= w_spare_ctx_q;
    end else begin
      axi_wdata <= w_data;
      axi_wstrb <= w_strb;
      axi_wlast <= w_last;
      w_out_vector_q <= w_vector;
      w_out_ctx_q <= w_ctx;
    end
  end

endmodule
