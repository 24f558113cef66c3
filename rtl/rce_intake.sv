module rce_intake
  import rce_pkg::*;
#(
  parameter int MOVES = 4,
  localparam int CONTEXTS = 4 * MOVES,
  localparam int ENDS = LOOKUPS + CONTEXTS,
  localparam int DEPTH = 8,
  localparam int ACKS = 8
) (
  input  logic clk,
  input  logic rst,

  // compressor ports
  input  logic req_valid,
  output logic req_ready,
  input  logic [95:0] req_data,
  input  logic req_written_valid,
  input  logic [7:0] req_written_id,
  output logic cpl_valid,
  output logic [7:0] cpl_id,
  output logic [1:0] cpl_status,

  // engine state
  input  logic accept_enable,
  input  logic cfg_hold,
  output logic queue_empty,
  output logic drained,
  output logic cpl_ok,
  output logic cpl_fail,

  // dispatch to a lookup context
  output logic [LOOKUPS-1:0] dispatch_select,
  output logic [27:0] dispatch_page,
  output logic [5:0] dispatch_line,
  output logic [3:0] dispatch_new,
  output logic [3:0] dispatch_old,
  output logic [7:0] dispatch_id,
  output logic dispatch_invalidate,
  output logic dispatch_bad,

  // pages of the lookup and move contexts, and the binds between them
  input  logic [LOOKUPS-1:0][27:0] look_page,
  input  logic [CONTEXTS-1:0][27:0] move_page,
  input  logic [LOOKUPS-1:0] bind_lookup,
  input  logic [CONTEXTS-1:0] bind_select,

  // completion requests, of the lookup contexts then the move contexts
  input  logic [ENDS-1:0] cpl_req,
  input  logic [ENDS-1:0][1:0] cpl_req_status,
  input  logic [ENDS-1:0][7:0] cpl_req_id,
  input  logic [ENDS-1:0] cpl_req_grow,
  input  logic [ENDS-1:0][27:0] cpl_req_page,
  output logic [ENDS-1:0] cpl_grant
);

  // port registers
  logic in_valid_q;
  logic [95:0] in_data_q;
  logic written_valid_q;
  logic [7:0] written_id_q;
  logic accept;

  // queue entries
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0][27:0] page_q;
  logic [DEPTH-1:0][5:0] line_q;
  logic [DEPTH-1:0][3:0] new_q;
  logic [DEPTH-1:0][3:0] old_q;
  logic [DEPTH-1:0][7:0] id_q;
  logic [DEPTH-1:0] invalidate_q;
  logic [DEPTH-1:0] bad_q;
  logic [DEPTH-1:0] grow_entry_q;
  logic [DEPTH-1:0][DEPTH-1:0] older_q;

  // what each entry waits for: older entries, contexts and acknowledges of its page
  logic [DEPTH-1:0][DEPTH-1:0] wait_entry_q;
  logic [DEPTH-1:0][LOOKUPS-1:0] wait_look_q;
  logic [DEPTH-1:0][CONTEXTS-1:0] wait_move_q;
  logic [DEPTH-1:0][ACKS-1:0] wait_ack_q;
  logic [DEPTH-1:0] clear_q;

  // contexts and acknowledge table
  logic [LOOKUPS-1:0] look_active_q;
  logic [CONTEXTS-1:0] move_active_q;
  logic [LOOKUPS-1:0] look_done;
  logic [CONTEXTS-1:0] move_done;
  logic [ACKS-1:0] ack_valid_q;
  logic [ACKS-1:0][7:0] ack_id_q;
  logic [ACKS-1:0][27:0] ack_page_q;
  logic ack_full;

  // incoming request
  logic [27:0] in_page;
  logic [1:0] in_op;
  logic [3:0] in_new;
  logic [3:0] in_old;
  logic in_bad;
  logic in_grow;
  logic [DEPTH-1:0] in_same_entry;
  logic [LOOKUPS-1:0] in_same_look;
  logic [CONTEXTS-1:0] in_same_move;
  logic [ACKS-1:0] in_same_ack;
  logic [$clog2(DEPTH)-1:0] in_slot;

  // dispatch
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] oldest;
  logic pick_found;
  logic [LOOKUPS-1:0] free_onehot;
  logic free_found;
  logic dispatch;
  logic [DEPTH-1:0] dispatch_entry;
  logic [LOOKUPS-1:0] dispatch_onehot;

  // completion
  logic cpl_any;
  logic [ENDS-1:0] cpl_ready;
  logic [ENDS-1:0] cpl_onehot;
  logic cpl_awaits;
  logic [7:0] cpl_selected_id;
  logic [1:0] cpl_selected_status;
  logic [ACKS-1:0] ack_slot;
  logic [27:0] cpl_page;
  logic [ACKS-1:0] ack_alloc;
  logic [ACKS-1:0] ack_free;
  logic [3:0] used_next;
  logic [3:0] used;
  logic ready_q;

  assign accept = req_valid & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      written_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
      written_valid_q <= req_written_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= req_data;
    written_id_q <= req_written_id;
  end

  // request checks that need no vector
  assign in_page = in_data_q[REQ_PAGE_LSB +: 28];
  assign in_new = in_data_q[REQ_NEW_LSB +: 4];
  assign in_old = in_data_q[REQ_OLD_LSB +: 4];
  assign in_op = in_data_q[REQ_OP_LSB +: 2];
  assign in_bad = (in_data_q[95:REQ_RSVD_LSB] != '0) | (in_op[1]) | ((in_op == OP_GROW) & ((in_new > 4'd8) | (in_new <= in_old)));
  assign in_grow = (in_op == OP_GROW) & ~in_bad;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      in_same_entry[e] = valid_q[e] & (page_q[e] == in_page);
    end
    for (int c = 0; c < LOOKUPS; c++) begin
      in_same_look[c] = look_active_q[c] & (look_page[c] == in_page);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      in_same_move[c] = move_active_q[c] & (move_page[c] == in_page);
    end
    for (int a = 0; a < ACKS; a++) begin
      in_same_ack[a] = ack_valid_q[a] & (ack_page_q[a] == in_page);
    end
  end

  always_comb begin
    in_slot = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (~valid_q[e]) begin
        in_slot = ($clog2(DEPTH))'(e);
      end
    end
  end

  // oldest entry whose page is free
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      eligible[e] = valid_q[e] & clear_q[e] & (~grow_entry_q[e] | ~ack_full);
    end
    for (int e = 0; e < DEPTH; e++) begin
      oldest[e] = eligible[e];
      for (int f = 0; f < DEPTH; f++) begin
        if ((f != e) & eligible[f] & older_q[f][e]) begin
          oldest[e] = 1'b0;
        end
      end
    end
    pick_found = |oldest;
    free_found = ~&look_active_q;
    for (int c = 0; c < LOOKUPS; c++) begin
      free_onehot[c] = ~look_active_q[c];
      for (int b = 0; b < c; b++) begin
        if (~look_active_q[b]) begin
          free_onehot[c] = 1'b0;
        end
      end
    end
  end

  // the oldest eligible entry is unique, so its one-hot vector selects the fields
  assign dispatch = pick_found & free_found & ~cfg_hold;
  assign dispatch_entry = oldest & {DEPTH{dispatch}};
  assign dispatch_onehot = free_onehot & {LOOKUPS{dispatch}};
  assign dispatch_select = dispatch_onehot;

  always_comb begin
    dispatch_page = '0;
    dispatch_line = '0;
    dispatch_new = '0;
    dispatch_old = '0;
    dispatch_id = '0;
    dispatch_invalidate = 1'b0;
    dispatch_bad = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (oldest[e]) begin
        dispatch_page = dispatch_page | page_q[e];
        dispatch_line = dispatch_line | line_q[e];
        dispatch_new = dispatch_new | new_q[e];
        dispatch_old = dispatch_old | old_q[e];
        dispatch_id = dispatch_id | id_q[e];
        dispatch_invalidate = dispatch_invalidate | invalidate_q[e];
        dispatch_bad = dispatch_bad | bad_q[e];
      end
    end
  end

  // Completion, one a cycle. A grow is dispatched only while the acknowledge table has room, but
  // up to 4 x MOVES grows can be in flight, so an OK grow waits here while the table is full.
  assign ack_full = &ack_valid_q;

  always_comb begin
    for (int c = 0; c < ENDS; c++) begin
      cpl_ready[c] = cpl_req[c] & ~(ack_full & cpl_req_grow[c] & (cpl_req_status[c] == STATUS_OK));
    end
    for (int c = 0; c < ENDS; c++) begin
      cpl_onehot[c] = cpl_ready[c];
      for (int b = 0; b < c; b++) begin
        if (cpl_ready[b]) begin
          cpl_onehot[c] = 1'b0;
        end
      end
    end
    cpl_any = |cpl_ready;
    cpl_awaits = 1'b0;
    cpl_page = '0;
    cpl_selected_id = '0;
    cpl_selected_status = '0;
    for (int c = 0; c < ENDS; c++) begin
      if (cpl_onehot[c]) begin
        cpl_awaits = cpl_awaits | (cpl_req_grow[c] & (cpl_req_status[c] == STATUS_OK));
        cpl_page = cpl_page | cpl_req_page[c];
        cpl_selected_id = cpl_selected_id | cpl_req_id[c];
        cpl_selected_status = cpl_selected_status | cpl_req_status[c];
      end
    end
  end

  assign cpl_grant = cpl_onehot;
  assign look_done = cpl_onehot[LOOKUPS-1:0];
  assign move_done = cpl_onehot[ENDS-1:LOOKUPS];

  always_comb begin
    for (int a = 0; a < ACKS; a++) begin
      ack_slot[a] = ~ack_valid_q[a];
      for (int b = 0; b < a; b++) begin
        if (~ack_valid_q[b]) begin
          ack_slot[a] = 1'b0;
        end
      end
    end
    ack_alloc = ack_slot & {ACKS{cpl_awaits}};
    for (int a = 0; a < ACKS; a++) begin
      ack_free[a] = written_valid_q & ack_valid_q[a] & (ack_id_q[a] == written_id_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      cpl_id <= 8'd0;
      cpl_status <= 2'd0;
      cpl_ok <= 1'b0;
      cpl_fail <= 1'b0;
    end else begin
      cpl_valid <= cpl_any;
      cpl_ok <= cpl_any & (cpl_selected_status == STATUS_OK);
      cpl_fail <= cpl_any & (cpl_selected_status != STATUS_OK);
      if (cpl_any) begin
        cpl_id <= cpl_selected_id;
        cpl_status <= cpl_selected_status;
      end
    end
  end

  // contexts in flight and the acknowledge table
  always_ff @(posedge clk) begin
    if (rst) begin
      look_active_q <= '0;
      move_active_q <= '0;
      ack_valid_q <= '0;
    end else begin
      look_active_q <= (look_active_q & ~look_done & ~bind_lookup) | dispatch_onehot;
      move_active_q <= (move_active_q & ~move_done) | bind_select;
      ack_valid_q <= (ack_valid_q & ~ack_free) | ack_alloc;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ACKS; a++) begin
      if (ack_alloc[a]) begin
        ack_id_q[a] <= cpl_selected_id;
        ack_page_q[a] <= cpl_page;
      end
    end
  end

  // queue entries
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (dispatch_entry[e]) begin
          valid_q[e] <= 1'b0;
        end
      end
      if (in_valid_q) begin
        valid_q[in_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      page_q[in_slot] <= in_page;
      line_q[in_slot] <= in_data_q[REQ_LINE_LSB +: 6];
      new_q[in_slot] <= in_new;
      old_q[in_slot] <= in_old;
      id_q[in_slot] <= in_data_q[REQ_ID_LSB +: 8];
      invalidate_q[in_slot] <= in_op == OP_INVALIDATE;
      bad_q[in_slot] <= in_bad;
      grow_entry_q[in_slot] <= in_grow;
    end
  end

  // age and wait masks, in which a dispatch, a bind and an awaited completion move an entry's
  // wait to the lookup context, the move context or the acknowledge entry in the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      older_q <= '0;
      wait_entry_q <= '0;
      wait_look_q <= '0;
      wait_move_q <= '0;
      wait_ack_q <= '0;
      clear_q <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        logic [DEPTH-1:0] entry_wait;
        logic [LOOKUPS-1:0] look_wait;
        logic [CONTEXTS-1:0] move_wait;
        logic [ACKS-1:0] ack_wait;
        if (in_valid_q & (in_slot == ($clog2(DEPTH))'(e))) begin
          entry_wait = in_same_entry;
          look_wait = in_same_look;
          move_wait = in_same_move;
          ack_wait = in_same_ack;
          for (int f = 0; f < DEPTH; f++) begin
            older_q[f][e] <= valid_q[f] & ~dispatch_entry[f];
            older_q[e][f] <= 1'b0;
          end
        end else begin
          entry_wait = wait_entry_q[e];
          look_wait = wait_look_q[e];
          move_wait = wait_move_q[e];
          ack_wait = wait_ack_q[e];
        end
        if ((look_wait & bind_lookup) != '0) begin
          move_wait = move_wait | bind_select;
        end
        look_wait = look_wait & ~bind_lookup;
        if ((entry_wait & dispatch_entry) != '0) begin
          look_wait = look_wait | dispatch_onehot;
        end
        entry_wait = entry_wait & ~dispatch_entry;
        if (cpl_awaits & (((look_wait & look_done) != '0) | ((move_wait & move_done) != '0))) begin
          ack_wait = ack_wait | ack_alloc;
        end
        look_wait = look_wait & ~look_done;
        move_wait = move_wait & ~move_done;
        ack_wait = ack_wait & ~ack_free;
        wait_entry_q[e] <= entry_wait;
        wait_look_q[e] <= look_wait;
        wait_move_q[e] <= move_wait;
        wait_ack_q[e] <= ack_wait;
        clear_q[e] <= (entry_wait == '0) & (look_wait == '0) & (move_wait == '0) & (ack_wait == '0);
      end
    end
  end

  // queue space counts the request held in the port register
  always_comb begin
    used = 4'd0;
    for (int e = 0; e < DEPTH; e++) begin
      used = used + 4'(valid_q[e]);
    end
    used_next = used + 4'(in_valid_q) - 4'(dispatch);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & (used_next + 4'(accept) < 4'(DEPTH));
    end
  end

  // The reset is asserted asynchronously, so the ready is masked until the
  // register takes it at the next edge, and no request is taken in reset.
  assign req_ready = ready_q & ~rst;

  assign queue_empty = (valid_q == '0) & ~in_valid_q;
  assign drained = (look_active_q == '0) & (move_active_q == '0);

endmodule
