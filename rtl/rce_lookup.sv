module rce_lookup
  import rce_pkg::*;
#(
  parameter int MOVES = 4,
  localparam int CONTEXTS = 4 * MOVES,
  localparam int CONTEXT_W = $clog2(CONTEXTS),
  localparam int ID_W = $clog2(CONTEXTS + LOOKUPS),
  localparam int LOOKUP_W = $clog2(LOOKUPS)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // configuration
  input  logic [7:0] cfg_home_beats,

  // dispatch
  input  logic [LOOKUPS-1:0] dispatch_select,
  input  logic [27:0] dispatch_page,
  input  logic [5:0] dispatch_line,
  input  logic [3:0] dispatch_new,
  input  logic [3:0] dispatch_old,
  input  logic [7:0] dispatch_id,
  input  logic dispatch_invalidate,
  input  logic dispatch_bad,

  // size-vector cache
  output logic [LOOKUPS-1:0] lookup_req,
  input  logic [LOOKUPS-1:0] lookup_grant,
  output logic [LOOKUPS-1:0] tagw_req,
  output logic [LOOKUPS-1:0] tagw_valid,
  output logic [LOOKUPS-1:0] tagw_busy,
  output logic [LOOKUPS-1:0][27:0] tagw_page,
  output logic [LOOKUPS-1:0] tagw_way,
  output logic [LOOKUPS-1:0][11:0] tagw_ovf,
  input  logic [LOOKUPS-1:0] tagw_grant,
  input  logic result_valid,
  input  logic [LOOKUP_W-1:0] result_ctx,
  input  logic [1:0] result_kind,
  input  logic [1:0] result_status,
  input  logic result_way,
  input  logic [11:0] result_ovf,
  input  logic [27:0] result_ovf_frame,
  input  logic [33:0] result_meta_block,
  input  logic set_event_valid,
  input  logic [7:0] set_event_set,
  output logic [LOOKUPS-1:0] fill_beat,
  output logic [LOOKUPS-1:0][27:0] look_page,
  output logic [LOOKUPS-1:0][5:0] look_line,
  output logic [LOOKUPS-1:0][3:0] look_new,
  output logic [LOOKUPS-1:0][3:0] look_old,
  output logic [LOOKUPS-1:0] look_invalidate,
  output logic [LOOKUPS-1:0] look_way,

  // offsets
  input  logic ofs_valid,
  input  logic [LOOKUP_W-1:0] ofs_ctx,
  input  logic [9:0] ofs_start,
  input  logic [9:0] ofs_end,
  input  logic [9:0] ofs_new_end,
  input  logic [3:0] ofs_growth,
  input  logic ofs_home_en,
  input  logic [6:0] ofs_home_lo,
  input  logic [6:0] ofs_home_hi,
  input  logic ofs_ovf_en,
  input  logic [6:0] ofs_ovf_lo,
  input  logic [6:0] ofs_ovf_hi,

  // fill reads
  output logic [LOOKUPS-1:0] fill_req,
  output logic [LOOKUPS-1:0][39:0] fill_addr,
  input  logic [LOOKUPS-1:0] fill_grant,
  input  logic r_valid,
  input  logic [ID_W-1:0] r_id,
  input  logic [1:0] r_resp,
  input  logic r_codes_ok,
  input  logic r_reserved_ok,
  input  logic [11:0] r_ovf,

  // completion of requests that end here
  output logic [LOOKUPS-1:0] cpl_req,
  output logic [LOOKUPS-1:0][1:0] cpl_status,
  output logic [LOOKUPS-1:0][7:0] cpl_id,
  output logic [LOOKUPS-1:0] cpl_grow,
  output logic [LOOKUPS-1:0][27:0] cpl_page,
  input  logic [LOOKUPS-1:0] cpl_grant,

  // binding to a move context
  input  logic [CONTEXTS-1:0] move_free,
  input  logic [MOVES-1:0][7:0] slot_space,
  output logic [LOOKUPS-1:0] bind_lookup,
  output logic [CONTEXTS-1:0] bind_select,
  output logic [27:0] bind_page,
  output logic [7:0] bind_id,
  output logic [5:0] bind_line,
  output logic [3:0] bind_new,
  output logic bind_way,
  output logic [11:0] bind_ovf,
  output logic bind_has_span,
  output logic [6:0] bind_read_first,
  output logic [6:0] bind_read_last,
  output logic [7:0] bind_home_last,
  output logic [7:0] bind_read_beats,
  output logic bind_k_first,
  output logic [6:0] bind_w0,
  output logic [6:0] bind_w1,
  output logic [1:0] bind_sd_lo,
  output logic [1:0] bind_ne_lo,
  output logic [1:0] bind_shift,

  // hazard entry, taken in the cycle after the bind
  output logic take_valid,
  output logic [CONTEXT_W-1:0] take_ctx,
  output logic take_home_en,
  output logic [27:0] take_home_frame,
  output logic [6:0] take_home_lo,
  output logic [6:0] take_home_hi,
  output logic take_ovf_en,
  output logic [27:0] take_ovf_frame,
  output logic [6:0] take_ovf_lo,
  output logic [6:0] take_ovf_hi
);

  logic [LOOKUPS-1:0] ready;
  logic [LOOKUPS-1:0][7:0] ctx_id;
  logic [LOOKUPS-1:0][11:0] ctx_ovf;
  logic [LOOKUPS-1:0][27:0] ctx_ovf_frame;
  logic [LOOKUPS-1:0] ctx_has_span;
  logic [LOOKUPS-1:0][6:0] ctx_read_first;
  logic [LOOKUPS-1:0][6:0] ctx_read_last;
  logic [LOOKUPS-1:0][7:0] ctx_home_last;
  logic [LOOKUPS-1:0][7:0] ctx_read_beats;
  logic [LOOKUPS-1:0] ctx_k_first;
  logic [LOOKUPS-1:0][6:0] ctx_w0;
  logic [LOOKUPS-1:0][6:0] ctx_w1;
  logic [LOOKUPS-1:0][1:0] ctx_sd_lo;
  logic [LOOKUPS-1:0][1:0] ctx_ne_lo;
  logic [LOOKUPS-1:0][1:0] ctx_shift;
  logic [LOOKUPS-1:0] ctx_home_en;
  logic [LOOKUPS-1:0][6:0] ctx_home_lo;
  logic [LOOKUPS-1:0][6:0] ctx_home_hi;
  logic [LOOKUPS-1:0] ctx_ovf_en;
  logic [LOOKUPS-1:0][6:0] ctx_ovf_lo;
  logic [LOOKUPS-1:0][6:0] ctx_ovf_hi;

  for (genvar x = 0; x < LOOKUPS; x++) begin : g_context
    localparam logic [ID_W-1:0] ID = ID_W'(CONTEXTS + x);
    localparam logic [LOOKUP_W-1:0] NUMBER = LOOKUP_W'(x);

    look_phase_t phase_q;

    logic dispatch_hit;
    logic result_hit;
    logic offsets_hit;
    logic beat_hit;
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

    // offsets and windows
    logic [9:0] start_q;
    logic [9:0] end_q;
    logic [8:0] new_end_q;
    logic [3:0] growth_q;
    logic home_en_q;
    logic [6:0] home_lo_q;
    logic [6:0] home_hi_q;
    logic ovf_en_q;
    logic [6:0] ovf_lo_q;
    logic [6:0] ovf_hi_q;

    // span parameters
    logic [8:0] shifted_start_q;
    logic [8:0] new_last_q;
    logic has_span_q;
    logic [6:0] read_last_q;
    logic [7:0] home_last_q;
    logic [7:0] read_beats_q;
    logic k_first_q;
    logic [6:0] w0_q;
    logic [6:0] w1_q;

    // fill
    logic beat_one_q;
    logic fill_ok_q;
    logic [1:0] status_q;

    logic request_gclk;
    logic result_gclk;
    logic offsets_gclk;
    logic params_gclk;

    assign dispatch_hit = dispatch_select[x];
    assign result_hit = result_valid & (result_ctx == NUMBER) & (phase_q == LOOK_RESULT);
    assign offsets_hit = ofs_valid & (ofs_ctx == NUMBER) & (phase_q == LOOK_OFFSETS);
    assign beat_hit = r_valid & (r_id == ID) & (phase_q == LOOK_FILL_R);
    assign set_hit = set_event_valid & (set_event_set == page_q[7:0]);

    assign fill_beat[x] = beat_hit & ~beat_one_q;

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
      end else if (beat_hit & beat_one_q) begin
        ovf_q <= r_ovf;
      end
    end

    // offsets and windows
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
      home_en_q <= ofs_home_en;
      home_lo_q <= ofs_home_lo;
      home_hi_q <= ofs_home_hi;
      ovf_en_q <= ofs_ovf_en;
      ovf_lo_q <= ofs_ovf_lo;
      ovf_hi_q <= ofs_ovf_hi;
    end

    // span parameters in two steps, the first ready after PARAMS and the second after SIZE
    rce_clock_gate u_params_gate (
      .clk(clk),
      .enable((phase_q == LOOK_PARAMS) | (phase_q == LOOK_SIZE)),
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
      k_first_q <= (3'(start_q[1:0]) + 3'(growth_q[1:0])) >= 3'd4;
      w0_q <= shifted_start_q[8:2];
      w1_q <= new_last_q[8:2];
    end

    // lookup sequence
    always_ff @(posedge clk) begin
      if (rst) begin
        phase_q <= LOOK_IDLE;
        beat_one_q <= 1'b0;
        fill_ok_q <= 1'b0;
        status_q <= STATUS_OK;
      end else begin
        unique case (phase_q)
          LOOK_IDLE: begin
            if (dispatch_hit) begin
              status_q <= dispatch_bad ? STATUS_REQUEST : STATUS_OK;
              phase_q <= dispatch_bad ? LOOK_COMPLETE : LOOK_LOOKUP;
            end
          end
          LOOK_LOOKUP: begin
            if (lookup_grant[x]) begin
              phase_q <= LOOK_RESULT;
            end
          end
          LOOK_RESULT: begin
            if (result_hit) begin
              unique case (result_kind)
                LOOKUP_DONE: begin
                  status_q <= result_status;
                  phase_q <= LOOK_COMPLETE;
                end
                LOOKUP_MISS: begin
                  phase_q <= LOOK_FILL_AR;
                end
                LOOKUP_WAIT: begin
                  phase_q <= LOOK_WAIT_SET;
                end
                default: begin
                  phase_q <= LOOK_OFFSETS;
                end
              endcase
            end
          end
          LOOK_WAIT_SET: begin
            if (set_hit) begin
              phase_q <= LOOK_LOOKUP;
            end
          end
          LOOK_FILL_AR: begin
            if (fill_grant[x]) begin
              beat_one_q <= 1'b0;
              fill_ok_q <= 1'b1;
              phase_q <= LOOK_FILL_R;
            end
          end
          LOOK_FILL_R: begin
            if (beat_hit) begin
              beat_one_q <= 1'b1;
              if (~beat_one_q) begin
                fill_ok_q <= fill_ok_q & (r_resp == 2'b00) & r_codes_ok;
              end else begin
                fill_ok_q <= fill_ok_q & (r_resp == 2'b00) & r_reserved_ok;
                phase_q <= LOOK_FILL_TAG;
              end
            end
          end
          LOOK_FILL_TAG: begin
            if (tagw_grant[x]) begin
              status_q <= fill_ok_q ? STATUS_OK : STATUS_RECORD;
              phase_q <= fill_ok_q ? LOOK_LOOKUP : LOOK_COMPLETE;
            end
          end
          LOOK_OFFSETS: begin
            if (offsets_hit) begin
              phase_q <= LOOK_PARAMS;
            end
          end
          LOOK_PARAMS: begin
            phase_q <= LOOK_SIZE;
          end
          LOOK_SIZE: begin
            phase_q <= LOOK_READY;
          end
          LOOK_READY: begin
            if (bind_lookup[x]) begin
              phase_q <= LOOK_IDLE;
            end
          end
          LOOK_COMPLETE: begin
            if (cpl_grant[x]) begin
              phase_q <= LOOK_IDLE;
            end
          end
          default: begin
            phase_q <= LOOK_IDLE;
          end
        endcase
      end
    end

    // outputs
    assign look_page[x] = page_q;
    assign look_line[x] = line_q;
    assign look_new[x] = new_q;
    assign look_old[x] = old_q;
    assign look_invalidate[x] = invalidate_q;
    assign look_way[x] = way_q;

    assign lookup_req[x] = phase_q == LOOK_LOOKUP;
    assign tagw_req[x] = phase_q == LOOK_FILL_TAG;
    assign tagw_valid[x] = fill_ok_q;
    assign tagw_busy[x] = fill_ok_q;
    assign tagw_page[x] = page_q;
    assign tagw_way[x] = way_q;
    assign tagw_ovf[x] = ovf_q;

    assign fill_req[x] = phase_q == LOOK_FILL_AR;
    assign fill_addr[x] = {meta_block_q, 6'd0};

    assign cpl_req[x] = phase_q == LOOK_COMPLETE;
    assign cpl_status[x] = status_q;
    assign cpl_id[x] = id_q;
    assign cpl_grow[x] = ~invalidate_q & ~bad_q;
    assign cpl_page[x] = page_q;

    assign ready[x] = phase_q == LOOK_READY;
    assign ctx_id[x] = id_q;
    assign ctx_ovf[x] = ovf_q;
    assign ctx_ovf_frame[x] = ovf_frame_q;
    assign ctx_has_span[x] = has_span_q;
    assign ctx_read_first[x] = start_q[8:2];
    assign ctx_read_last[x] = read_last_q;
    assign ctx_home_last[x] = home_last_q;
    assign ctx_read_beats[x] = read_beats_q;
    assign ctx_k_first[x] = k_first_q;
    assign ctx_w0[x] = w0_q;
    assign ctx_w1[x] = w1_q;
    assign ctx_sd_lo[x] = shifted_start_q[1:0];
    assign ctx_ne_lo[x] = new_last_q[1:0];
    assign ctx_shift[x] = growth_q[1:0];
    assign ctx_home_en[x] = home_en_q;
    assign ctx_home_lo[x] = home_lo_q;
    assign ctx_home_hi[x] = home_hi_q;
    assign ctx_ovf_en[x] = ovf_en_q;
    assign ctx_ovf_lo[x] = ovf_lo_q;
    assign ctx_ovf_hi[x] = ovf_hi_q;
  end

  // a ready lookup context, in turn after the last one bound
  logic ready_any;
  logic [LOOKUP_W-1:0] ready_index;
  logic [LOOKUP_W-1:0] bind_rr_q;

  always_comb begin
    ready_any = 1'b0;
    ready_index = '0;
    for (int n = LOOKUPS - 1; n >= 0; n--) begin
      if (ready[n]) begin
        ready_any = 1'b1;
        ready_index = LOOKUP_W'(n);
      end
    end
    for (int n = LOOKUPS - 1; n >= 0; n--) begin
      if (ready[n] & (LOOKUP_W'(n) > bind_rr_q)) begin
        ready_index = LOOKUP_W'(n);
      end
    end
  end

  // the slot with a free move context and the most free staging beats, then its lowest free context
  logic slot_found;
  logic bind_valid;
  logic [CONTEXT_W-3:0] slot_index;
  logic [7:0] slot_best;
  logic [1:0] free_index;

  always_comb begin
    slot_found = 1'b0;
    slot_index = '0;
    slot_best = 8'd0;
    for (int s = 0; s < MOVES; s++) begin
      if ((move_free[4*s +: 4] != 4'd0) & (~slot_found | (slot_space[s] > slot_best))) begin
        slot_found = 1'b1;
        slot_index = (CONTEXT_W-2)'(s);
        slot_best = slot_space[s];
      end
    end
    free_index = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (move_free[{slot_index, 2'(n)}]) begin
        free_index = 2'(n);
      end
    end
  end

  assign bind_valid = ready_any & slot_found;

  always_comb begin
    bind_lookup = '0;
    bind_select = '0;
    if (bind_valid) begin
      bind_lookup[ready_index] = 1'b1;
      bind_select[{slot_index, free_index}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bind_rr_q <= '0;
    end else if (bind_valid) begin
      bind_rr_q <= ready_index;
    end
  end

  assign bind_page = look_page[ready_index];
  assign bind_id = ctx_id[ready_index];
  assign bind_line = look_line[ready_index];
  assign bind_new = look_new[ready_index];
  assign bind_way = look_way[ready_index];
  assign bind_ovf = ctx_ovf[ready_index];
  assign bind_has_span = ctx_has_span[ready_index];
  assign bind_read_first = ctx_read_first[ready_index];
  assign bind_read_last = ctx_read_last[ready_index];
  assign bind_home_last = ctx_home_last[ready_index];
  assign bind_read_beats = ctx_read_beats[ready_index];
  assign bind_k_first = ctx_k_first[ready_index];
  assign bind_w0 = ctx_w0[ready_index];
  assign bind_w1 = ctx_w1[ready_index];
  assign bind_sd_lo = ctx_sd_lo[ready_index];
  assign bind_ne_lo = ctx_ne_lo[ready_index];
  assign bind_shift = ctx_shift[ready_index];

  // hazard entry of the bound context
  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= bind_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bind_valid) begin
      take_ctx <= {slot_index, free_index};
      take_home_en <= ctx_home_en[ready_index];
      take_home_frame <= look_page[ready_index];
      take_home_lo <= ctx_home_lo[ready_index];
      take_home_hi <= ctx_home_hi[ready_index];
      take_ovf_en <= ctx_ovf_en[ready_index];
      take_ovf_frame <= ctx_ovf_frame[ready_index];
      take_ovf_lo <= ctx_ovf_lo[ready_index];
      take_ovf_hi <= ctx_ovf_hi[ready_index];
    end
  end

endmodule
