module rce_shifter
  import rce_pkg::*;
#(
  parameter int MOVES = 4,
  localparam int CONTEXTS = 4 * MOVES,
  localparam int CONTEXT_W = $clog2(CONTEXTS),
  localparam int SLOT_W = CONTEXT_W - 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [7:0] cfg_home_beats,

  // write order
  input  logic w_job_valid,
  input  logic [CONTEXT_W-1:0] w_job_ctx,
  output logic w_job_pop,
  output logic w_span_busy,

  // span parameters of the move contexts
  input  logic [CONTEXTS-1:0] ctx_has_span,
  input  logic [CONTEXTS-1:0] ctx_k_first,
  input  logic [CONTEXTS-1:0][6:0] ctx_w0,
  input  logic [CONTEXTS-1:0][6:0] ctx_w1,
  input  logic [CONTEXTS-1:0][1:0] ctx_sd_lo,
  input  logic [CONTEXTS-1:0][1:0] ctx_ne_lo,
  input  logic [CONTEXTS-1:0][1:0] ctx_shift,
  input  logic [CONTEXTS-1:0][6:0] ctx_base,
  input  logic [CONTEXTS-1:0][7:0] ctx_read_beats,

  // staging pools
  output logic w_read_valid,
  output logic [SLOT_W-1:0] w_read_slot,
  output logic [6:0] w_read_index,
  output logic [1:0] w_read_ctx,
  output logic w_read_free,
  input  logic [2*MOVES-1:0][255:0] stage_rdata,
  input  logic [MOVES-1:0] stage_full,

  // new vector from the cache
  output logic update_req,
  output logic [CONTEXT_W-1:0] update_ctx,
  input  logic update_grant,
  input  logic [1:0][255:0] vector_out,
  input  logic [1:0] vector_full,
  output logic vector_taken,
  output logic vector_taken_slot,

  // write data skid buffer
  input  logic w_ready,
  output logic w_push,
  output logic [255:0] w_data,
  output logic [31:0] w_strb,
  output logic w_last,
  output logic [CONTEXT_W-1:0] w_ctx,
  output logic w_vector
);

  // current job
  logic job_q;
  logic [CONTEXT_W-1:0] ctx_q;
  logic [6:0] base_q;
  logic [7:0] beats_q;
  logic span_q;
  logic k_first_q;
  logic [7:0] k_q;
  logic [6:0] w_q;
  logic [6:0] w1_q;
  logic [1:0] sd_lo_q;
  logic [1:0] ne_lo_q;
  logic [1:0] shift_q;
  logic first_q;
  logic [3:0] burst_q;
  logic update_got_q;
  logic slot_q;
  logic next_slot_q;

  // item of this cycle
  logic advance;
  logic prime;
  logic next_valid_q;
  logic next_prime_q;
  logic [SLOT_W-1:0] next_stage_q;
  logic [1:0] next_ctx_q;
  logic [6:0] next_base_q;
  logic job_stall;
  logic span_issue;
  logic vector_issue;
  logic load;
  logic emit;
  logic [1:0] lo;
  logic [1:0] hi;
  logic [3:0] strobe;
  logic home;
  logic [7:0] limit;
  logic [7:0] left;
  logic [3:0] length;
  logic last;
  logic [3:0] burst_next;

  // staging read stage
  logic p1_valid_q;
  logic p1_vector_q;
  logic p1_emit_q;
  logic [SLOT_W:0] p1_macro_q;
  logic [3:0] p1_strobe_q;
  logic p1_last_q;
  logic [CONTEXT_W-1:0] p1_ctx_q;
  logic [1:0] p1_shift_q;
  logic p1_slot_q;

  // shift stage
  logic p2_valid_q;
  logic p2_vector_q;
  logic p2_emit_q;
  logic [3:0] p2_strobe_q;
  logic p2_last_q;
  logic [CONTEXT_W-1:0] p2_ctx_q;
  logic [1:0] p2_shift_q;
  logic p2_slot_q;
  logic [255:0] p2_beat_q;
  logic [255:0] p2_prev_q;
  logic beat_gclk;
  logic [7:0][63:0] pair;
  logic [3:0][63:0] shifted;

  // a staging read waits while its slot's R write queue is full
  assign advance = ~p2_valid_q | ~p2_emit_q | w_ready;
  assign job_stall = stage_full[ctx_q[CONTEXT_W-1:2]];
  assign span_issue = job_q & span_q & advance & ~job_stall;
  assign vector_issue = job_q & ~span_q & update_got_q & vector_full[slot_q] & advance;
  assign load = (~job_q | vector_issue) & w_job_valid;
  assign w_job_pop = load;
  assign w_span_busy = job_q & span_q;

  // The vector beat reads no staging macro, so its cycle primes the funnel with beat 0 of the next
  // job. The next job's fields are taken a cycle ahead, which keeps the order queue's lookup off the
  // path into the staging macros, and hold while that job stays at the head of the queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
    end else begin
      next_valid_q <= w_job_valid & ~load;
    end
  end

  always_ff @(posedge clk) begin
    next_prime_q <= ctx_has_span[w_job_ctx] & ctx_k_first[w_job_ctx];
    next_stage_q <= w_job_ctx[CONTEXT_W-1:2];
    next_ctx_q <= w_job_ctx[1:0];
    next_base_q <= ctx_base[w_job_ctx];
  end

  assign prime = vector_issue & next_valid_q & next_prime_q & ~stage_full[next_stage_q];

  assign update_req = job_q & ~update_got_q;
  assign update_ctx = ctx_q;

  // sectors and burst end of the beat being issued
  assign emit = (k_q != 8'd0) | ~k_first_q;
  assign lo = first_q ? sd_lo_q : 2'd0;
  assign hi = (w_q == w1_q) ? ne_lo_q : 2'd3;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      strobe[i] = (2'(i) >= lo) & (2'(i) <= hi);
    end
  end

  assign home = 8'(w_q) < cfg_home_beats;
  assign limit = (home & (8'(w1_q) >= cfg_home_beats)) ? (cfg_home_beats - 8'd1) : 8'(w1_q);
  assign left = limit - 8'(w_q);
  assign length = (left > 8'd15) ? 4'd15 : left[3:0];

  always_comb begin
    if (burst_q == 4'd0) begin
      last = length == 4'd0;
      burst_next = length;
    end else begin
      last = burst_q == 4'd1;
      burst_next = burst_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_q <= 1'b0;
      span_q <= 1'b0;
      k_q <= 8'd0;
      w_q <= 7'd0;
      first_q <= 1'b0;
      burst_q <= 4'd0;
      update_got_q <= 1'b0;
      slot_q <= 1'b0;
      next_slot_q <= 1'b0;
    end else begin
      if (update_grant) begin
        update_got_q <= 1'b1;
      end
      if (load) begin
        job_q <= 1'b1;
        span_q <= ctx_has_span[w_job_ctx];
        k_q <= prime ? 8'd1 : 8'd0;
        w_q <= ctx_w0[w_job_ctx];
        first_q <= 1'b1;
        burst_q <= 4'd0;
        update_got_q <= 1'b0;
        slot_q <= next_slot_q;
        next_slot_q <= ~next_slot_q;
      end else if (vector_issue) begin
        job_q <= 1'b0;
      end else if (span_issue) begin
        k_q <= k_q + 8'd1;
        if (emit) begin
          w_q <= w_q + 7'd1;
          first_q <= 1'b0;
          burst_q <= burst_next;
          if (w_q == w1_q) begin
            span_q <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_q <= '0;
      base_q <= 7'd0;
      beats_q <= 8'd0;
      k_first_q <= 1'b0;
      w1_q <= 7'd0;
      sd_lo_q <= 2'd0;
      ne_lo_q <= 2'd0;
      shift_q <= 2'd0;
    end else if (load) begin
      ctx_q <= w_job_ctx;
      base_q <= ctx_base[w_job_ctx];
      beats_q <= ctx_read_beats[w_job_ctx];
      k_first_q <= ctx_k_first[w_job_ctx];
      w1_q <= ctx_w1[w_job_ctx];
      sd_lo_q <= ctx_sd_lo[w_job_ctx];
      ne_lo_q <= ctx_ne_lo[w_job_ctx];
      shift_q <= ctx_shift[w_job_ctx];
    end
  end

  // staging read in order from the move's extent, each beat freed as it is read. The last read of a
  // span may lie one beat past the extent, whose sectors the strobes then clear, so it frees nothing.
  assign w_read_valid = span_issue | prime;
  assign w_read_slot = prime ? next_stage_q : ctx_q[CONTEXT_W-1:2];
  assign w_read_index = prime ? next_base_q : (base_q + k_q[6:0]);
  assign w_read_ctx = prime ? next_ctx_q : ctx_q[1:0];
  assign w_read_free = prime | (k_q < beats_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid_q <= 1'b0;
      p1_vector_q <= 1'b0;
      p1_emit_q <= 1'b0;
      p1_macro_q <= '0;
      p1_strobe_q <= 4'd0;
      p1_last_q <= 1'b0;
      p1_ctx_q <= '0;
      p1_shift_q <= 2'd0;
      p1_slot_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p2_vector_q <= 1'b0;
      p2_emit_q <= 1'b0;
      p2_strobe_q <= 4'd0;
      p2_last_q <= 1'b0;
      p2_ctx_q <= '0;
      p2_shift_q <= 2'd0;
      p2_slot_q <= 1'b0;
    end else if (advance) begin
      p1_valid_q <= span_issue | vector_issue;
      p1_vector_q <= vector_issue;
      p1_emit_q <= vector_issue | emit;
      p1_macro_q <= {w_read_slot, w_read_index[0]};
      p1_strobe_q <= vector_issue ? 4'hf : (emit ? strobe : 4'd0);
      p1_last_q <= vector_issue | last;
      p1_ctx_q <= ctx_q;
      p1_shift_q <= vector_issue ? 2'd0 : shift_q;
      p1_slot_q <= slot_q;
      p2_valid_q <= p1_valid_q;
      p2_vector_q <= p1_vector_q;
      p2_emit_q <= p1_emit_q;
      p2_strobe_q <= p1_strobe_q;
      p2_last_q <= p1_last_q;
      p2_ctx_q <= p1_ctx_q;
      p2_shift_q <= p1_shift_q;
      p2_slot_q <= p1_slot_q;
    end
  end

  assign vector_taken = w_push & p2_vector_q;
  assign vector_taken_slot = p2_slot_q;

  rce_clock_gate u_beat_gate (
    .clk(clk),
    .enable(advance & p1_valid_q),
    .test_enable(scan_en),
    .gclk(beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    p2_prev_q <= p2_beat_q;
    p2_beat_q <= stage_rdata[p1_macro_q];
  end

  // funnel shift by the growth in sectors: sector i takes sector i - shift of the pair {beat, prev}
  assign pair = {p2_beat_q, p2_prev_q};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      unique case (p2_shift_q)
        2'd0: shifted[i] = pair[4 + i];
        2'd1: shifted[i] = pair[3 + i];
        2'd2: shifted[i] = pair[2 + i];
        default: shifted[i] = pair[1 + i];
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      w_data[64*i +: 64] = p2_vector_q ? vector_out[p2_slot_q][64*i +: 64] : (shifted[i] & {64{p2_strobe_q[i]}});
      w_strb[8*i +: 8] = {8{p2_strobe_q[i]}};
    end
  end

  assign w_push = p2_valid_q & p2_emit_q & w_ready;
  assign w_last = p2_last_q;
  assign w_ctx = p2_ctx_q;
  assign w_vector = p2_vector_q;

endmodule
