module rce_slot
  import rce_pkg::*;
#(
  parameter int MOVES = 4,
  parameter int INDEX = 0,
  localparam int CONTEXTS = 4 * MOVES,
  localparam int CONTEXT_W = $clog2(CONTEXTS),
  localparam int SLOT_W = CONTEXT_W - 2,
  localparam int ID_W = $clog2(CONTEXTS + LOOKUPS)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // configuration
  input  logic [7:0] cfg_hz_drain,
  input  logic [7:0] cfg_home_beats,

  // binding
  input  logic [3:0] bind_select,
  input  logic [27:0] bind_page,
  input  logic [7:0] bind_id,
  input  logic [5:0] bind_line,
  input  logic [3:0] bind_new,
  input  logic bind_way,
  input  logic [11:0] bind_ovf,
  input  logic bind_has_span,
  input  logic [6:0] bind_read_first,
  input  logic [6:0] bind_read_last,
  input  logic [7:0] bind_home_last,
  input  logic [7:0] bind_read_beats,
  input  logic bind_k_first,
  input  logic [6:0] bind_w0,
  input  logic [6:0] bind_w1,
  input  logic [1:0] bind_sd_lo,
  input  logic [1:0] bind_ne_lo,
  input  logic [1:0] bind_shift,
  output logic [3:0] move_free,
  output logic [7:0] space,

  // context fields for the common units
  output logic [3:0][27:0] ctx_page,
  output logic [3:0][5:0] ctx_line,
  output logic [3:0][3:0] ctx_new,
  output logic [3:0] ctx_way,
  output logic [3:0][11:0] ctx_ovf,
  output logic [3:0] ctx_has_span,
  output logic [3:0] ctx_k_first,
  output logic [3:0][6:0] ctx_w0,
  output logic [3:0][6:0] ctx_w1,
  output logic [3:0][1:0] ctx_sd_lo,
  output logic [3:0][1:0] ctx_ne_lo,
  output logic [3:0][1:0] ctx_shift,
  output logic [3:0][6:0] ctx_base,
  output logic [3:0][7:0] ctx_read_beats,

  // busy clear or invalidate at the end of a move
  output logic [3:0] tagw_req,
  output logic [3:0] tagw_valid,
  output logic [3:0][27:0] tagw_page,
  output logic [3:0] tagw_way,
  output logic [3:0][11:0] tagw_ovf,
  input  logic [3:0] tagw_grant,

  // hazard entries of moves that end without a vector write
  output logic [3:0] ended,

  // read channel
  output logic [3:0] ar_req,
  output logic [3:0] ar_pending,
  output logic [3:0] ar_home,
  output logic [3:0][6:0] ar_frame_beat,
  output logic [3:0][3:0] ar_len,
  input  logic [3:0] ar_grant,
  input  logic r_valid,
  input  logic [ID_W-1:0] r_id,
  input  logic [1:0] r_resp,
  input  logic r_last,
  input  logic [255:0] r_data,

  // write channel
  output logic [3:0] wq_req,
  input  logic [3:0] wq_grant,
  input  logic w_queue_empty,
  input  logic aw_event_valid,
  input  logic [CONTEXT_W-1:0] aw_event_ctx,
  input  logic aw_event_vector,
  input  logic wv_valid,
  input  logic [CONTEXT_W-1:0] wv_ctx,
  input  logic b_valid,
  input  logic [ID_W-1:0] b_id,
  input  logic [1:0] b_resp,

  // staging reads of the write phase
  input  logic w_read_valid,
  input  logic [SLOT_W-1:0] w_read_slot,
  input  logic [6:0] w_read_index,
  input  logic [1:0] w_read_ctx,
  input  logic w_read_free,
  output logic [1:0][255:0] stage_rdata,
  output logic stage_full,

  // completion
  output logic [3:0] cpl_req,
  output logic [3:0][1:0] cpl_status,
  output logic [3:0][7:0] cpl_id,
  output logic [3:0][27:0] cpl_page,
  input  logic [3:0] cpl_grant
);

  // staging pool: a ring of 128 beats, even beats in macro 0 and odd beats in macro 1
  logic [6:0] pool_head_q;
  logic [6:0] pool_tail_q;
  logic [7:0] pool_free_q;
  logic [8:0] promised_q;
  logic [3:0] reserved_q;
  logic [3:0][6:0] base_q;

  // Order of the reservations, in which extents return to the pool. A context whose extent waits
  // behind an older one stays bound until it returns, so the queue needs one entry a context.
  logic [3:0][1:0] order_q;
  logic [2:0] order_head_q;
  logic [2:0] order_reserve_q;
  logic [2:0] order_tail_q;

  // per context
  move_phase_t [3:0] phase;
  logic [3:0][7:0] arrived;
  logic [3:0] drained_reads;
  logic [3:0][1:0] write_count;
  logic [3:0] error_free;
  logic [3:0][7:0] read_out;
  logic [3:0] queued_q;
  logic [7:0] released_q;
  logic read_freed;

  for (genvar x = 0; x < 4; x++) begin : g_context
    localparam logic [ID_W-1:0] ID = ID_W'(4 * INDEX + x);
    localparam logic [CONTEXT_W-1:0] NUMBER = CONTEXT_W'(4 * INDEX + x);

    move_phase_t phase_q;

    logic bind_hit;
    logic beat_hit;
    logic aw_hit;
    logic b_hit;
    logic wv_hit;

    // move
    logic [27:0] page_q;
    logic [7:0] id_q;
    logic [5:0] line_q;
    logic [3:0] new_q;
    logic way_q;
    logic [11:0] ovf_q;
    logic has_span_q;
    logic [6:0] read_last_q;
    logic [7:0] home_last_q;
    logic [7:0] read_beats_q;
    logic k_first_q;
    logic [6:0] w0_q;
    logic [6:0] w1_q;
    logic [1:0] sd_lo_q;
    logic [1:0] ne_lo_q;
    logic [1:0] shift_q;

    // read issue
    logic [7:0] ar_ptr_q;
    logic ar_stale_q;
    logic ar_more_q;
    logic ar_final_q;
    logic ar_home_q;
    logic [6:0] ar_frame_beat_q;
    logic [3:0] ar_len_q;
    logic ar_in_home;
    logic [7:0] ar_limit;
    logic [7:0] ar_left;

    // progress
    logic [7:0] drain_q;
    logic [3:0] reads_out_q;
    logic [7:0] arrived_q;
    logic [7:0] written_q;
    logic [4:0] bursts_q;
    logic read_error_q;
    logic write_error_q;
    logic aw_done_q;
    logic w_done_q;
    logic [1:0] status_q;

    logic [7:0] read_out_q;

    logic bind_gclk;
    logic read_gclk;

    assign bind_hit = bind_select[x];
    assign beat_hit = r_valid & (r_id == ID);
    assign aw_hit = aw_event_valid & (aw_event_ctx == NUMBER);
    assign b_hit = b_valid & (b_id == ID);
    assign wv_hit = wv_valid & (wv_ctx == NUMBER);

    // move fields
    rce_clock_gate u_bind_gate (
      .clk(clk),
      .enable(bind_hit),
      .test_enable(scan_en),
      .gclk(bind_gclk)
    );

    always_ff @(posedge bind_gclk) begin
      page_q <= bind_page;
      id_q <= bind_id;
      line_q <= bind_line;
      new_q <= bind_new;
      way_q <= bind_way;
      ovf_q <= bind_ovf;
      has_span_q <= bind_has_span;
      read_last_q <= bind_read_last;
      home_last_q <= bind_home_last;
      read_beats_q <= bind_read_beats;
      k_first_q <= bind_k_first;
      w0_q <= bind_w0;
      w1_q <= bind_w1;
      sd_lo_q <= bind_sd_lo;
      ne_lo_q <= bind_ne_lo;
      shift_q <= bind_shift;
    end

    // next read burst, registered in each cycle of the read and taken only a cycle after a grant
    assign ar_in_home = ar_ptr_q < cfg_home_beats;
    assign ar_limit = ar_in_home ? home_last_q : 8'(read_last_q);
    assign ar_left = ar_limit - ar_ptr_q;

    rce_clock_gate u_read_gate (
      .clk(clk),
      .enable((phase_q == MOVE_DRAIN) | (phase_q == MOVE_READ)),
      .test_enable(scan_en),
      .gclk(read_gclk)
    );

    always_ff @(posedge read_gclk) begin
      ar_more_q <= has_span_q & (ar_ptr_q <= 8'(read_last_q));
      ar_final_q <= (ar_left <= 8'd15) & (ar_limit == 8'(read_last_q));
      ar_home_q <= ar_in_home;
      ar_frame_beat_q <= ar_in_home ? ar_ptr_q[6:0] : (ar_ptr_q[6:0] - cfg_home_beats[6:0]);
      ar_len_q <= (ar_left > 8'd15) ? 4'd15 : ar_left[3:0];
    end

    // move sequence. The hazard entry is taken in the cycle after the bind edge, and drain_q lets
    // the first read address register load HZ_DRAIN edges after the table took it.
    always_ff @(posedge clk) begin
      if (rst) begin
        phase_q <= MOVE_IDLE;
        ar_ptr_q <= 8'd0;
        ar_stale_q <= 1'b0;
        drain_q <= 8'd0;
        reads_out_q <= 4'd0;
        arrived_q <= 8'd0;
        written_q <= 8'd0;
        bursts_q <= 5'd0;
        read_error_q <= 1'b0;
        write_error_q <= 1'b0;
        aw_done_q <= 1'b0;
        w_done_q <= 1'b0;
        status_q <= STATUS_OK;
      end else if (bind_hit) begin
        phase_q <= MOVE_DRAIN;
        ar_ptr_q <= 8'(bind_read_first);
        ar_stale_q <= 1'b0;
        drain_q <= (cfg_hz_drain == 8'd0) ? 8'd0 : (cfg_hz_drain - 8'd1);
        reads_out_q <= 4'd0;
        arrived_q <= 8'd0;
        written_q <= 8'd0;
        bursts_q <= 5'd0;
        read_error_q <= 1'b0;
        write_error_q <= 1'b0;
        aw_done_q <= 1'b0;
        w_done_q <= 1'b0;
        status_q <= STATUS_OK;
      end else begin
        ar_stale_q <= 1'b0;
        if (drain_q != 8'd0) begin
          drain_q <= drain_q - 8'd1;
        end

        // reads, beats and responses
        if (ar_grant[x]) begin
          ar_ptr_q <= ar_ptr_q + 8'(ar_len_q) + 8'd1;
          ar_stale_q <= 1'b1;
        end
        reads_out_q <= reads_out_q + 4'(ar_grant[x]) - 4'(beat_hit & r_last);
        if (beat_hit) begin
          arrived_q <= arrived_q + 8'd1;
          read_error_q <= read_error_q | (r_resp != 2'b00);
        end
        written_q <= written_q + 8'(write_count[x]);
        bursts_q <= bursts_q + 5'(aw_hit) - 5'(b_hit);
        if (aw_hit & aw_event_vector) begin
          aw_done_q <= 1'b1;
        end
        if (wv_hit) begin
          w_done_q <= 1'b1;
        end
        if (b_hit & (b_resp != 2'b00)) begin
          write_error_q <= 1'b1;
        end

        unique case (phase_q)
          MOVE_DRAIN: begin
            if ((drain_q == 8'd0) & (reserved_q[x] | ~has_span_q)) begin
              phase_q <= MOVE_READ;
            end
          end
          MOVE_READ: begin
            if (read_error_q) begin
              phase_q <= MOVE_ERROR;
            end else if (~ar_more_q & (written_q == read_beats_q)) begin
              phase_q <= MOVE_ORDER;
            end
          end
          MOVE_ORDER: begin
            if (wq_grant[x]) begin
              phase_q <= MOVE_WRITE;
            end
          end
          MOVE_WRITE: begin
            if (w_done_q) begin
              phase_q <= MOVE_RESPONSE;
            end
          end
          MOVE_RESPONSE: begin
            if (aw_done_q & (bursts_q == 5'd0)) begin
              status_q <= write_error_q ? STATUS_BUS : STATUS_OK;
              phase_q <= MOVE_RELEASE;
            end
          end
          MOVE_ERROR: begin
            if (error_free[x]) begin
              status_q <= STATUS_BUS;
              phase_q <= MOVE_RELEASE;
            end
          end
          MOVE_RELEASE: begin
            if (tagw_grant[x]) begin
              phase_q <= MOVE_COMPLETE;
            end
          end
          MOVE_COMPLETE: begin
            if (cpl_grant[x]) begin
              phase_q <= MOVE_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // beats of the extent read by the write phase
    always_ff @(posedge clk) begin
      if (rst | bind_hit) begin
        read_out_q <= 8'd0;
      end else if (read_freed & (w_read_ctx == 2'(x))) begin
        read_out_q <= read_out_q + 8'd1;
      end
    end

    assign phase[x] = phase_q;
    assign read_out[x] = read_out_q;
    assign arrived[x] = arrived_q;
    assign drained_reads[x] = (reads_out_q == 4'd0) & (arrived_q == written_q);

    // outputs
    assign move_free[x] = (phase_q == MOVE_IDLE) & ~queued_q[x];

    assign ctx_page[x] = page_q;
    assign ctx_line[x] = line_q;
    assign ctx_new[x] = new_q;
    assign ctx_way[x] = way_q;
    assign ctx_ovf[x] = ovf_q;
    assign ctx_has_span[x] = has_span_q;
    assign ctx_k_first[x] = k_first_q;
    assign ctx_w0[x] = w0_q;
    assign ctx_w1[x] = w1_q;
    assign ctx_sd_lo[x] = sd_lo_q;
    assign ctx_ne_lo[x] = ne_lo_q;
    assign ctx_shift[x] = shift_q;
    assign ctx_base[x] = base_q[x];
    assign ctx_read_beats[x] = read_beats_q;

    assign tagw_req[x] = phase_q == MOVE_RELEASE;
    assign tagw_valid[x] = ~write_error_q;
    assign tagw_page[x] = page_q;
    assign tagw_way[x] = way_q;
    assign tagw_ovf[x] = ovf_q;

    // Every move reports its end a cycle after its completion leaves, so that lookups up to the
    // completion's edge are still answered 1. A move with a vector write has released its entry by
    // then, and the report lets the release move to the completion without touching the slot.
    logic ended_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        ended_q <= 1'b0;
      end else begin
        ended_q <= (phase_q == MOVE_COMPLETE) & cpl_grant[x];
      end
    end

    assign ended[x] = ended_q;

    // no further burst of a move is asked for once one of its beats has failed
    assign ar_req[x] = (phase_q == MOVE_READ) & ar_more_q & ~ar_stale_q & ~read_error_q;
    assign ar_pending[x] = (phase_q == MOVE_READ) & ar_more_q & ~(ar_stale_q & ar_final_q) & ~read_error_q;
    assign ar_home[x] = ar_home_q;
    assign ar_frame_beat[x] = ar_frame_beat_q;
    assign ar_len[x] = ar_len_q;

    assign cpl_req[x] = phase_q == MOVE_COMPLETE;
    assign cpl_status[x] = status_q;
    assign cpl_id[x] = id_q;
    assign cpl_page[x] = page_q;
  end

  // reservations, in bind order
  logic order_push;
  logic [1:0] push_index;
  logic [1:0] reserve_index;
  logic [1:0] head_index;
  logic head_valid;
  logic reserve_take;
  logic [7:0] reserve_beats;
  logic order_pop;
  logic [7:0] freed;
  logic head_reserved;
  logic [7:0] head_read;
  logic [7:0] head_release;
  logic head_done;

  always_comb begin
    push_index = 2'd0;
    for (int n = 0; n < 4; n++) begin
      if (bind_select[n]) begin
        push_index = 2'(n);
      end
    end
  end

  assign order_push = (bind_select != 4'd0) & bind_has_span;
  assign reserve_index = order_q[order_reserve_q[1:0]];
  assign head_index = order_q[order_head_q[1:0]];
  assign head_valid = order_head_q != order_tail_q;
  assign reserve_take = (order_reserve_q != order_tail_q) & (pool_free_q >= ctx_read_beats[reserve_index]);
  assign reserve_beats = reserve_take ? ctx_read_beats[reserve_index] : 8'd0;

  // a move that failed frees its extent once it is the oldest one in the pool
  for (genvar x = 0; x < 4; x++) begin : g_error_free
    assign error_free[x] = (phase[x] == MOVE_ERROR) & drained_reads[x] & head_valid & (head_index == 2'(x)) & (pool_tail_q == base_q[x]);
  end

  assign read_freed = w_read_valid & (w_read_slot == SLOT_W'(INDEX)) & w_read_free;

  // Write phases can run out of reservation order, so beats read out of a younger extent are only
  // counted, and return to the pool once every older extent has returned.
  assign head_reserved = head_valid & (order_head_q != order_reserve_q);
  assign head_read = read_out[head_index] + 8'(read_freed & (w_read_ctx == head_index));
  assign head_release = head_reserved ? (head_read - released_q) : 8'd0;
  assign head_done = head_reserved & (head_read == ctx_read_beats[head_index]);
  assign order_pop = head_done | (error_free != 4'd0);

  always_comb begin
    freed = head_release;
    for (int n = 0; n < 4; n++) begin
      if (error_free[n]) begin
        freed = ctx_read_beats[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_head_q <= 7'd0;
      pool_tail_q <= 7'd0;
      pool_free_q <= 8'd128;
      promised_q <= 9'd0;
      reserved_q <= 4'd0;
      queued_q <= 4'd0;
      released_q <= 8'd0;
      order_head_q <= 3'd0;
      order_reserve_q <= 3'd0;
      order_tail_q <= 3'd0;
    end else begin
      pool_head_q <= pool_head_q + reserve_beats[6:0];
      pool_tail_q <= pool_tail_q + freed[6:0];
      pool_free_q <= pool_free_q + freed - reserve_beats;
      promised_q <= promised_q + (order_push ? 9'(bind_read_beats) : 9'd0) - 9'(reserve_beats);
      reserved_q <= reserved_q & ~bind_select;
      released_q <= order_pop ? 8'd0 : (released_q + head_release);
      if (order_pop) begin
        queued_q[head_index] <= 1'b0;
      end
      if (order_push) begin
        queued_q[push_index] <= 1'b1;
      end
      if (reserve_take) begin
        reserved_q[reserve_index] <= 1'b1;
        order_reserve_q <= order_reserve_q + 3'd1;
      end
      if (order_push) begin
        order_tail_q <= order_tail_q + 3'd1;
      end
      if (order_pop) begin
        order_head_q <= order_head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_take) begin
      base_q[reserve_index] <= pool_head_q;
    end
    if (order_push) begin
      order_q[order_tail_q[1:0]] <= push_index;
    end
  end

  // free beats less those that bound moves will still reserve, so that binds in consecutive
  // cycles spread over the slots
  assign space = (9'(pool_free_q) > promised_q) ? 8'(9'(pool_free_q) - promised_q) : 8'd0;

  // The oldest reserved move whose span is all in staging asks for the write channel. It may pass an
  // older move that is still reading only while no write job is queued, so that the write channel
  // is not left idle when the memory interleaves R beats of many IDs, and the pool otherwise
  // returns in order.
  logic [2:0] reserved_count;
  logic ready_any;
  logic ready_passes;
  logic [1:0] ready_index;
  logic [1:0] scan_index;

  assign reserved_count = order_reserve_q - order_head_q;

  always_comb begin
    ready_any = 1'b0;
    ready_passes = 1'b0;
    ready_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      scan_index = order_q[2'(order_head_q[1:0] + 2'(k))];
      if (3'(k) < reserved_count) begin
        if (phase[scan_index] == MOVE_ORDER) begin
          ready_any = 1'b1;
          ready_passes = 1'b0;
          ready_index = scan_index;
        end else if ((phase[scan_index] == MOVE_DRAIN) | (phase[scan_index] == MOVE_READ)) begin
          ready_passes = 1'b1;
        end
      end
    end
  end

  for (genvar x = 0; x < 4; x++) begin : g_order
    assign wq_req[x] = (phase[x] == MOVE_ORDER) & (~ctx_has_span[x] | (ready_any & (ready_index == 2'(x)) & (~ready_passes | w_queue_empty)));
  end

  // R write queue. An R beat is written into its macro at once unless the write phase reads that
  // macro in the same cycle. Otherwise it waits in one of two entries, and the write phase stalls
  // while both are held, so that a beat always finds room.
  logic [1:0] queue_valid_q;
  logic queue_older_q;
  logic [1:0][1:0] queue_ctx_q;
  logic [1:0][6:0] queue_index_q;
  logic [1:0][255:0] queue_data_q;

  logic in_valid;
  logic [1:0] in_ctx;
  logic [6:0] in_index;
  logic [1:0] read_macro;
  logic [2:0] cand_valid;
  logic [2:0][1:0] cand_ctx;
  logic [2:0][6:0] cand_index;
  logic [2:0][255:0] cand_data;
  logic [1:0][2:0] pick;
  logic [1:0] write_macro;
  logic [1:0][1:0] write_ctx;
  logic [1:0][5:0] write_row;
  logic [1:0][255:0] write_data;
  logic [2:0] taken;
  logic [1:0] queue_left;
  logic in_left;
  logic in_slot;
  logic overflow;

  assign in_valid = r_valid & (r_id[ID_W-1:2] == (ID_W-2)'(INDEX));
  assign in_ctx = r_id[1:0];
  assign in_index = base_q[in_ctx] + arrived[in_ctx][6:0];

  for (genvar m = 0; m < 2; m++) begin : g_read
    assign read_macro[m] = w_read_valid & (w_read_slot == SLOT_W'(INDEX)) & (w_read_index[0] == m[0]);
  end

  // candidates, oldest first
  assign cand_valid = {in_valid, queue_valid_q[~queue_older_q], queue_valid_q[queue_older_q]};
  assign cand_ctx = {in_ctx, queue_ctx_q[~queue_older_q], queue_ctx_q[queue_older_q]};
  assign cand_index = {in_index, queue_index_q[~queue_older_q], queue_index_q[queue_older_q]};
  assign cand_data = {r_data, queue_data_q[~queue_older_q], queue_data_q[queue_older_q]};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pick[m] = 3'd0;
      for (int c = 2; c >= 0; c--) begin
        if (cand_valid[c] & (cand_index[c][0] == m[0]) & ~read_macro[m]) begin
          pick[m] = 3'd0;
          pick[m][c] = 1'b1;
        end
      end
      write_macro[m] = pick[m] != 3'd0;
      write_ctx[m] = 2'd0;
      write_row[m] = 6'd0;
      write_data[m] = '0;
      for (int c = 0; c < 3; c++) begin
        if (pick[m][c]) begin
          write_ctx[m] = cand_ctx[c];
          write_row[m] = cand_index[c][6:1];
          write_data[m] = cand_data[c];
        end
      end
    end
  end

  assign taken = pick[0] | pick[1];
  assign queue_left[0] = queue_valid_q[0] & ~(queue_older_q ? taken[1] : taken[0]);
  assign queue_left[1] = queue_valid_q[1] & ~(queue_older_q ? taken[0] : taken[1]);
  assign in_left = in_valid & ~taken[2];
  assign in_slot = queue_left[0];
  assign overflow = in_left & queue_left[0] & queue_left[1];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      write_count[n] = 2'(write_macro[0] & (write_ctx[0] == 2'(n))) + 2'(write_macro[1] & (write_ctx[1] == 2'(n)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid_q <= 2'b00;
      queue_older_q <= 1'b0;
    end else begin
      queue_valid_q <= queue_left;
      if (in_left) begin
        queue_valid_q[in_slot] <= 1'b1;
        if (queue_left[~in_slot]) begin
          queue_older_q <= ~in_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_left) begin
      queue_ctx_q[in_slot] <= in_ctx;
      queue_index_q[in_slot] <= in_index;
      queue_data_q[in_slot] <= r_data;
    end
  end

  assign stage_full = queue_valid_q == 2'b11;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!overflow) else $error("slot %0d: R beat with no room in the write queue", INDEX);
    end
  end
`endif

  // staging macros, written from the R beats and read by the write phase
  for (genvar i = 0; i < 2; i++) begin : g_stage
    rce_sram_64x256 u_sram (
      .clk(clk),
      .ce(read_macro[i] | write_macro[i]),
      .we(write_macro[i]),
      .addr(read_macro[i] ? w_read_index[6:1] : write_row[i]),
      .wdata(write_data[i]),
      .rdata(stage_rdata[i])
    );
  end

endmodule
