module rce_hazard #(
  parameter int MOVES = 4,
  localparam int ENTRIES = 4 * MOVES,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               hz_rd_valid,
  input  logic [39:0]        hz_rd_addr,
  output logic               hz_rd_block,
  input  logic               hz_wr_valid,
  input  logic [39:0]        hz_wr_addr,
  output logic               hz_wr_block,

  input  logic               win_take,
  input  logic [ENTRY_W-1:0] win_take_ctx,
  input  logic               win_home_en,
  input  logic [27:0]        win_home_frame,
  input  logic [6:0]         win_home_lo,
  input  logic [6:0]         win_home_hi,
  input  logic               win_ovf_en,
  input  logic [27:0]        win_ovf_frame,
  input  logic [6:0]         win_ovf_lo,
  input  logic [6:0]         win_ovf_hi,

  // vector write's W handshake, and the end of every move
  input  logic [ENTRIES-1:0] vector_written,
  input  logic [ENTRIES-1:0] ended
);

  // one entry a move context, with the home frame and the overflow chunk
  logic [ENTRIES-1:0] home_en;
  logic [27:0]        home_frame [ENTRIES];
  logic [6:0]         home_lo [ENTRIES];
  logic [6:0]         home_hi [ENTRIES];
  logic [ENTRIES-1:0] ovf_en;
  logic [27:0]        ovf_frame [ENTRIES];
  logic [6:0]         ovf_lo [ENTRIES];
  logic [6:0]         ovf_hi [ENTRIES];
  logic [ENTRIES-1:0] release_entry;

  // release rule
  assign release_entry = vector_written | ended;

  always_ff @(posedge clk) begin
    if (rst) begin
      home_en <= '0;
      ovf_en <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (win_take && (win_take_ctx == ENTRY_W'(e))) begin
          home_en[e] <= win_home_en;
          ovf_en[e] <= win_ovf_en;
        end else if (release_entry[e]) begin
          home_en[e] <= 1'b0;
          ovf_en[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (win_take && (win_take_ctx == ENTRY_W'(e))) begin
        home_frame[e] <= win_home_frame;
        home_lo[e] <= win_home_lo;
        home_hi[e] <= win_home_hi;
        ovf_frame[e] <= win_ovf_frame;
        ovf_lo[e] <= win_ovf_lo;
        ovf_hi[e] <= win_ovf_hi;
      end
    end
  end

  // lookup port registers, index 0 read and 1 write
  logic [1:0]  look_valid;
  logic [27:0] look_frame [2];
  logic [5:0]  look_block [2];
  logic        look_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= '0;
      look_frame[0] <= '0;
      look_frame[1] <= '0;
      look_block[0] <= '0;
      look_block[1] <= '0;
      look_in_reset <= 1'b1;
    end else begin
      look_valid <= {hz_wr_valid, hz_rd_valid};
      look_frame[0] <= hz_rd_addr[39:12];
      look_frame[1] <= hz_wr_addr[39:12];
      look_block[0] <= hz_rd_addr[11:6];
      look_block[1] <= hz_wr_addr[11:6];
      look_in_reset <= 1'b0;
    end
  end

  // compare against both frames of every entry and of the entry being taken
  logic [1:0] conflict;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [ENTRIES-1:0] home_hit;
    logic [ENTRIES-1:0] ovf_hit;
    logic [6:0]         block;
    logic               take_home_hit;
    logic               take_ovf_hit;

    assign block = {1'b0, look_block[p]};

    // Bounds are compared as numbers: this runs beside the frame equality and was
    // both faster and half the size of a decoded block mask per entry.
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign home_hit[e] = home_en[e] && (home_frame[e] == look_frame[p]) && (block >= home_lo[e]) && (block < home_hi[e]);
      assign ovf_hit[e] = ovf_en[e] && (ovf_frame[e] == look_frame[p]) && (block >= ovf_lo[e]) && (block < ovf_hi[e]);
    end

    assign take_home_hit = win_take && win_home_en && (win_home_frame == look_frame[p]) && (block >= win_home_lo) && (block < win_home_hi);
    assign take_ovf_hit = win_take && win_ovf_en && (win_ovf_frame == look_frame[p]) && (block >= win_ovf_lo) && (block < win_ovf_hi);
    assign conflict[p] = look_valid[p] && (|home_hit || |ovf_hit || take_home_hit || take_ovf_hit);
  end

  // answers, 1 in reset and for a lookup sampled in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      hz_rd_block <= 1'b1;
      hz_wr_block <= 1'b1;
    end else begin
      hz_rd_block <= look_in_reset || conflict[0];
      hz_wr_block <= look_in_reset || conflict[1];
    end
  end

endmodule
