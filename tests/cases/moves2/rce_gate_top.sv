// The gate-level testbenches declare the AXI IDs of MOVES = 4, 5 bits wide. This top gives them
// those ports around the derivative's netlist (module rce_moves2), whose IDs are 4 bits: bit 4 of
// the AR and AW IDs reads as 0, and bit 4 of the R and B IDs, which the testbenches hold at 0, is
// not connected.
module rce (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic [95:0] req_data,
  input  logic req_written_valid,
  input  logic [7:0] req_written_id,
  output logic cpl_valid,
  output logic [7:0] cpl_id,
  output logic [1:0] cpl_status,
  input  logic hz_rd_valid,
  input  logic [39:0] hz_rd_addr,
  output logic hz_rd_block,
  input  logic hz_wr_valid,
  input  logic [39:0] hz_wr_addr,
  output logic hz_wr_block,
  output logic [4:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  output logic axi_arvalid,
  input  logic axi_arready,
  input  logic [4:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  input  logic axi_rvalid,
  output logic axi_rready,
  output logic [4:0] axi_awid,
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
  input  logic [4:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic [3:0] arid;
  logic [3:0] awid;

  assign axi_arid = {1'b0, arid};
  assign axi_awid = {1'b0, awid};

  rce_moves2 core (
    .axi_arid(arid),
    .axi_awid(awid),
    .axi_rid(axi_rid[3:0]),
    .axi_bid(axi_bid[3:0]),
    .*
  );

endmodule
