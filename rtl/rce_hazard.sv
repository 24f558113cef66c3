module rce_hazard #(
  parameter int MOVES = 4,
  localparam int CTX = 2 * MOVES,
  localparam int CTX_W = $clog2(CTX),
  localparam int ENTRIES = 2 * CTX
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             hz_rd_valid,
  input  logic [39:0]      hz_rd_addr,
  output logic             hz_rd_block,
  input  logic             hz_wr_valid,
  input  logic [39:0]      hz_wr_addr,
  output logic             hz_wr_block,

  input  logic             win_take,
  input  logic [CTX_W-1:0] win_take_ctx,
  input  logic             win_home_en,
  input  logic [27:0]      win_home_frame,
  input  logic [6:0]       win_home_lo,
  input  logic [6:0]       win_home_hi,
  input  logic             win_ovf_en,
  input  logic [27:0]      win_ovf_frame,
  input  logic [6:0]       win_ovf_lo,
  input  logic [6:0]       win_ovf_hi,

  input  logic             win_drop,
  input  logic [CTX_W-1:0] win_drop_ctx
);

  // entry table, entry 2c home and 2c+1 overflow of context c
  logic [ENTRIES-1:0] entry_valid;
  logic [27:0]        entry_frame [ENTRIES];
  logic [6:0]         entry_lo [ENTRIES];
  logic [6:0]         entry_hi [ENTRIES];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_frame[e] <= '0;
        entry_lo[e] <= '0;
        entry_hi[e] <= '0;
      end
    end else begin
      for (int c = 0; c < CTX; c++) begin
        if (win_take && (win_take_ctx == CTX_W'(c))) begin
          entry_valid[2*c] <= win_home_en;
          entry_frame[2*c] <= win_home_frame;
          entry_lo[2*c] <= win_home_lo;
          entry_hi[2*c] <= win_home_hi;
          entry_valid[2*c+1] <= win_ovf_en;
          entry_frame[2*c+1] <= win_ovf_frame;
          entry_lo[2*c+1] <= win_ovf_lo;
          entry_hi[2*c+1] <= win_ovf_hi;
        end else if (win_drop && (win_drop_ctx == CTX_W'(c))) begin
          entry_valid[2*c] <= 1'b0;
          entry_valid[2*c+1] <= 1'b0;
        end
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

  // compare against every entry and the windows being taken
  logic [1:0] conflict;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [ENTRIES-1:0] entry_hit;
    logic [6:0]         block;
    logic               take_home_hit;
    logic               take_ovf_hit;

    assign block = {1'b0, look_block[p]};

    // Bounds are compared as numbers: this runs beside the frame equality and was
    // both faster and half the size of a decoded block mask per entry.
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign entry_hit[e] = entry_valid[e] && (entry_frame[e] == look_frame[p]) && (block >= entry_lo[e]) && (block < entry_hi[e]);
    end

    assign take_home_hit = win_take && win_home_en && (win_home_frame == look_frame[p]) && (block >= win_home_lo) && (block < win_home_hi);
    assign take_ovf_hit = win_take && win_ovf_en && (win_ovf_frame == look_frame[p]) && (block >= win_ovf_lo) && (block < win_ovf_hi);
    assign conflict[p] = look_valid[p] && (|entry_hit || take_home_hit || take_ovf_hit);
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
