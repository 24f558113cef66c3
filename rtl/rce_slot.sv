module rce_slot
  import rce_pkg::*;
#(
  parameter int MOVES = 4,
  parameter int INDEX = 0,
  localparam int CTX = 2 * MOVES,
  localparam int CTX_W = $clog2(CTX)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // configuration
  input  logic [7:0] cfg_hz_drain,
  input  logic [7:0] cfg_home_beats,

  // dispatch
  input  logic [1:0] dispatch_select,
  input  logic [27:0] dispatch_page,
  input  logic [5:0] dispatch_line,
  input  logic [3:0] dispatch_new,
  input  logic [3:0] dispatch_old,
  input  logic [7:0] dispatch_id,
  input  logic dispatch_invalidate,
  input  logic dispatch_bad,

  // size-vector cache
  output logic [1:0] lookup_req,
  input  logic [1:0] lookup_grant,
  output logic [1:0] tagw_req,
  output logic [1:0] tagw_valid,
  output logic [1:0] tagw_busy,
  output logic [1:0][27:0] tagw_page,
  output logic [1:0] tagw_way,
  output logic [1:0][11:0] tagw_ovf,
  input  logic [1:0] tagw_grant,
  input  logic result_valid,
  input  logic [CTX_W-1:0] result_ctx,
  input  logic [1:0] result_kind,
  input  logic [1:0] result_status,
  input  logic result_way,
  input  logic [11:0] result_ovf,
  input  logic [27:0] result_ovf_frame,
  input  logic [33:0] result_meta_block,
  input  logic set_event_valid,
  input  logic [7:0] set_event_set,
  output logic [1:0] fill_beat,

  // offsets
  input  logic ofs_valid,
  input  logic [CTX_W-1:0] ofs_ctx,
  input  logic [9:0] ofs_start,
  input  logic [9:0] ofs_end,
  input  logic [9:0] ofs_new_end,
  input  logic [3:0] ofs_growth,

  // context fields for the common units
  output logic [1:0][27:0] ctx_page,
  output logic [1:0][5:0] ctx_line,
  output logic [1:0][3:0] ctx_new,
  output logic [1:0][3:0] ctx_old,
  output logic [1:0] ctx_invalidate,
  output logic [1:0] ctx_way,
  output logic [1:0][27:0] ctx_ovf_frame,
  output logic [1:0][33:0] ctx_meta_block,
  output logic [1:0] ctx_big,
  output logic [1:0] ctx_has_span,
  output logic [1:0] ctx_k_first,
  output logic [1:0][6:0] ctx_w0,
  output logic [1:0][6:0] ctx_w1,
  output logic [1:0][1:0] ctx_sd_lo,
  output logic [1:0][1:0] ctx_ne_lo,
  output logic [1:0][1:0] ctx_shift,

  // windows dropped at completion
  output logic [1:0] drop_req,
  input  logic [1:0] drop_grant,

  // read channel
  output logic [1:0] ar_req,
  output logic [1:0] ar_pending,
  output logic [1:0][39:0] ar_addr,
  output logic [1:0][3:0] ar_len,
  input  logic [1:0] ar_grant,
  input  logic r_valid,
  input  logic [3:0] r_id,
  input  logic [1:0] r_resp,
  input  logic [255:0] r_data,
  input  logic r_codes_ok,
  input  logic r_reserved_ok,
  input  logic [11:0] r_ovf,

  // write channel
  output logic [1:0] wq_req,
  input  logic [1:0] wq_grant,
  input  logic aw_event_valid,
  input  logic [CTX_W-1:0] aw_event_ctx,
  input  logic aw_event_vector,
  input  logic wv_valid,
  input  logic [CTX_W-1:0] wv_ctx,
  input  logic b_valid,
  input  logic [3:0] b_id,
  input  logic [1:0] b_resp,
  input  logic w_read_valid,
  input  logic [CTX_W-1:0] w_read_macro,
  input  logic [5:0] w_read_addr,
  input  logic w_read_done,
  input  logic [CTX_W-1:0] w_read_done_ctx,
  output logic [1:0][255:0] stage_rdata,

  // completion
  output logic [1:0] cpl_req,
  output logic [1:0][1:0] cpl_status,
  output logic [1:0][7:0] cpl_id,
  output logic [1:0] cpl_grow,
  output logic [1:0][27:0] cpl_page,
  output logic [1:0] cpl_tail,
  input  logic [1:0] cpl_grant,

  // a written move handed to its tail, which waits for the B responses
  output logic [1:0] handover,
  output logic [1:0][27:0] tail_page
);

  localparam int BASE = 2 * INDEX;

  phase_t [1:0] phase;
  logic [1:0] big;
  logic [1:0] beat_read;
  logic [1:0] beat_target;
  logic [1:0][7:0] beat_count;
  logic [1:0] main_tagw_grant;

  // staging macro ownership
  logic [1:0] held;
  logic [1:0] holder;
  logic [1:0] want_big;
  logic [1:0] want_small;
  logic [1:0] grant_big;
  logic [1:0] grant_small;
  logic [1:0] macro_grant;
  logic [1:0] release_macros;

  // the macros are free once the write sequencer has read the last beat, ahead of the B responses
  for (genvar x = 0; x < 2; x++) begin : g_want
    assign want_big[x] = (phase[x] == PHASE_MACRO) & big[x];
    assign want_small[x] = (phase[x] == PHASE_MACRO) & ~big[x];
    assign release_macros[x] = ((phase[x] == PHASE_RELEASE) & main_tagw_grant[x]) | (w_read_done & (w_read_done_ctx == CTX_W'(BASE + x)));
  end

  // a long move needs both macros, so it goes ahead of a short move of the other context
  assign grant_big[0] = want_big[0] & ~held[0] & ~held[1];
  assign grant_big[1] = want_big[1] & ~held[0] & ~held[1] & ~want_big[0];
  assign grant_small[0] = want_small[0] & ~held[0] & ~want_big[1];
  assign grant_small[1] = want_small[1] & ~held[1] & ~want_big[0];
  assign macro_grant = grant_big | grant_small;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'b00;
      holder <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (held[i] & release_macros[holder[i]]) begin
          held[i] <= 1'b0;
        end
      end
      for (int x = 0; x < 2; x++) begin
        if (grant_big[x]) begin
          held <= 2'b11;
          holder <= {x[0], x[0]};
        end
      end
      if (grant_small[0]) begin
        held[0] <= 1'b1;
        holder[0] <= 1'b0;
      end
      if (grant_small[1]) begin
        held[1] <= 1'b1;
        holder[1] <= 1'b1;
      end
    end
  end

  // move contexts
  for (genvar x = 0; x < 2; x++) begin : g_context
    localparam logic [3:0] ID = 4'(BASE + x);
    localparam logic [CTX_W-1:0] NUMBER = CTX_W'(BASE + x);

    phase_t phase_q;

    logic dispatch_hit;
    logic result_hit;
    logic offsets_hit;
    logic beat_hit;
    logic aw_hit;
    logic b_hit;
    logic tail_b_hit;
    logic main_tagw;
    logic main_cpl;
    logic tagw_taken;
    logic cpl_taken;
    logic wv_hit;
    logic set_hit;

    // request
    logic [27:0] page_q;
    logic [5:0] line_q;
    logic [3:0] new_q;
    logic [3:0] old_q;
    logic [7:0] id_q;
    logic invalidate_q;
    logic bad_q;

    // lookup result
    logic way_q;
    logic [11:0] ovf_q;
    logic [27:0] ovf_frame_q;
    logic [33:0] meta_block_q;

    // offsets
    logic [9:0] start_q;
    logic [9:0] end_q;
    logic [8:0] new_end_q;
    logic [3:0] growth_q;

    // span parameters
    logic [8:0] shifted_start_q;
    logic [8:0] new_last_q;
    logic has_span_q;
    logic [6:0] read_last_q;
    logic [7:0] home_last_q;
    logic [7:0] read_beats_q;
    logic big_q;
    logic k_first_q;
    logic [6:0] w0_q;
    logic [6:0] w1_q;

    // read issue
    logic [7:0] ar_ptr_q;
    logic ar_stale_q;
    logic [39:0] ar_addr_q;
    logic [3:0] ar_len_q;
    logic ar_more;
    logic ar_home;
    logic [7:0] ar_limit;
    logic [7:0] ar_left;
    logic [6:0] ar_offset;

    // progress
    logic [7:0] count_q;
    logic [7:0] drain_q;
    logic [4:0] bursts_q;
    logic fill_ok_q;
    logic read_error_q;
    logic write_error_q;
    logic aw_done_q;
    logic w_done_q;
    logic windows_q;
    logic drop_q;
    logic [1:0] status_q;

    logic request_gclk;
    logic result_gclk;
    logic offsets_gclk;
    logic params_gclk;
    logic read_gclk;

    assign dispatch_hit = dispatch_select[x];
    assign result_hit = result_valid & (result_ctx == NUMBER) & (phase_q == PHASE_LOOKUP_WAIT);
    assign offsets_hit = ofs_valid & (ofs_ctx == NUMBER) & (phase_q == PHASE_OFFSETS);
    assign beat_hit = r_valid & (r_id == ID);
    assign aw_hit = aw_event_valid & (aw_event_ctx == NUMBER);
    assign b_hit = b_valid & (b_id == ID) & (phase_q == PHASE_WRITE) & ~tail_b_hit;
    assign wv_hit = wv_valid & (wv_ctx == NUMBER);
    assign set_hit = set_event_valid & (set_event_set == page_q[7:0]);

    assign phase[x] = phase_q;
    assign big[x] = big_q;
    assign beat_read[x] = beat_hit & (phase_q == PHASE_READ);
    assign beat_target[x] = big_q ? count_q[6] : x[0];
    assign beat_count[x] = count_q;
    assign fill_beat[x] = beat_hit & (phase_q == PHASE_FILL_R) & (count_q == 8'd0);

    // tail of a written move, which takes the first B responses of this ID, releases the busy way
    // and completes while the context already runs its next move
    logic tail_q;
    logic [1:0] tail_step_q;
    logic [27:0] tail_page_q;
    logic tail_way_q;
    logic [11:0] tail_ovf_q;
    logic [7:0] tail_id_q;
    logic [4:0] tail_bursts_q;
    logic tail_error_q;
    logic tail_tagw;
    logic tail_cpl;
    logic hand;

    assign hand = (phase_q == PHASE_WRITE) & aw_done_q & w_done_q & ~tail_q;
    assign tail_b_hit = b_valid & (b_id == ID) & tail_q & (tail_step_q == 2'd0) & (tail_bursts_q != 5'd0);
    assign tail_tagw = tail_q & (tail_step_q == 2'd1);
    assign tail_cpl = tail_q & (tail_step_q == 2'd2);
    assign main_tagw = (phase_q == PHASE_FILL_TAG) | (phase_q == PHASE_RELEASE);
    assign main_cpl = phase_q == PHASE_COMPLETE;
    assign tagw_taken = tagw_grant[x] & ~tail_tagw;
    assign cpl_taken = cpl_grant[x] & ~tail_cpl;
    assign main_tagw_grant[x] = tagw_taken;

    always_ff @(posedge clk) begin
      if (rst) begin
        tail_q <= 1'b0;
        tail_step_q <= 2'd0;
        tail_bursts_q <= 5'd0;
        tail_error_q <= 1'b0;
      end else if (hand) begin
        tail_q <= 1'b1;
        tail_step_q <= 2'd0;
        tail_bursts_q <= bursts_q - 5'(b_hit);
        tail_error_q <= write_error_q | (b_hit & (b_resp != 2'b00));
      end else if (tail_q) begin
        unique case (tail_step_q)
          2'd0: begin
            if (tail_b_hit) begin
              tail_bursts_q <= tail_bursts_q - 5'd1;
              tail_error_q <= tail_error_q | (b_resp != 2'b00);
            end
            if (tail_bursts_q == 5'd0) begin
              tail_step_q <= 2'd1;
            end
          end
          2'd1: begin
            if (tagw_grant[x]) begin
              tail_step_q <= 2'd2;
            end
          end
          default: begin
            if (cpl_grant[x]) begin
              tail_q <= 1'b0;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (hand) begin
        tail_page_q <= page_q;
        tail_way_q <= way_q;
        tail_ovf_q <= ovf_q;
        tail_id_q <= id_q;
      end
    end

    // request fields
    rce_clock_gate u_request_gate (
      .clk(clk),
      .enable(dispatch_hit),
      .test_enable(scan_en),
      .gclk(request_gclk)
    );

    always_ff @(posedge request_gclk) begin
      page_q <= dispatch_page;
      line_q <= dispatch_line;
      new_q <= dispatch_new;
      old_q <= dispatch_old;
      id_q <= dispatch_id;
      invalidate_q <= dispatch_invalidate;
      bad_q <= dispatch_bad;
    end

    // lookup result
    rce_clock_gate u_result_gate (
      .clk(clk),
      .enable(result_hit),
      .test_enable(scan_en),
      .gclk(result_gclk)
    );

    always_ff @(posedge result_gclk) begin
      way_q <= result_way;
      ovf_frame_q <= result_ovf_frame;
      meta_block_q <= result_meta_block;
    end

    always_ff @(posedge clk) begin
      if (result_hit) begin
        ovf_q <= result_ovf;
      end else if (beat_hit & (phase_q == PHASE_FILL_R) & (count_q == 8'd1)) begin
        ovf_q <= r_ovf;
      end
    end

    // offsets
    rce_clock_gate u_offsets_gate (
      .clk(clk),
      .enable(offsets_hit),
      .test_enable(scan_en),
      .gclk(offsets_gclk)
    );

    always_ff @(posedge offsets_gclk) begin
      start_q <= ofs_start;
      end_q <= ofs_end;
      new_end_q <= ofs_new_end[8:0];
      growth_q <= ofs_growth;
    end

    // span parameters in two steps, the first ready after PARAMS and the second after SIZE
    rce_clock_gate u_params_gate (
      .clk(clk),
      .enable((phase_q == PHASE_PARAMS) | (phase_q == PHASE_SIZE)),
      .test_enable(scan_en),
      .gclk(params_gclk)
    );

    always_ff @(posedge params_gclk) begin
      shifted_start_q <= start_q[8:0] + 9'(growth_q);
      new_last_q <= new_end_q - 9'd1;
      has_span_q <= start_q != end_q;
      read_last_q <= 7'((end_q - 10'd1) >> 2);
      home_last_q <= (8'(read_last_q) >= cfg_home_beats) ? (cfg_home_beats - 8'd1) : 8'(read_last_q);
      read_beats_q <= has_span_q ? (8'(read_last_q) - 8'(start_q[8:2]) + 8'd1) : 8'd0;
      big_q <= has_span_q & ((8'(read_last_q) - 8'(start_q[8:2])) >= 8'd64);
      k_first_q <= (3'(start_q[1:0]) + 3'(growth_q[1:0])) >= 3'd4;
      w0_q <= shifted_start_q[8:2];
      w1_q <= new_last_q[8:2];
    end

    // next read burst, recomputed each cycle of the read
    assign ar_home = ar_ptr_q < cfg_home_beats;
    assign ar_limit = ar_home ? home_last_q : 8'(read_last_q);
    assign ar_left = ar_limit - ar_ptr_q;
    assign ar_offset = ar_ptr_q[6:0] - cfg_home_beats[6:0];
    assign ar_more = ar_ptr_q <= 8'(read_last_q);

    rce_clock_gate u_read_gate (
      .clk(clk),
      .enable((phase_q == PHASE_DRAIN) | (phase_q == PHASE_READ)),
      .test_enable(scan_en),
      .gclk(read_gclk)
    );

    always_ff @(posedge read_gclk) begin
      if (ar_home) begin
        ar_addr_q <= {page_q, ar_ptr_q[6:0], 5'd0};
      end else begin
        ar_addr_q <= {ovf_frame_q, ar_offset, 5'd0};
      end
      ar_len_q <= (ar_left > 8'd15) ? 4'd15 : ar_left[3:0];
    end

    // move sequence. The windows are taken as the offsets arrive, and drain_q lets the first read
    // address register load HZ_DRAIN edges after the table took them.
    always_ff @(posedge clk) begin
      if (rst) begin
        phase_q <= PHASE_IDLE;
        ar_ptr_q <= 8'd0;
        ar_stale_q <= 1'b0;
        count_q <= 8'd0;
        drain_q <= 8'd0;
        bursts_q <= 5'd0;
        fill_ok_q <= 1'b0;
        read_error_q <= 1'b0;
        write_error_q <= 1'b0;
        aw_done_q <= 1'b0;
        w_done_q <= 1'b0;
        windows_q <= 1'b0;
        drop_q <= 1'b0;
        status_q <= STATUS_OK;
      end else begin
        ar_stale_q <= 1'b0;
        if (drop_grant[x]) begin
          drop_q <= 1'b0;
        end
        if (offsets_hit) begin
          windows_q <= 1'b1;
          drain_q <= (cfg_hz_drain == 8'd0) ? 8'd0 : (cfg_hz_drain - 8'd1);
        end else if (drain_q != 8'd0) begin
          drain_q <= drain_q - 8'd1;
        end
        // a context takes its next move in the edge that it hands the last one to its tail
        if (dispatch_hit) begin
          status_q <= dispatch_bad ? STATUS_REQUEST : STATUS_OK;
          phase_q <= dispatch_bad ? PHASE_COMPLETE : PHASE_LOOKUP;
          read_error_q <= 1'b0;
          write_error_q <= 1'b0;
          windows_q <= 1'b0;
        end else unique case (phase_q)
          PHASE_LOOKUP: begin
            if (lookup_grant[x]) begin
              phase_q <= PHASE_LOOKUP_WAIT;
            end
          end
          PHASE_LOOKUP_WAIT: begin
            if (result_hit) begin
              unique case (result_kind)
                LOOKUP_DONE: begin
                  status_q <= result_status;
                  phase_q <= PHASE_COMPLETE;
                end
                LOOKUP_MISS: begin
                  phase_q <= PHASE_FILL_AR;
                end
                LOOKUP_WAIT: begin
                  phase_q <= PHASE_WAIT_SET;
                end
                default: begin
                  phase_q <= PHASE_OFFSETS;
                end
              endcase
            end
          end
          PHASE_WAIT_SET: begin
            if (set_hit) begin
              phase_q <= PHASE_LOOKUP;
            end
          end
          PHASE_FILL_AR: begin
            if (ar_grant[x]) begin
              count_q <= 8'd0;
              fill_ok_q <= 1'b1;
              phase_q <= PHASE_FILL_R;
            end
          end
          PHASE_FILL_R: begin
            if (beat_hit) begin
              count_q <= count_q + 8'd1;
              if (count_q == 8'd0) begin
                fill_ok_q <= fill_ok_q & (r_resp == 2'b00) & r_codes_ok;
              end else begin
                fill_ok_q <= fill_ok_q & (r_resp == 2'b00) & r_reserved_ok;
                phase_q <= PHASE_FILL_TAG;
              end
            end
          end
          PHASE_FILL_TAG: begin
            if (tagw_taken) begin
              status_q <= fill_ok_q ? STATUS_OK : STATUS_RECORD;
              phase_q <= fill_ok_q ? PHASE_LOOKUP : PHASE_COMPLETE;
            end
          end
          PHASE_OFFSETS: begin
            if (offsets_hit) begin
              phase_q <= PHASE_PARAMS;
            end
          end
          PHASE_PARAMS: begin
            phase_q <= PHASE_SIZE;
          end
          PHASE_SIZE: begin
            ar_ptr_q <= 8'(start_q[8:2]);
            phase_q <= PHASE_MACRO;
          end
          PHASE_MACRO: begin
            if (macro_grant[x]) begin
              phase_q <= PHASE_DRAIN;
            end
          end
          PHASE_DRAIN: begin
            count_q <= 8'd0;
            if (windows_q & (drain_q == 8'd0)) begin
              phase_q <= PHASE_READ;
            end
          end
          PHASE_READ: begin
            if (ar_grant[x]) begin
              ar_ptr_q <= ar_ptr_q + 8'(ar_len_q) + 8'd1;
              ar_stale_q <= 1'b1;
            end
            if (beat_hit) begin
              count_q <= count_q + 8'd1;
              read_error_q <= read_error_q | (r_resp != 2'b00);
            end
            bursts_q <= 5'd0;
            aw_done_q <= 1'b0;
            w_done_q <= 1'b0;
            if (count_q == read_beats_q) begin
              status_q <= read_error_q ? STATUS_BUS : STATUS_OK;
              if (read_error_q) begin
                phase_q <= PHASE_RELEASE;
              end else if (wq_grant[x]) begin
                phase_q <= PHASE_WRITE;
              end
            end
          end
          PHASE_WRITE: begin
            if (aw_hit & ~b_hit) begin
              bursts_q <= bursts_q + 5'd1;
            end else if (b_hit & ~aw_hit) begin
              bursts_q <= bursts_q - 5'd1;
            end
            if (aw_hit & aw_event_vector) begin
              aw_done_q <= 1'b1;
            end
            if (wv_hit) begin
              w_done_q <= 1'b1;
            end
            if (b_hit & (b_resp != 2'b00)) begin
              write_error_q <= 1'b1;
            end
            if (hand) begin
              phase_q <= PHASE_IDLE;
            end
          end
          PHASE_RELEASE: begin
            if (tagw_taken) begin
              phase_q <= PHASE_COMPLETE;
            end
          end
          PHASE_COMPLETE: begin
            if (cpl_taken) begin
              drop_q <= windows_q & ~w_done_q;
              phase_q <= PHASE_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // outputs
    assign ctx_page[x] = page_q;
    assign ctx_line[x] = line_q;
    assign ctx_new[x] = new_q;
    assign ctx_old[x] = old_q;
    assign ctx_invalidate[x] = invalidate_q;
    assign ctx_way[x] = way_q;
    assign ctx_ovf_frame[x] = ovf_frame_q;
    assign ctx_meta_block[x] = meta_block_q;
    assign ctx_big[x] = big_q;
    assign ctx_has_span[x] = has_span_q;
    assign ctx_k_first[x] = k_first_q;
    assign ctx_w0[x] = w0_q;
    assign ctx_w1[x] = w1_q;
    assign ctx_sd_lo[x] = shifted_start_q[1:0];
    assign ctx_ne_lo[x] = new_last_q[1:0];
    assign ctx_shift[x] = growth_q[1:0];

    assign lookup_req[x] = phase_q == PHASE_LOOKUP;
    assign tagw_req[x] = tail_tagw | main_tagw;
    assign tagw_valid[x] = tail_tagw ? ~tail_error_q : ((phase_q == PHASE_FILL_TAG) ? fill_ok_q : 1'b1);
    assign tagw_busy[x] = ~tail_tagw & (phase_q == PHASE_FILL_TAG) & fill_ok_q;
    assign tagw_page[x] = tail_tagw ? tail_page_q : page_q;
    assign tagw_way[x] = tail_tagw ? tail_way_q : way_q;
    assign tagw_ovf[x] = tail_tagw ? tail_ovf_q : ovf_q;

    assign drop_req[x] = drop_q;

    // the ID is the context's, so a new move reads or writes only once the tail has completed
    assign ar_req[x] = ~tail_q & ((phase_q == PHASE_FILL_AR) | ((phase_q == PHASE_READ) & has_span_q & ar_more & ~ar_stale_q));
    assign ar_pending[x] = ~tail_q & (phase_q == PHASE_READ) & has_span_q & ar_more;
    assign ar_addr[x] = (phase_q == PHASE_FILL_AR) ? {meta_block_q, 6'd0} : ar_addr_q;
    assign ar_len[x] = (phase_q == PHASE_FILL_AR) ? 4'd1 : ar_len_q;

    assign wq_req[x] = ~tail_q & (phase_q == PHASE_READ) & (count_q == read_beats_q) & ~read_error_q;

    assign cpl_req[x] = tail_cpl | main_cpl;
    assign cpl_status[x] = tail_cpl ? (tail_error_q ? STATUS_BUS : STATUS_OK) : status_q;
    assign cpl_id[x] = tail_cpl ? tail_id_q : id_q;
    assign cpl_grow[x] = tail_cpl | (~invalidate_q & ~bad_q);
    assign cpl_page[x] = tail_cpl ? tail_page_q : page_q;
    assign cpl_tail[x] = tail_cpl;
    assign handover[x] = hand;
    assign tail_page[x] = tail_page_q;
  end

  // staging macros, written by the read beats of their move and read by the write sequencer
  for (genvar i = 0; i < 2; i++) begin : g_stage
    localparam logic [CTX_W-1:0] MACRO = CTX_W'(BASE + i);

    logic write;
    logic read;
    logic [5:0] write_addr;

    assign write = (beat_read[0] & (beat_target[0] == i[0])) | (beat_read[1] & (beat_target[1] == i[0]));
    assign write_addr = beat_read[1] ? beat_count[1][5:0] : beat_count[0][5:0];
    assign read = w_read_valid & (w_read_macro == MACRO);

    rce_sram_64x256 u_sram (
      .clk(clk),
      .ce(write | read),
      .we(write),
      .addr(write ? write_addr : w_read_addr),
      .wdata(r_data),
      .rdata(stage_rdata[i])
    );
  end

endmodule
