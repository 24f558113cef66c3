`timescale 1ns/1ps

module rce_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 16384;
  localparam int HOLD_CYCLES = 64;
  localparam real PERIOD = 10.0;

  // reg_clk rises a quarter period after clk, so a chain that crosses clocks loses a cycle
  localparam real REG_DELAY = 2.5;

  logic clk = 0;
  logic rst_n = 1;
  logic reg_clk = 0;
  logic reg_rst_n = 1;
  logic req_valid = 0;
  logic req_ready;
  logic [95:0] req_data = '0;
  logic req_written_valid = 0;
  logic [7:0] req_written_id = '0;
  logic cpl_valid;
  logic [7:0] cpl_id;
  logic [1:0] cpl_status;
  logic hz_rd_valid = 0;
  logic [39:0] hz_rd_addr = '0;
  logic hz_rd_block;
  logic hz_wr_valid = 0;
  logic [39:0] hz_wr_addr = '0;
  logic hz_wr_block;
  logic [4:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready = 0;
  logic [4:0] axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 0;
  logic axi_rvalid = 0;
  logic axi_rready;
  logic [4:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready = 0;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready = 0;
  logic [4:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic axi_bvalid = 0;
  logic axi_bready;
  logic reg_req = 0;
  logic reg_ack;
  logic reg_we = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rce dut (.*);

  int chain_flops [CHAINS];
  string chain_clock [CHAINS];
  bit on_reg_clk [CHAINS];
  int shifts;
  int errors = 0;
  logic [31:0] lfsr [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];
  logic sample [CHAINS][MAX_SHIFTS];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %s", message);
  endfunction

  function automatic bit next_bit(int chain);
    logic [31:0] state = lfsr[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    lfsr[chain] = state;
    return state[0];
  endfunction

  // chain list from the layout, held to the clocks of the interface
  task automatic read_chains();
    int count;
    int most = 0;
    if (!$value$plusargs("chains=%d", count)) $fatal(1, "scan-shift: FAIL no chain list given");
    if (count != CHAINS) fail($sformatf("the chain list has %0d chains, scan_out has %0d bits", count, CHAINS));
    for (int chain = 0; chain < CHAINS; chain++) begin
      string expected = chain == CHAINS - 1 ? "reg_clk" : "clk";
      if (!$value$plusargs($sformatf("chain_flops_%0d=%%d", chain), chain_flops[chain]) ||
          !$value$plusargs($sformatf("chain_clock_%0d=%%s", chain), chain_clock[chain])) begin
        fail($sformatf("chain %0d is missing from the chain list", chain));
        chain_flops[chain] = 1;
        chain_clock[chain] = expected;
      end
      if (chain_clock[chain] != expected) begin
        fail($sformatf("chain %0d is listed on %s, the interface puts it on %s", chain, chain_clock[chain], expected));
      end
      on_reg_clk[chain] = expected == "reg_clk";
      if (chain_flops[chain] < 1) fail($sformatf("chain %0d has %0d flops", chain, chain_flops[chain]));
      if (chain_flops[chain] > most) most = chain_flops[chain];
      lfsr[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
    end
    shifts = 3 * most;
    if (shifts > MAX_SHIFTS) $fatal(1, "scan-shift: FAIL chains of %0d flops are longer than the bench holds", most);
  endtask

  // one period, clk rising first; each chain is sampled and fed at its own clock's falling edge
  task automatic shift_cycle(int step, bit run_clk, bit run_reg_clk);
    if (run_clk) clk = 1;
    #(REG_DELAY);
    if (run_reg_clk) reg_clk = 1;
    #(PERIOD / 2 - REG_DELAY);
    clk = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!on_reg_clk[chain]) shift_chain(chain, step);
    end
    #(REG_DELAY);
    reg_clk = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_reg_clk[chain]) shift_chain(chain, step);
    end
    #(PERIOD / 2 - REG_DELAY);
  endtask

  task automatic shift_chain(int chain, int step);
    if (step >= 0) begin
      sample[chain][step] = scan_out[chain];
      if (step + 1 < shifts) begin
        pattern[chain][step + 1] = next_bit(chain);
        scan_in[chain] = pattern[chain][step + 1];
      end
    end else begin
      scan_in[chain] = next_bit(chain);
    end
  endtask

  // the output after shift t is the input of shift t - flops + 1, inverted once a flop
  function automatic bit arrives_after(int chain, int flops, int from);
    for (int step = from; step < shifts; step++) begin
      if (sample[chain][step] !== (pattern[chain][step - flops + 1] ^ flops[0])) return 0;
    end
    return 1;
  endfunction

  function automatic int seen_length(int chain);
    for (int flops = 1; flops <= shifts / 2; flops++) begin
      if (arrives_after(chain, flops, flops - 1)) return flops;
    end
    return 0;
  endfunction

  task automatic check_chain(int chain, output int compared);
    int flops = chain_flops[chain];
    int unknown = 0;
    int wrong = 0;
    int seen;
    compared = 0;
    for (int step = flops - 1; step < shifts; step++) begin
      logic expected = pattern[chain][step - flops + 1] ^ flops[0];
      compared++;
      if ($isunknown(sample[chain][step])) begin
        if (unknown == 0) fail($sformatf("chain %0d: scan_out is %b after shift %0d", chain, sample[chain][step], step));
        unknown++;
      end else if (sample[chain][step] !== expected) begin
        if (wrong == 0) fail($sformatf("chain %0d: scan_out is %b after shift %0d, %b expected", chain, sample[chain][step], step, expected));
        wrong++;
      end
    end
    seen = seen_length(chain);
    if (seen != flops) fail($sformatf("chain %0d: the pattern arrives after %0d flops, the list gives %0d", chain, seen, flops));
    $display("chain %0d on %s: %0d flops listed, %0d seen, %0d bits compared, %0d unknown, %0d wrong",
             chain, chain_clock[chain], flops, seen, compared, unknown, wrong);
  endtask

  // with one clock stopped, the other clock's chains must not move the stopped chains' outputs
  task automatic check_clock_hold(bit stop_reg_clk);
    logic [CHAINS-1:0] held = scan_out;
    int moved [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) moved[chain] = 0;
    for (int step = 0; step < HOLD_CYCLES; step++) begin
      shift_cycle(-1, stop_reg_clk, !stop_reg_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_reg_clk[chain] == stop_reg_clk && scan_out[chain] !== held[chain]) moved[chain]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (moved[chain] > 0) fail($sformatf("chain %0d moved with %s stopped", chain, stop_reg_clk ? "reg_clk" : "clk"));
    end
  endtask

  initial begin
    automatic int flops_total = 0;
    automatic int compared_total = 0;
    read_chains();

    // shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain][0] = next_bit(chain);
      scan_in[chain] = pattern[chain][0];
    end
    #(PERIOD);
    for (int step = 0; step < shifts; step++) shift_cycle(step, 1, 1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      check_chain(chain, compared);
      flops_total += chain_flops[chain];
      compared_total += compared;
    end

    // each clock alone
    check_clock_hold(1);
    check_clock_hold(0);

    if (errors > 0) begin
      $display("scan-shift: FAIL %0d errors over %0d chains, %0d flops, %0d shifts", errors, CHAINS, flops_total, shifts);
      $fatal(1, "scan shift failed");
    end
    $display("scan-shift: PASS %0d chains, %0d flops, %0d shifts a chain, %0d scan_out bits compared",
             CHAINS, flops_total, shifts, compared_total);
    $finish;
  end

endmodule
