`timescale 1ns/1ps

module rce_reset_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real REG_PERIOD = 5.0;

  // minimum reset length of either reset, in edges of each clock
  localparam int RESET_CLK_EDGES = 16;
  localparam int RESET_REG_EDGES = 4;

  logic clk = 0;
  logic rst_n = 'x;
  logic reg_clk = 0;
  logic reg_rst_n = 'x;
  logic req_valid = 0;
  logic req_ready;
  logic [95:0] req_data;
  logic req_written_valid = 0;
  logic [7:0] req_written_id;
  logic cpl_valid;
  logic [7:0] cpl_id;
  logic [1:0] cpl_status;
  logic hz_rd_valid = 0;
  logic [39:0] hz_rd_addr;
  logic hz_rd_block;
  logic hz_wr_valid = 0;
  logic [39:0] hz_wr_addr;
  logic hz_wr_block;
  logic [4:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready = 1;
  logic [4:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid = 0;
  logic axi_rready;
  logic [4:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready = 1;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready = 1;
  logic [4:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid = 0;
  logic axi_bready;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rce dut (.*);

  int reset_clk_edges = RESET_CLK_EDGES;
  int reset_reg_edges = RESET_REG_EDGES;
  int core_cycles = 2000;
  int reg_cycles = 500;
  real reg_phase = 0.37;
  string idle_data = "x";

  int errors = 0;
  int core_checks = 0;
  int reg_checks = 0;
  int ready_edge = 0;
  bit core_done = 0;
  bit reg_done = 0;

  // edges sampled while a reset pin is low, and edges after its release
  int core_low_clk = 0;
  int core_low_reg = 0;
  int reg_low_clk = 0;
  int reg_low_reg = 0;
  int core_edge = 0;
  int reg_edge = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 20) $display("further errors are counted only");
  endfunction

  function automatic void known(string name, logic [255:0] value, int width, string domain, int edge_number);
    logic [255:0] mask = (256'b1 << width) - 1;
    if ($isunknown(value & mask)) fail($sformatf("%s is %0h after %s edge %0d of its release", name, value & mask, domain, edge_number));
  endfunction

  // data inputs are unknown while their valids are low, so any use of them shows
  task automatic drive_idle_data();
    if (idle_data == "x") begin
      {req_data, req_written_id, hz_rd_addr, hz_wr_addr} = 'x;
      {axi_rid, axi_rdata, axi_rresp, axi_rlast, axi_bid, axi_bresp} = 'x;
      {reg_we, reg_addr, reg_wdata} = 'x;
    end else if (idle_data == "0") begin
      {req_data, req_written_id, hz_rd_addr, hz_wr_addr} = '0;
      {axi_rid, axi_rdata, axi_rresp, axi_rlast, axi_bid, axi_bresp} = '0;
      {reg_we, reg_addr, reg_wdata} = '0;
    end else begin
      $fatal(1, "reset-xcheck: FAIL idle_data must be x or 0, not %s", idle_data);
    end
  endtask

  initial begin
    void'($value$plusargs("reset_clk_edges=%d", reset_clk_edges));
    void'($value$plusargs("reset_reg_edges=%d", reset_reg_edges));
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("reg_cycles=%d", reg_cycles));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    void'($value$plusargs("idle_data=%s", idle_data));
    drive_idle_data();

    // the resets go from unknown to asserted, so that the synchronizers see an edge in every simulator
    #(0.1);
    rst_n = 0;
    reg_rst_n = 0;
  end

  // clocks at their functional periods, asynchronous to each other
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // each reset is released at a falling edge of its own clock once both minimums are met
  always @(posedge clk) begin
    if (rst_n === 0) core_low_clk++;
    if (reg_rst_n === 0) reg_low_clk++;
  end

  always @(posedge reg_clk) begin
    if (rst_n === 0) core_low_reg++;
    if (reg_rst_n === 0) reg_low_reg++;
  end

  always @(negedge clk) begin
    if (rst_n === 0 && core_low_clk >= reset_clk_edges && core_low_reg >= reset_reg_edges) begin
      rst_n <= 1;
      $display("rst_n released at %0.3f ns after %0d clk and %0d reg_clk edges", $realtime, core_low_clk, core_low_reg);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n === 0 && reg_low_clk >= reset_clk_edges && reg_low_reg >= reset_reg_edges) begin
      reg_rst_n <= 1;
      $display("reg_rst_n released at %0.3f ns after %0d clk and %0d reg_clk edges", $realtime, reg_low_clk, reg_low_reg);
    end
  end

  // core outputs, from the first clk edge that samples rst_n high
  always @(posedge clk) begin
    if (rst_n === 1) core_edge++;
  end

  always @(negedge clk) begin
    if (core_edge > 0 && core_edge <= core_cycles) begin
      known("req_ready", req_ready, 1, "clk", core_edge);
      known("cpl_valid", cpl_valid, 1, "clk", core_edge);
      known("hz_rd_block", hz_rd_block, 1, "clk", core_edge);
      known("hz_wr_block", hz_wr_block, 1, "clk", core_edge);
      known("axi_arvalid", axi_arvalid, 1, "clk", core_edge);
      known("axi_awvalid", axi_awvalid, 1, "clk", core_edge);
      known("axi_wvalid", axi_wvalid, 1, "clk", core_edge);
      known("axi_rready", axi_rready, 1, "clk", core_edge);
      known("axi_bready", axi_bready, 1, "clk", core_edge);
      if (cpl_valid === 1) begin
        known("cpl_id", cpl_id, 8, "clk", core_edge);
        known("cpl_status", cpl_status, 2, "clk", core_edge);
      end
      if (axi_arvalid === 1) begin
        known("axi_ar payload", {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}, 57, "clk", core_edge);
      end
      if (axi_awvalid === 1) begin
        known("axi_aw payload", {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}, 57, "clk", core_edge);
      end
      if (axi_wvalid === 1) begin
        known("axi_wlast", axi_wlast, 1, "clk", core_edge);
        known("axi_wstrb", axi_wstrb, 32, "clk", core_edge);
      end
      if (req_ready === 1 && ready_edge == 0) ready_edge = core_edge;
      core_checks++;
    end
    if (core_edge == core_cycles) core_done = 1;
  end

  // register port outputs, from the first reg_clk edge that samples reg_rst_n high
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1) reg_edge++;
  end

  always @(negedge reg_clk) begin
    if (reg_edge > 0 && reg_edge <= reg_cycles) begin
      known("reg_ack", reg_ack, 1, "reg_clk", reg_edge);
      if (reg_ack === 1) known("reg_rdata", reg_rdata, 32, "reg_clk", reg_edge);
      reg_checks++;
    end
    if (reg_edge == reg_cycles) reg_done = 1;
  end

  // idle levels at the end, and the data outputs, which may stay unknown while their valid is low
  task automatic check_idle();
    int unknown_bits = 0;
    logic [444:0] data = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_awid, axi_awaddr, axi_awlen,
                          axi_awsize, axi_awburst, axi_wdata, axi_wstrb, axi_wlast, cpl_id, cpl_status, reg_rdata};
    if (req_ready !== 1) fail($sformatf("req_ready is %b after %0d cycles", req_ready, core_cycles));
    if ({cpl_valid, axi_arvalid, axi_awvalid, axi_wvalid} !== '0) fail("a valid output is high with idle inputs");
    if ({hz_rd_block, hz_wr_block} !== '0) fail("a block output is high with no lookup");
    if ({axi_rready, axi_bready} !== '1) fail("axi_rready or axi_bready is low outside reset");
    if (reg_ack !== 0) fail("reg_ack is high with no request");
    foreach (data[bit_index]) begin
      if ($isunknown(data[bit_index])) unknown_bits++;
    end
    $display("data outputs unknown at the end: %0d of %0d bits (not checked)", unknown_bits, $bits(data));
  endtask

  initial begin
    wait (core_done && reg_done);
    #(REG_PERIOD);
    check_idle();
    if (errors > 0) begin
      $display("reset-xcheck: FAIL %0d errors, %0d control outputs checked over %0d clk and %0d reg_clk cycles",
               errors, 10, core_checks, reg_checks);
      $fatal(1, "reset check failed");
    end
    $display("reset-xcheck: PASS 10 control outputs known over %0d clk and %0d reg_clk cycles after release, req_ready at clk edge %0d",
             core_checks, reg_checks, ready_edge);
    $finish;
  end

  // a design that never leaves reset must not hang the run
  initial begin
    #(100.0 + (core_cycles + 64) * CLK_PERIOD + (reg_cycles + 16) * REG_PERIOD);
    $display("reset-xcheck: FAIL the check windows did not end (clk edge %0d, reg_clk edge %0d)", core_edge, reg_edge);
    $fatal(1, "reset check timed out");
  end

endmodule
