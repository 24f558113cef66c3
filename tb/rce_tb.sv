`timescale 1ns/1ps

module rce_tb;
  import rce_ref_pkg::*;

  localparam int MAX_PAGES = 320;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_BURSTS = 256;
  localparam int MAX_WINDOWS = 64;
  localparam int RING = 4096;
  localparam int NEVER = 32'h7FFF_FFFF;

  // The ID nets are wider than any ID the engine can have, and each port connection takes the design's own width,
  // so the bench builds unchanged at every MOVES. The width the engine must have follows from +moves.
  localparam int ID_NET = 8;
  localparam int MAX_IDS = 64;

  localparam int KIND_INVALIDATE = 0;
  localparam int KIND_STATIC = 1;
  localparam int KIND_GROW = 2;

  localparam int FILL_FORBIDDEN = 0;
  localparam int FILL_REQUIRED = 1;
  localparam int FILL_ALLOWED = 2;

  localparam int UNCACHED = 0;
  localparam int CACHED = 1;
  localparam int MAYBE = 2;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_FILL = 1;
  localparam int FAULT_READ = 2;
  localparam int FAULT_WRITE = 3;
  localparam int FAULT_VECTOR = 4;

  localparam int REGION_NONE = 0;
  localparam int REGION_HOME = 1;
  localparam int REGION_OVF = 2;
  localparam int REGION_RECORD = 3;

  localparam logic [39:0] META_BASE = 40'hC0_0000_0000;
  localparam logic [39:0] META_OTHER = 40'hC8_0000_0040;
  localparam logic [39:0] OVF_BASE = 40'hE0_0000_0000;
  localparam logic [39:0] OVF_OTHER = 40'hA4_00F0_0000;

  // run settings
  string test_name;
  string r_order_name;
  int seed;
  real clk_period;
  real reg_period;
  real reset_ns;
  real reg_phase;
  int moves;
  int watchdog_us;

  // design ports
  // Both clocks start at 0 in their declarations, so that no simulator sees a falling edge at time 0.
  logic clk = 1'b0;
  logic rst_n;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
  logic req_valid;
  logic req_ready;
  logic [95:0] req_data;
  logic req_written_valid;
  logic [7:0] req_written_id;
  logic cpl_valid;
  logic [7:0] cpl_id;
  logic [1:0] cpl_status;
  logic hz_rd_valid;
  logic [39:0] hz_rd_addr;
  logic hz_rd_block;
  logic hz_wr_valid;
  logic [39:0] hz_wr_addr;
  logic hz_wr_block;
  logic [ID_NET - 1:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [ID_NET - 1:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;
  logic [ID_NET - 1:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [ID_NET - 1:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic reg_req;
  logic reg_ack;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  rce dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .req_written_valid(req_written_valid),
    .req_written_id(req_written_id),
    .cpl_valid(cpl_valid),
    .cpl_id(cpl_id),
    .cpl_status(cpl_status),
    .hz_rd_valid(hz_rd_valid),
    .hz_rd_addr(hz_rd_addr),
    .hz_rd_block(hz_rd_block),
    .hz_wr_valid(hz_wr_valid),
    .hz_wr_addr(hz_wr_addr),
    .hz_wr_block(hz_wr_block),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rce_ref_check u_ref_check ();

  // edge counters and reset state per edge
  int cyc = 0;
  int core_release = 0;
  bit core_reset_at [RING];
  bit core_seen_reset = 0;
  int reg_cyc = 0;
  int reg_release = 0;
  bit reg_reset_at [RING];
  bit reg_seen_reset = 0;

  // errors and random numbers
  int errors = 0;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  logic [27:0] trace_page = '1;

  function automatic void trace(logic [27:0] number, string message);
    if (number == trace_page) $display("trace %0d: page %07h %s", cyc, number, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0.3f ns, clk edge %0d: %s", cyc * clk_period, cyc, message);
    if (errors == 30) begin
      $display("the run stops after 30 errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // One generator of the bench's own serves every process. $urandom keeps a stream a process in one simulator and
  // one for all in another, so the same seed would give each simulator other numbers.
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // a queue's own shuffle() draws from the simulator's generator, so queues are shuffled with the bench's
  function automatic void shuffle_queue(ref int items [$]);
    int other;
    int held;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = random_below(i + 1);
      held = items[i];
      items[i] = items[other];
      items[other] = held;
    end
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return high <= low ? low : low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  always @(posedge clk) begin
    cyc = cyc + 1;
    if (!rst_n) core_release = 0;
    else if (core_release < 3) core_release = core_release + 1;
    core_reset_at[cyc % RING] = !rst_n || core_release < 3;
    if (!rst_n) core_seen_reset = 1;
  end

  always @(posedge reg_clk) begin
    reg_cyc = reg_cyc + 1;
    if (!reg_rst_n) reg_release = 0;
    else if (reg_release < 3) reg_release = reg_release + 1;
    reg_reset_at[reg_cyc % RING] = !reg_rst_n || reg_release < 3;
    if (!reg_rst_n) reg_seen_reset = 1;
  end

  function automatic bit core_in_reset(int when);
    return core_reset_at[when % RING];
  endfunction

  function automatic bit reg_in_reset(int when);
    return reg_reset_at[when % RING];
  endfunction

  // configuration: register file model and the one the core uses
  logic [31:0] rf_meta_lo;
  logic [31:0] rf_meta_hi;
  logic [31:0] rf_ovf_lo;
  logic [31:0] rf_ovf_hi;
  logic [39:0] rf_meta;
  logic [39:0] rf_ovf;
  int rf_home;
  int rf_drain;
  config_t cfg_core;

  function automatic void rf_reset();
    rf_meta_lo = 0;
    rf_meta_hi = 0;
    rf_ovf_lo = 0;
    rf_ovf_hi = 0;
    rf_meta = 0;
    rf_ovf = 0;
    rf_home = 512;
    rf_drain = 16;
  endfunction

  function automatic config_t rf_config();
    config_t c;
    c.meta_base = rf_meta;
    c.ovf_base = rf_ovf;
    c.home = rf_home;
    c.hz_drain = rf_drain;
    return c;
  endfunction

  function automatic void rf_write(logic [15:0] address, logic [31:0] data);
    case (address[15:2])
      14'h2: rf_meta_lo = {data[31:6], 6'd0};
      14'h3: begin
        rf_meta_hi = {24'd0, data[7:0]};
        rf_meta = {rf_meta_hi[7:0], rf_meta_lo};
      end
      14'h4: rf_ovf_lo = {data[31:12], 12'd0};
      14'h5: begin
        rf_ovf_hi = {24'd0, data[7:0]};
        rf_ovf = {rf_ovf_hi[7:0], rf_ovf_lo};
      end
      14'h6: if (data < 1024 && data[1:0] == 0 && data >= 128 && data <= 512) rf_home = int'(data);
      14'h7: rf_drain = int'(data[7:0]);
      default: ;
    endcase
  endfunction

  // register fields with a defined value, and the value they must read
  function automatic logic [31:0] rf_mask(logic [15:0] address);
    case (address[15:2])
      14'h0: return 32'hFFFF_FFFF;
      // STATUS follows the engine's state and is read where its value is known
      14'h1: return 32'h0000_0000;
      14'h2: return 32'hFFFF_FFFF;
      14'h3: return 32'h0000_00FF;
      14'h4: return 32'hFFFF_FFFF;
      14'h5: return 32'h0000_00FF;
      14'h6: return 32'h0000_03FF;
      14'h7: return 32'h0000_00FF;
      14'h8: return 32'hFFFF_FFFF;
      14'h9: return 32'hFFFF_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] rf_expected(logic [15:0] address);
    case (address[15:2])
      14'h0: return 32'h5243_4501;
      14'h2: return rf_meta_lo;
      14'h3: return rf_meta_hi;
      14'h4: return rf_ovf_lo;
      14'h5: return rf_ovf_hi;
      14'h6: return 32'(rf_home);
      14'h7: return 32'(rf_drain);
      default: return 32'd0;
    endcase
  endfunction

  // memory model, one 64-bit word a sector
  logic [63:0] memory [logic [36:0]];
  logic [63:0] shadow [logic [36:0]];

  function automatic logic [63:0] memory_read(logic [39:0] address);
    if (memory.exists(address[39:3])) return memory[address[39:3]];
    return initial_sector(address);
  endfunction

  function automatic logic [63:0] shadow_read(logic [39:0] address);
    if (shadow.exists(address[39:3])) return shadow[address[39:3]];
    return initial_sector(address);
  endfunction

  function automatic logic [255:0] memory_beat(logic [39:0] address);
    logic [255:0] beat;
    for (int lane = 0; lane < 4; lane++) beat[64 * lane +: 64] = memory_read(address + 40'(8 * lane));
    return beat;
  endfunction

  function automatic void poke(logic [39:0] address, logic [63:0] value);
    memory[address[39:3]] = value;
    shadow[address[39:3]] = value;
  endfunction

  // fixed queues: one a page, one a read ID, one a write ID
  localparam int FIFO_READ = MAX_PAGES;
  localparam int FIFO_B = MAX_PAGES + MAX_IDS;
  localparam int FIFOS = MAX_PAGES + 2 * MAX_IDS;
  localparam int FIFO_DEPTH = 64;
  int fifo_data [FIFOS][FIFO_DEPTH];
  int fifo_head [FIFOS];
  int fifo_count [FIFOS];

  function automatic int fifo_at(int fifo, int position);
    return fifo_data[fifo][(fifo_head[fifo] + position) % FIFO_DEPTH];
  endfunction

  function automatic int fifo_front(int fifo);
    return fifo_at(fifo, 0);
  endfunction

  function automatic void fifo_push(int fifo, int value);
    if (fifo_count[fifo] == FIFO_DEPTH) begin
      $display("ERROR bench queue %0d full", fifo);
      return;
    end
    fifo_data[fifo][(fifo_head[fifo] + fifo_count[fifo]) % FIFO_DEPTH] = value;
    fifo_count[fifo]++;
  endfunction

  function automatic void fifo_pop(int fifo);
    if (fifo_count[fifo] == 0) return;
    fifo_head[fifo] = (fifo_head[fifo] + 1) % FIFO_DEPTH;
    fifo_count[fifo]--;
  endfunction

  function automatic void fifo_clear(int fifo);
    fifo_head[fifo] = 0;
    fifo_count[fifo] = 0;
  endfunction

  // pages
  int page_count = 0;
  logic [27:0] page_number [MAX_PAGES];
  logic [11:0] page_ovf [MAX_PAGES];
  int page_cache [MAX_PAGES];
  int page_await [MAX_PAGES];
  logic [255:0] page_predicted [MAX_PAGES];
  bit page_synced [MAX_PAGES];
  int page_of_frame [logic [27:0]];
  int page_of_ovf [logic [11:0]];

  function automatic logic [39:0] record_address(int page);
    return cfg_core.meta_base + {6'd0, page_number[page], 6'd0};
  endfunction

  function automatic void write_record(logic [39:0] base, int page, logic [255:0] vector, logic [255:0] beat1);
    logic [39:0] address;
    address = base + {6'd0, page_number[page], 6'd0};
    for (int i = 0; i < 4; i++) poke(address + 40'(8 * i), vector[64 * i +: 64]);
    for (int i = 0; i < 4; i++) poke(address + 40'(32 + 8 * i), beat1[64 * i +: 64]);
  endfunction

  function automatic logic [255:0] record_beat1(int page);
    return {244'd0, page_ovf[page]};
  endfunction

  function automatic logic [255:0] read_vector(int page);
    logic [255:0] vector;
    logic [39:0] address;
    address = record_address(page);
    for (int i = 0; i < 4; i++) vector[64 * i +: 64] = memory_read(address + 40'(8 * i));
    return vector;
  endfunction

  function automatic int add_page(logic [27:0] number, logic [11:0] ovf, logic [255:0] vector);
    int page;
    if (page_count == MAX_PAGES) begin
      fail("bench: page table full");
      return page_count - 1;
    end
    page = page_count;
    page_count++;
    page_number[page] = number;
    page_ovf[page] = ovf;
    page_cache[page] = UNCACHED;
    fifo_clear(page);
    page_await[page] = -1;
    page_of_frame[number] = page;
    page_of_ovf[ovf] = page;
    write_record(cfg_core.meta_base, page, vector, record_beat1(page));
    page_predicted[page] = vector;
    page_synced[page] = 1;
    return page;
  endfunction

  function automatic logic [255:0] random_vector(int low, int high);
    logic [255:0] vector;
    for (int line = 0; line < line_count; line++) vector[4 * line +: 4] = 4'(random_range(low, high));
    return vector;
  endfunction

  function automatic logic [27:0] fresh_frame(int set);
    logic [27:0] number;
    do begin
      number[27:20] = 8'(random_range(16, 127));
      number[19:8] = 12'(random_word());
      number[7:0] = 8'(set);
    end while (page_of_frame.exists(number));
    return number;
  endfunction

  function automatic logic [11:0] fresh_ovf();
    logic [11:0] ovf;
    do ovf = 12'(random_word()); while (page_of_ovf.exists(ovf));
    return ovf;
  endfunction

  function automatic int new_page_now(int set, logic [255:0] vector);
    logic [27:0] frame;
    frame = fresh_frame(set);
    return add_page(frame, fresh_ovf(), vector);
  endfunction

  // requests
  localparam int RQ_WAITING = 0;
  localparam int RQ_ACCEPTED = 1;
  localparam int RQ_STARTED = 2;
  localparam int RQ_COMPLETED = 3;
  localparam int RQ_DONE = 4;

  int request_count = 0;
  logic [95:0] rq_word [MAX_REQUESTS];
  int rq_page [MAX_REQUESTS];
  int rq_fault [MAX_REQUESTS];
  int rq_fault_resp [MAX_REQUESTS];
  int rq_state [MAX_REQUESTS];
  int rq_status [MAX_REQUESTS];
  int rq_expected [MAX_REQUESTS];
  int rq_span_id [MAX_REQUESTS];
  int rq_fill_id [MAX_REQUESTS];
  int rq_first_ar [MAX_REQUESTS];
  int rq_done_edge [MAX_REQUESTS];
  int id_request [256];
  int send_queue [$];
  int offer = -1;
  bit request_held = 0;
  int awaiting = 0;
  int ack_auto = 1;
  int ack_delay_low = 1;
  int ack_delay_high = 8;
  int ack_queue_request [$];
  int ack_queue_id [$];
  int ack_queue_edge [$];
  int ack_queue_completion [$];
  bit ack_range_check = 0;
  int completed_ok = 0;
  int completed_failed = 0;
  int completions = 0;
  int last_progress = 0;
  int outstanding_requests = 0;

  // moves: the head request of each page, once it may be dispatched
  bit mv_active [MAX_PAGES];
  int mv_request [MAX_PAGES];
  int mv_start [MAX_PAGES];
  int mv_kind [MAX_PAGES];
  int mv_fill [MAX_PAGES];
  bit mv_fill_seen [MAX_PAGES];
  bit mv_fill_bad [MAX_PAGES];
  int mv_fill_beats [MAX_PAGES];
  int mv_fill_edge [MAX_PAGES];
  logic [255:0] mv_vector [MAX_PAGES];
  logic [11:0] mv_ovf [MAX_PAGES];
  bit mv_record_legal [MAX_PAGES];
  bit mv_stale [MAX_PAGES];
  plan_t mv_plan [MAX_PAGES];
  config_t mv_config [MAX_PAGES];
  int mv_fault [MAX_PAGES];
  logic [1:0] mv_fault_resp [MAX_PAGES];
  int mv_fault_beat [MAX_PAGES];
  int mv_id [MAX_PAGES];
  int mv_fill_id [MAX_PAGES];
  int mv_read_next [MAX_PAGES];
  int moves_now = 0;
  int moves_peak = 0;
  int ids_peak = 0;
  bit mv_started [MAX_PAGES];
  bit [127:0] mv_read_asked [MAX_PAGES];
  int mv_read_returned [MAX_PAGES];
  bit mv_read_error [MAX_PAGES];
  int mv_read_last_edge [MAX_PAGES];
  int mv_first_ar [MAX_PAGES];
  bit [127:0] mv_write_asked [MAX_PAGES];
  bit [127:0] mv_write_data [MAX_PAGES];
  int mv_write_acked [MAX_PAGES];
  bit mv_write_error [MAX_PAGES];
  bit mv_vector_aw [MAX_PAGES];
  bit mv_vector_w [MAX_PAGES];
  bit mv_vector_b [MAX_PAGES];
  bit mv_vector_error [MAX_PAGES];
  int mv_outstanding [MAX_PAGES];
  int mv_window [MAX_PAGES];
  bit mv_table_full [MAX_PAGES];
  logic [63:0] mv_snapshot [MAX_PAGES][512];

  // hazard windows
  bit win_used [MAX_WINDOWS];
  int win_page [MAX_WINDOWS];
  plan_t win_plan [MAX_WINDOWS];
  bit win_hold [MAX_WINDOWS];
  int win_start [MAX_WINDOWS];
  int win_fill [MAX_WINDOWS];
  int win_fill_edge [MAX_WINDOWS];
  int win_first_ar [MAX_WINDOWS];
  int win_drop [MAX_WINDOWS];
  int win_drain [MAX_WINDOWS];
  int win_last_zero [MAX_WINDOWS];
  int win_first_one [MAX_WINDOWS];
  int win_pending_zero [MAX_WINDOWS];

  // lookups
  int lookup_rate = 30;
  int lookup_mode = 0;
  int lookup_pair_percent = 0;
  localparam int LOOKUP_BOUND = 5;
  int lookup_past_port = 0;
  bit lk_valid [2][16];
  logic [33:0] lk_block [2][16];
  logic [33:0] lookup_targets [$];
  logic [33:0] home_targets [$];
  logic [33:0] released_blocks [$];
  logic [33:0] ovf_targets [$];
  int lookup_target_next [2];
  int lookups_blocked = 0;
  int lookups_total = 0;

  // AXI slave
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int read_latency_low = 64;
  int read_latency_high = 64;
  int b_delay_low = 4;
  int b_delay_high = 4;
  int r_gap_percent = 0;
  localparam int R_BURSTS = 0;
  localparam int R_RANDOM = 1;
  localparam int R_ALTERNATE = 2;
  int r_order = R_BURSTS;
  int r_order_forced = -1;
  int r_last_id = -1;
  bit r_last_open = 0;
  int r_switches = 0;
  int id_hold_until [MAX_IDS];
  int r_hold_cycles = 0;
  int hold_page = -1;
  bit hold_due = 0;
  int hold_from = -1;
  int hold_until = -1;
  bit reorder_b = 0;
  bit slave_started = 0;

  bit rb_used [MAX_BURSTS];
  logic [39:0] rb_address [MAX_BURSTS];
  int rb_length [MAX_BURSTS];
  int rb_id [MAX_BURSTS];
  int rb_page [MAX_BURSTS];
  int rb_region [MAX_BURSTS];
  int rb_next [MAX_BURSTS];
  int rb_ready [MAX_BURSTS];
  logic [1:0] rb_resp [MAX_BURSTS][16];
  int r_current = -1;

  bit wb_used [MAX_BURSTS];
  logic [39:0] wb_address [MAX_BURSTS];
  int wb_length [MAX_BURSTS];
  int wb_id [MAX_BURSTS];
  int wb_page [MAX_BURSTS];
  int wb_region [MAX_BURSTS];
  int wb_got [MAX_BURSTS];
  int wb_sequence [MAX_BURSTS];
  int aw_sequence = 0;
  int b_sequence_seen = 0;
  int b_overtaken = 0;
  int wb_ready [MAX_BURSTS];
  logic [1:0] wb_resp [MAX_BURSTS];
  logic [255:0] wb_data [MAX_BURSTS][16];
  logic [31:0] wb_strobe [MAX_BURSTS][16];
  int w_order [$];
  logic [255:0] early_data [$];
  logic [31:0] early_strobe [$];
  bit early_last [$];
  int early_edge [$];

  bit ar_holding = 0;
  int ar_present = 0;
  logic [55:0] ar_held;
  bit aw_holding = 0;
  logic [55:0] aw_held;
  bit w_holding = 0;
  logic [288:0] w_held;
  int id_busy [MAX_IDS];
  int id_holder [MAX_IDS];
  bit id_held_by_move [MAX_IDS];
  int id_width;
  int id_moves [MAX_IDS];
  int id_count;

  int r_beats = 0;
  int w_beats = 0;
  bit w_logging = 0;
  int w_log_page [$];
  bit w_log_vector [$];
  int w_log_edge [$];
  int cpl_edge_log [$];
  int cpl_beat_log [$];

  function automatic int mask_count(bit [127:0] mask);
    int count;
    count = 0;
    for (int i = 0; i < 128; i++) count += int'(mask[i]);
    return count;
  endfunction

  function automatic bit [127:0] beat_range(int first, int last);
    bit [127:0] mask;
    mask = '0;
    for (int i = first; i <= last; i++) mask[i] = 1'b1;
    return mask;
  endfunction

  function automatic int set_of(int page);
    return int'(page_number[page][7:0]);
  endfunction

  // address classification under the configuration the core uses
  function automatic void classify(logic [39:0] address, output int page, output int region, output int beat);
    logic [39:0] offset;
    logic [27:0] frame;
    logic [27:0] ovf_frame;
    page = -1;
    region = REGION_NONE;
    beat = 0;
    offset = address - cfg_core.meta_base;
    if (offset[39:34] == 0 && page_of_frame.exists(offset[33:6])) begin
      page = page_of_frame[offset[33:6]];
      region = REGION_RECORD;
      beat = int'(offset[5]);
      return;
    end
    frame = address[39:12];
    ovf_frame = frame - cfg_core.ovf_base[39:12];
    if (ovf_frame[27:12] == 0 && page_of_ovf.exists(ovf_frame[11:0])) begin
      page = page_of_ovf[ovf_frame[11:0]];
      region = REGION_OVF;
      beat = cfg_core.home / 4 + int'(address[11:5]);
      return;
    end
    if (page_of_frame.exists(frame)) begin
      page = page_of_frame[frame];
      region = REGION_HOME;
      beat = int'(address[11:5]);
    end
  endfunction

  // windows
  function automatic int window_open(int page);
    for (int k = 0; k < MAX_WINDOWS; k++) begin
      if (!win_used[k]) begin
        win_used[k] = 1;
        win_page[k] = page;
        win_plan[k] = mv_plan[page];
        win_hold[k] = mv_plan[page].span_start < mv_plan[page].span_end;
        win_start[k] = mv_start[page];
        win_fill[k] = mv_fill[page];
        win_fill_edge[k] = -1;
        win_first_ar[k] = -1;
        win_drop[k] = -1;
        win_drain[k] = mv_config[page].hz_drain;
        win_last_zero[k] = -1;
        win_first_one[k] = NEVER;
        win_pending_zero[k] = NEVER;
        return k;
      end
    end
    fail("bench: no free window record");
    return -1;
  endfunction

  function automatic void window_dropped(int k, int when);
    if (k < 0) return;
    if (win_drop[k] >= 0) return;
    win_drop[k] = when;
    if (win_pending_zero[k] <= when)
      fail($sformatf("lookup at edge %0d answered 0 inside the window of page %07h (dropped at %0d)",
                     win_pending_zero[k], page_number[win_page[k]], when));
    win_pending_zero[k] = NEVER;
  endfunction

  function automatic void window_first_ar(int k, int when);
    if (k < 0) return;
    win_first_ar[k] = when;
    if (win_last_zero[k] >= when - win_drain[k])
      fail($sformatf("lookup at edge %0d answered 0 within HZ_DRAIN of the first span AR at %0d (page %07h)",
                     win_last_zero[k], when, page_number[win_page[k]]));
  endfunction

  // answers seen inside a window, by region: 1 while it must be held, 0 once it is released
  int held_ones [2];
  int released_zeros [2];

  function automatic void count_lookup(int k, int sample, logic [33:0] block, logic answer);
    int region;
    region = win_plan[k].home_valid && block >= win_plan[k].home_first && block <= win_plan[k].home_last ? 0 : 1;
    if (answer && win_hold[k] && win_first_ar[k] >= 0 && sample >= win_first_ar[k] - win_drain[k]
        && (win_drop[k] < 0 || sample <= win_drop[k]))
      held_ones[region]++;
    if (!answer && win_drop[k] >= 0 && sample > win_drop[k] + 2) released_zeros[region]++;
  endfunction

  function automatic void judge_lookup(int port, int sample, logic [33:0] block, logic answer);
    bit must;
    int may;
    int only;
    must = 0;
    may = 0;
    only = -1;
    for (int k = 0; k < MAX_WINDOWS; k++) begin
      if (!win_used[k] || !window_holds(win_plan[k], block)) continue;
      count_lookup(k, sample, block, answer);
      if (win_hold[k] && answer == 1'b0) begin
        if (win_first_ar[k] < 0) begin
          if (sample > win_last_zero[k]) win_last_zero[k] = sample;
        end else if (sample >= win_first_ar[k] - win_drain[k] && (win_drop[k] < 0 || sample <= win_drop[k])) begin
          if (win_drop[k] < 0 && early_data.size() > 0) begin
            if (sample < win_pending_zero[k]) win_pending_zero[k] = sample;
          end else begin
            must = 1;
          end
        end
      end
      if (sample <= win_start[k]) continue;
      if (win_fill[k] == FILL_REQUIRED && (win_fill_edge[k] < 0 || sample <= win_fill_edge[k])) continue;
      if (win_fill_edge[k] >= 0 && sample <= win_fill_edge[k]) continue;
      if (win_drop[k] >= 0 && sample > win_drop[k] + 2) continue;
      may++;
      only = k;
    end
    lookups_total++;
    if (answer) lookups_blocked++;
    if (must)
      fail($sformatf("%s lookup of block %09h at edge %0d answered 0 inside a held window", port ? "write" : "read",
                     block, sample));
    if (answer && may == 0)
      fail($sformatf("%s lookup of block %09h at edge %0d answered 1 with no window", port ? "write" : "read",
                     block, sample));
    if (answer && may == 1 && win_fill[only] == FILL_ALLOWED && win_fill_edge[only] < 0 && sample < win_first_one[only])
      win_first_one[only] = sample;
  endfunction

  function automatic void retire_windows(int now);
    for (int k = 0; k < MAX_WINDOWS; k++) begin
      if (win_used[k] && win_drop[k] >= 0 && now > win_drop[k] + 8) begin
        win_used[k] = 0;
        if (released_blocks.size() >= 32) void'(released_blocks.pop_front());
        released_blocks.push_back(win_plan[k].home_valid ? win_plan[k].home_last : win_plan[k].ovf_first);
      end
    end
  endfunction

  function automatic int pick_beat(int first, int last, int position);
    if (position == 1) return first;
    if (position == 2) return last;
    if (position == 3) return (first + last) / 2;
    return random_range(first, last);
  endfunction

  // a move becomes eligible when its request heads its page's queue and no acknowledge is awaited
  function automatic void make_eligible(int page, int when);
    int index;
    request_t request;
    logic [255:0] beat1;
    int error;
    int want;
    int position;
    index = fifo_front(page);
    request = decode_request(rq_word[index % MAX_REQUESTS]);
    mv_active[page] = 1;
    mv_request[page] = index;
    mv_start[page] = when;
    mv_config[page] = cfg_core;
    mv_fill_seen[page] = 0;
    mv_fill_bad[page] = 0;
    mv_fill_beats[page] = 0;
    mv_fill_edge[page] = -1;
    mv_stale[page] = 0;
    mv_fault[page] = FAULT_NONE;
    mv_fault_resp[page] = RESP_OKAY;
    mv_fault_beat[page] = 0;
    mv_id[page] = -1;
    mv_fill_id[page] = -1;
    mv_read_next[page] = 0;
    mv_started[page] = 0;
    mv_read_asked[page] = '0;
    mv_read_returned[page] = 0;
    mv_read_error[page] = 0;
    mv_read_last_edge[page] = -1;
    mv_first_ar[page] = -1;
    mv_write_asked[page] = '0;
    mv_write_data[page] = '0;
    mv_write_acked[page] = 0;
    mv_write_error[page] = 0;
    mv_vector_aw[page] = 0;
    mv_vector_w[page] = 0;
    mv_vector_b[page] = 0;
    mv_vector_error[page] = 0;
    mv_outstanding[page] = 0;
    mv_window[page] = -1;
    mv_table_full[page] = 0;
    rq_state[index % MAX_REQUESTS] = RQ_ACCEPTED;
    trace(page_number[page], $sformatf("eligible at %0d: request %0d line %0d %0d to %0d", when, index, request.line,
                                       request.old_code, request.new_code));

    mv_vector[page] = read_vector(page);
    for (int i = 0; i < 4; i++) beat1[64 * i +: 64] = memory_read(record_address(page) + 40'(32 + 8 * i));
    mv_ovf[page] = beat1[11:0];
    mv_record_legal[page] = record_legal(mv_vector[page], beat1);

    error = static_error(request);
    if (error >= 0) mv_kind[page] = KIND_STATIC;
    else if (request.op == OP_INVALIDATE) mv_kind[page] = KIND_INVALIDATE;
    else mv_kind[page] = KIND_GROW;

    if (page_cache[page] == CACHED) mv_fill[page] = FILL_FORBIDDEN;
    else if (page_cache[page] == MAYBE) mv_fill[page] = FILL_ALLOWED;
    else mv_fill[page] = FILL_REQUIRED;
    if (mv_kind[page] == KIND_INVALIDATE) mv_fill[page] = FILL_FORBIDDEN;
    if (mv_kind[page] == KIND_STATIC && mv_fill[page] == FILL_REQUIRED) mv_fill[page] = FILL_ALLOWED;

    // a miss of another page of the set may evict this one before its lookup
    for (int other = 0; other < page_count; other++) begin
      if (other == page || !mv_active[other] || set_of(other) != set_of(page)) continue;
      if (mv_fill[page] == FILL_FORBIDDEN && mv_kind[page] != KIND_INVALIDATE && !mv_started[other]
          && mv_fill[other] != FILL_FORBIDDEN && mv_kind[other] != KIND_INVALIDATE)
        mv_fill[page] = FILL_ALLOWED;
      if (mv_fill[other] == FILL_FORBIDDEN && mv_kind[other] != KIND_INVALIDATE && !mv_started[other]
          && mv_fill[page] != FILL_FORBIDDEN && mv_kind[page] != KIND_INVALIDATE)
        mv_fill[other] = FILL_ALLOWED;
    end

    want = rq_fault[index % MAX_REQUESTS];
    position = rq_fault_resp[index % MAX_REQUESTS] >> 2;
    if (mv_kind[page] == KIND_GROW) begin
      if (want == FAULT_FILL && mv_fill[page] == FILL_REQUIRED) begin
        mv_fault[page] = FAULT_FILL;
        mv_fault_beat[page] = position == 0 ? random_below(2) : position == 2 ? 1 : 0;
      end
      if (mv_fill[page] != FILL_FORBIDDEN && (!mv_record_legal[page] || mv_fault[page] == FAULT_FILL)) begin
        if (mv_fill[page] != FILL_REQUIRED) fail("bench: a record that fails on a page that may be cached");
      end else begin
        mv_stale[page] = code_of(mv_vector[page], request.line) != request.old_code;
        if (!mv_stale[page]) begin
          mv_plan[page] = make_plan(cfg_core, page_number[page], mv_ovf[page], mv_vector[page], request.line,
                                    request.old_code, request.new_code);
          for (int k = mv_plan[page].span_start; k < mv_plan[page].span_end; k++)
            mv_snapshot[page][k] = memory_read(stream_address(cfg_core, page_number[page], mv_ovf[page], k));
          if (want == FAULT_READ && mv_plan[page].read_last >= mv_plan[page].read_first) begin
            mv_fault[page] = FAULT_READ;
            mv_fault_beat[page] = pick_beat(mv_plan[page].read_first, mv_plan[page].read_last, position);
          end
          if (want == FAULT_WRITE && mv_plan[page].write_last >= mv_plan[page].write_first) begin
            mv_fault[page] = FAULT_WRITE;
            mv_fault_beat[page] = pick_beat(mv_plan[page].write_first, mv_plan[page].write_last, position);
          end
          if (want == FAULT_VECTOR) mv_fault[page] = FAULT_VECTOR;
          mv_window[page] = window_open(page);
        end
      end
    end
    if (mv_fault[page] != FAULT_NONE) mv_fault_resp[page] = rq_fault_resp[index % MAX_REQUESTS] % 4 == 3 ? RESP_DECERR : RESP_SLVERR;
    if (mv_kind[page] == KIND_GROW && awaiting >= 8) mv_table_full[page] = 1;
  endfunction

  function automatic void next_move(int page, int when);
    mv_active[page] = 0;
    if (fifo_count[page] > 0 && page_await[page] < 0) make_eligible(page, when);
  endfunction

  function automatic void accept_request(int index, int when);
    int page;
    page = rq_page[index % MAX_REQUESTS];
    rq_state[index % MAX_REQUESTS] = RQ_ACCEPTED;
    trace(page_number[page], $sformatf("accepted at %0d: request %0d", when, index));
    fifo_push(page, index);
    if (fifo_count[page] == 1 && page_await[page] < 0) make_eligible(page, when);
  endfunction

  // every AXI transaction of a move
  // A move's span read, span write and vector write share one ID, and a fill has an ID of its own, which may be
  // any. An ID is held by a move from its first span transaction to its completion, and by a fill up to its last
  // beat, and no other move or fill may take it meanwhile.
  function automatic void note_axi(int page, int id, bit fill, string what);
    int busy_pages;
    int ids;
    int holding;
    if (!mv_started[page]) begin
      mv_started[page] = 1;
      rq_state[mv_request[page] % MAX_REQUESTS] = RQ_STARTED;
      if (mv_table_full[page]) fail($sformatf("page %07h dispatched while 8 moves await the acknowledge", page_number[page]));
      busy_pages = 0;
      for (int other = 0; other < page_count; other++) begin
        if (other != page && mv_active[other] && mv_started[other] && set_of(other) == set_of(page)) busy_pages++;
      end
      if (busy_pages >= 2) fail($sformatf("third page of set %02h in flight (%s of page %07h)", set_of(page), what,
                                          page_number[page]));
    end
    if (id >= id_count) begin
      fail($sformatf("%s of page %07h uses ID %0d, wider than the %0d bits of 4 x MOVES + 4", what, page_number[page], id,
                     id_width));
      return;
    end
    if (id_holder[id] >= 0 && id_holder[id] != page)
      fail($sformatf("ID %0d used by pages %07h and %07h at once", id, page_number[page], page_number[id_holder[id]]));
    id_holder[id] = page;
    if (fill) begin
      mv_fill_id[page] = id;
    end else begin
      id_held_by_move[id] = 1;
      if (mv_id[page] < 0) begin
        mv_id[page] = id;
        id_moves[id]++;
        moves_now++;
        if (moves_now > moves_peak) moves_peak = moves_now;
        if (moves_now > 4 * moves) fail($sformatf("%0d moves in flight, more than 4 x MOVES", moves_now));
      end else if (mv_id[page] != id) begin
        fail($sformatf("%s of page %07h uses ID %0d, the move uses %0d", what, page_number[page], id, mv_id[page]));
      end
    end
    ids = 0;
    for (int other = 0; other < id_count; other++) ids += int'(id_holder[other] >= 0);
    if (ids > ids_peak) ids_peak = ids;
    if (ids > 4 * moves + 4) fail($sformatf("%0d IDs in use, more than 4 x MOVES + 4", ids));
  endfunction

  // a fill's ID is free after its last beat, unless the move's span took it too
  function automatic void fill_id_done(int page, int id);
    if (id < id_count && id_holder[id] == page && !id_held_by_move[id]) id_holder[id] = -1;
  endfunction

  function automatic void move_ids_done(int page);
    for (int id = 0; id < id_count; id++) begin
      if (id_holder[id] == page) begin
        id_holder[id] = -1;
        id_held_by_move[id] = 0;
      end
    end
    if (mv_id[page] >= 0) moves_now--;
  endfunction

  function automatic bit reads_complete(int page);
    int count;
    count = mv_plan[page].read_last - mv_plan[page].read_first + 1;
    return mv_read_asked[page] == beat_range(mv_plan[page].read_first, mv_plan[page].read_last)
        && mv_read_returned[page] == count && !mv_read_error[page];
  endfunction

  function automatic bit pending_write_overlaps(logic [39:0] address, int length);
    for (int k = 0; k < MAX_BURSTS; k++) begin
      if (wb_used[k] && wb_address[k][39:12] == address[39:12]
          && wb_address[k][11:5] <= address[11:5] + 7'(length) && address[11:5] <= wb_address[k][11:5] + 7'(wb_length[k]))
        return 1;
    end
    return 0;
  endfunction

  function automatic void on_ar(logic [39:0] address, int length, int size, int burst, int id, int present, int when);
    int page;
    int region;
    int beat;
    int slot;
    int latency;
    request_t request;
    if (length > 15) fail($sformatf("AR of %0d beats", length + 1));
    if (size != 5 || burst != 1) fail($sformatf("AR size %0d burst %0d", size, burst));
    if (address[4:0] != 0) fail($sformatf("AR address %010h not 32-byte aligned", address));
    if (int'(address[11:0]) + 32 * (length + 1) > 4096) fail($sformatf("AR at %010h crosses 4 KB", address));
    classify(address, page, region, beat);
    if (page < 0) begin
      fail($sformatf("AR at %010h outside every expected region", address));
      return;
    end
    if (!mv_active[page]) begin
      fail($sformatf("AR at %010h for page %07h, which has no move that may run", address, page_number[page]));
      return;
    end
    note_axi(page, id, region == REGION_RECORD, region == REGION_RECORD ? "fill AR" : "span AR");
    trace(page_number[page], $sformatf("AR %010h length %0d ID %0d presented %0d", address, length + 1, id, present));
    request = decode_request(rq_word[mv_request[page] % MAX_REQUESTS]);
    if (region == REGION_RECORD) begin
      if (beat != 0 || length != 1) fail($sformatf("record read at %010h is not the 2-beat fill", address));
      if (mv_kind[page] == KIND_INVALIDATE) fail("an invalidate request read memory");
      if (mv_fill[page] == FILL_FORBIDDEN) fail($sformatf("fill of page %07h, whose vector is cached", page_number[page]));
      if (mv_fill_seen[page]) fail($sformatf("second fill for one move of page %07h", page_number[page]));
      if (mv_first_ar[page] >= 0) fail("fill after the span read");
      mv_fill_seen[page] = 1;
      for (int other = 0; other < page_count; other++) begin
        if (other != page && set_of(other) == set_of(page) && page_cache[other] == CACHED) page_cache[other] = MAYBE;
      end
    end else begin
      if (mv_kind[page] != KIND_GROW || mv_window[page] < 0) begin
        fail($sformatf("span read at %010h for a move of page %07h that reads no span", address, page_number[page]));
        return;
      end
      if ((mv_fill[page] == FILL_REQUIRED || mv_fill_seen[page]) && mv_fill_edge[page] < 0)
        fail($sformatf("span read of page %07h before its vector is known", page_number[page]));
      if (mv_write_asked[page] != 0 || mv_vector_aw[page]) fail("span read after the write phase began");
      if (beat < mv_read_next[page])
        fail($sformatf("span AR of page %07h at stream beat %0d, after one that reached beat %0d", page_number[page], beat,
                       mv_read_next[page] - 1));
      mv_read_next[page] = beat + length + 1;
      for (int i = 0; i <= length; i++) begin
        if (beat + i < mv_plan[page].read_first || beat + i > mv_plan[page].read_last)
          fail($sformatf("read of stream beat %0d of page %07h, outside the span (beats %0d to %0d)", beat + i, page_number[page],
                         mv_plan[page].read_first, mv_plan[page].read_last));
        else if (mv_read_asked[page][beat + i]) fail($sformatf("stream beat %0d of page %07h read twice", beat + i, page_number[page]));
        else mv_read_asked[page][beat + i] = 1;
      end
      if (region == REGION_HOME && beat + length >= cfg_core.home / 4) fail("home read past H");
      if (region == REGION_OVF && beat + length - cfg_core.home / 4 > 127) fail("overflow read past the chunk");
      if (mv_first_ar[page] < 0) begin
        mv_first_ar[page] = present;
        if (present < mv_start[page] + 1 + mv_config[page].hz_drain)
          fail($sformatf("first span AR of page %07h at edge %0d, less than HZ_DRAIN after it could take its window at %0d",
                         page_number[page], present, mv_start[page] + 1));
        if (mv_fill_edge[page] >= 0 && present < mv_fill_edge[page] + 1 + mv_config[page].hz_drain)
          fail($sformatf("first span AR of page %07h at edge %0d, less than HZ_DRAIN after its fill at %0d",
                         page_number[page], present, mv_fill_edge[page]));
        window_first_ar(mv_window[page], present);
      end
    end
    if (pending_write_overlaps(address, length)) fail($sformatf("AR at %010h overtakes a write not yet acknowledged", address));

    slot = -1;
    for (int k = 0; k < MAX_BURSTS; k++) begin
      if (!rb_used[k]) begin
        slot = k;
        break;
      end
    end
    if (slot < 0) begin
      fail("bench: read burst pool full");
      return;
    end
    latency = random_range(read_latency_low, read_latency_high);
    rb_used[slot] = 1;
    rb_address[slot] = address;
    rb_length[slot] = length;
    rb_id[slot] = id;
    rb_page[slot] = page;
    rb_region[slot] = region;
    rb_next[slot] = 0;
    rb_ready[slot] = when + latency;
    for (int i = 0; i < 16; i++) begin
      rb_resp[slot][i] = RESP_OKAY;
      if (region == REGION_RECORD && mv_fault[page] == FAULT_FILL && i == mv_fault_beat[page]) rb_resp[slot][i] = mv_fault_resp[page];
      if (region != REGION_RECORD && mv_fault[page] == FAULT_READ && beat + i == mv_fault_beat[page]) rb_resp[slot][i] = mv_fault_resp[page];
    end
    fifo_push(FIFO_READ + id, slot);
    mv_outstanding[page]++;
    id_busy[id]++;
  endfunction

  function automatic void on_r_beat(int slot, int beat, logic [1:0] resp, int when);
    int page;
    page = rb_page[slot];
    r_beats++;
    if (!mv_active[page]) return;
    if (rb_region[slot] == REGION_RECORD) begin
      mv_fill_beats[page]++;
      if (resp != RESP_OKAY || !mv_record_legal[page]) mv_fill_bad[page] = 1;
      if (beat == rb_length[slot]) begin
        mv_fill_edge[page] = when;
        if (mv_window[page] >= 0) begin
          win_fill_edge[mv_window[page]] = when;
          if (win_first_one[mv_window[page]] <= when)
            fail($sformatf("lookup at edge %0d answered 1 for page %07h before its vector was known at %0d",
                           win_first_one[mv_window[page]], page_number[page], when));
        end
      end
    end else begin
      mv_read_returned[page]++;
      mv_read_last_edge[page] = when;
      if (resp != RESP_OKAY) mv_read_error[page] = 1;
    end
    if (beat == rb_length[slot]) begin
      mv_outstanding[page]--;
      id_busy[rb_id[slot]]--;
      if (rb_region[slot] == REGION_RECORD) fill_id_done(page, rb_id[slot]);
    end
  endfunction

  function automatic void on_aw(logic [39:0] address, int length, int size, int burst, int id, int when);
    int page;
    int region;
    int beat;
    int slot;
    if (length > 15) fail($sformatf("AW of %0d beats", length + 1));
    if (size != 5 || burst != 1) fail($sformatf("AW size %0d burst %0d", size, burst));
    if (address[4:0] != 0) fail($sformatf("AW address %010h not 32-byte aligned", address));
    if (int'(address[11:0]) + 32 * (length + 1) > 4096) fail($sformatf("AW at %010h crosses 4 KB", address));
    classify(address, page, region, beat);
    slot = -1;
    for (int k = 0; k < MAX_BURSTS; k++) begin
      if (!wb_used[k]) begin
        slot = k;
        break;
      end
    end
    if (slot < 0) begin
      fail("bench: write burst pool full");
      return;
    end
    wb_used[slot] = 1;
    wb_address[slot] = address;
    wb_length[slot] = length;
    wb_id[slot] = id;
    wb_page[slot] = page;
    wb_region[slot] = region;
    wb_got[slot] = 0;
    aw_sequence++;
    wb_sequence[slot] = aw_sequence;
    wb_ready[slot] = -1;
    wb_resp[slot] = RESP_OKAY;
    w_order.push_back(slot);
    fifo_push(FIFO_B + id, slot);
    id_busy[id]++;
    if (page < 0) begin
      fail($sformatf("AW at %010h outside every expected region", address));
    end else if (!mv_active[page]) begin
      fail($sformatf("AW at %010h for page %07h, which has no move that may run", address, page_number[page]));
      wb_page[slot] = -1;
    end else begin
      note_axi(page, id, 0, "AW");
      trace(page_number[page], $sformatf("AW %010h length %0d ID %0d", address, length + 1, id));
      mv_outstanding[page]++;
      if (mv_kind[page] != KIND_GROW || mv_window[page] < 0) fail($sformatf("write for a move of page %07h that writes nothing", page_number[page]));
      else if (mv_read_error[page]) fail($sformatf("write of page %07h after a read error", page_number[page]));
      else if (mv_plan[page].read_last >= mv_plan[page].read_first && !reads_complete(page))
        fail($sformatf("AW of page %07h before every span read beat arrived", page_number[page]));
      if (region == REGION_RECORD) begin
        if (beat != 0 || length != 0) fail($sformatf("record write at %010h is not the 1-beat vector write", address));
        if (mv_vector_aw[page]) fail("second vector write");
        if (mv_write_asked[page] != beat_range(mv_plan[page].write_first, mv_plan[page].write_last))
          fail($sformatf("vector AW of page %07h before every span AW", page_number[page]));
        mv_vector_aw[page] = 1;
        if (mv_fault[page] == FAULT_VECTOR) wb_resp[slot] = mv_fault_resp[page];
      end else begin
        if (mv_vector_aw[page]) fail("span AW after the vector AW");
        for (int i = 0; i <= length; i++) begin
          if (beat + i < mv_plan[page].write_first || beat + i > mv_plan[page].write_last)
            fail($sformatf("write of stream beat %0d of page %07h, outside the new span", beat + i, page_number[page]));
          else if (mv_write_asked[page][beat + i]) fail($sformatf("stream beat %0d of page %07h written twice", beat + i, page_number[page]));
          else mv_write_asked[page][beat + i] = 1;
          if (mv_fault[page] == FAULT_WRITE && beat + i == mv_fault_beat[page]) wb_resp[slot] = mv_fault_resp[page];
        end
        if (region == REGION_HOME && beat + length >= cfg_core.home / 4) fail("home write past H");
      end
    end
    while (early_data.size() > 0 && wb_got[slot] <= wb_length[slot]) begin
      w_assign(slot, early_data.pop_front(), early_strobe.pop_front(), early_last.pop_front(), early_edge.pop_front());
    end
  endfunction

  function automatic void w_assign(int slot, logic [255:0] data, logic [31:0] strobe, bit last, int when);
    int page;
    int beat;
    int region;
    int index;
    logic [31:0] expected;
    logic [63:0] want;
    index = wb_got[slot];
    if (w_logging) begin
      w_log_page.push_back(wb_page[slot]);
      w_log_vector.push_back(wb_region[slot] == REGION_RECORD);
      w_log_edge.push_back(when);
    end
    wb_data[slot][index] = data;
    wb_strobe[slot][index] = strobe;
    wb_got[slot]++;
    if (last != (index == wb_length[slot])) fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", last, index, wb_length[slot] + 1));
    if (wb_got[slot] == wb_length[slot] + 1) begin
      void'(w_order.pop_front());
      wb_ready[slot] = when + random_range(b_delay_low, b_delay_high);
    end
    page = wb_page[slot];
    if (page < 0 || !mv_active[page]) return;
    if (when <= mv_read_last_edge[page]) fail($sformatf("W beat of page %07h before the last span read beat", page_number[page]));
    if (wb_region[slot] == REGION_RECORD) begin
      if (strobe != '1) fail($sformatf("vector write of page %07h with WSTRB %08h", page_number[page], strobe));
      if (data != mv_plan[page].new_vector)
        fail($sformatf("vector write of page %07h carries %064h, expected %064h", page_number[page], data, mv_plan[page].new_vector));
      mv_vector_w[page] = 1;
      window_dropped(mv_window[page], when);
    end else begin
      classify(wb_address[slot] + 40'(32 * index), page, region, beat);
      if (page != wb_page[slot]) return;
      expected = write_strobe(mv_plan[page], beat);
      if (strobe != expected)
        fail($sformatf("write of stream beat %0d of page %07h with WSTRB %08h, expected %08h", beat, page_number[page], strobe, expected));
      for (int lane = 0; lane < 4; lane++) begin
        if (expected[8 * lane]) begin
          want = mv_snapshot[page][4 * beat + lane - mv_plan[page].growth];
          if (data[64 * lane +: 64] != want)
            fail($sformatf("sector %0d of page %07h written %016h, expected %016h", 4 * beat + lane, page_number[page],
                           data[64 * lane +: 64], want));
        end
      end
      mv_write_data[page][beat] = 1;
    end
  endfunction

  function automatic void on_w(logic [255:0] data, logic [31:0] strobe, bit last, int when);
    w_beats++;
    if (w_order.size() > 0) begin
      w_assign(w_order[0], data, strobe, last, when);
    end else begin
      early_data.push_back(data);
      early_strobe.push_back(strobe);
      early_last.push_back(last);
      early_edge.push_back(when);
      if (early_data.size() > 64) fail("more than 64 W beats ahead of their AW");
    end
  endfunction

  function automatic void on_b(int slot, int when);
    int page;
    logic [39:0] address;
    logic [63:0] word;
    page = wb_page[slot];
    if (wb_resp[slot] == RESP_OKAY) begin
      for (int index = 0; index <= wb_length[slot]; index++) begin
        for (int lane = 0; lane < 4; lane++) begin
          address = wb_address[slot] + 40'(32 * index + 8 * lane);
          word = memory_read(address);
          for (int b = 0; b < 8; b++) begin
            if (wb_strobe[slot][index][8 * lane + b]) word[8 * b +: 8] = wb_data[slot][index][64 * lane + 8 * b +: 8];
          end
          if (wb_strobe[slot][index][8 * lane +: 8] != 0) memory[address[39:3]] = word;
        end
      end
    end
    id_busy[wb_id[slot]]--;
    wb_used[slot] = 0;
    if (page < 0 || !mv_active[page]) return;
    mv_outstanding[page]--;
    if (wb_region[slot] == REGION_RECORD) begin
      mv_vector_b[page] = 1;
      if (wb_resp[slot] != RESP_OKAY) mv_vector_error[page] = 1;
    end else begin
      mv_write_acked[page] += wb_length[slot] + 1;
      if (wb_resp[slot] != RESP_OKAY) mv_write_error[page] = 1;
    end
  endfunction

  // the expected memory of a move that ended OK
  function automatic void shadow_apply(int page);
    plan_t plan;
    logic [39:0] address;
    plan = mv_plan[page];
    for (int k = plan.span_start; k < plan.span_end; k++) begin
      address = stream_address(mv_config[page], page_number[page], mv_ovf[page], k + plan.growth);
      shadow[address[39:3]] = mv_snapshot[page][k];
    end
    address = mv_config[page].meta_base + {6'd0, page_number[page], 6'd0};
    for (int i = 0; i < 4; i++) shadow[address[39:3] + 37'(i)] = plan.new_vector[64 * i +: 64];
  endfunction

  function automatic void shadow_resync(int page);
    logic [39:0] address;
    for (int i = 0; i < 512; i++) begin
      address = {page_number[page], 12'd0} + 40'(8 * i);
      if (memory.exists(address[39:3])) shadow[address[39:3]] = memory[address[39:3]];
      address = cfg_core.ovf_base + {16'd0, page_ovf[page], 12'd0} + 40'(8 * i);
      if (memory.exists(address[39:3])) shadow[address[39:3]] = memory[address[39:3]];
    end
    for (int i = 0; i < 8; i++) begin
      address = record_address(page) + 40'(8 * i);
      if (memory.exists(address[39:3])) shadow[address[39:3]] = memory[address[39:3]];
    end
  endfunction

  function automatic void on_completion(int id, int status, int when);
    int index;
    int page;
    int expected;
    bit allowed;
    request_t request;
    completions++;
    last_progress = when;
    cpl_edge_log.push_back(when);
    cpl_beat_log.push_back(r_beats + w_beats);
    index = id_request[id];
    if (index < 0 || rq_state[index % MAX_REQUESTS] >= RQ_COMPLETED) begin
      fail($sformatf("completion with ID %02h, which no outstanding request has", id));
      return;
    end
    page = rq_page[index % MAX_REQUESTS];
    request = decode_request(rq_word[index % MAX_REQUESTS]);
    trace(page_number[page], $sformatf("completion at %0d: request %0d status %0d", when, index, status));
    if (fifo_count[page] == 0 || fifo_front(page) != index || !mv_active[page] || mv_request[page] != index) begin
      fail($sformatf("completion of request %02h of page %07h out of order, or before it could be dispatched", id, page_number[page]));
      return;
    end
    if (mv_table_full[page] && mv_kind[page] == KIND_GROW)
      fail($sformatf("page %07h completed while 8 moves await the acknowledge", page_number[page]));
    if (mv_outstanding[page] != 0) fail($sformatf("completion of page %07h with %0d AXI transactions open", page_number[page], mv_outstanding[page]));
    if (mv_fill_seen[page] && mv_fill_edge[page] < 0) fail("completion before the fill returned");

    allowed = 0;
    expected = STATUS_OK;
    case (mv_kind[page])
      KIND_INVALIDATE: begin
        expected = STATUS_OK;
        if (mv_started[page]) fail("an invalidate request made an AXI access");
        allowed = status == STATUS_OK;
      end
      KIND_STATIC: begin
        expected = STATUS_REQUEST;
        allowed = status == STATUS_REQUEST || (status == STATUS_RECORD && mv_fill_seen[page] && mv_fill_bad[page]);
      end
      default: begin
        if (mv_fill[page] == FILL_REQUIRED && !mv_fill_seen[page]) fail($sformatf("move of page %07h never read its record", page_number[page]));
        if (mv_fill_seen[page] && mv_fill_bad[page]) expected = STATUS_RECORD;
        else if (mv_stale[page]) expected = STATUS_REQUEST;
        else if (mv_read_error[page]) expected = STATUS_BUS;
        else begin
          if (mv_plan[page].read_last >= mv_plan[page].read_first && !reads_complete(page))
            fail($sformatf("page %07h completed without its whole span read", page_number[page]));
          if (mv_write_data[page] != beat_range(mv_plan[page].write_first, mv_plan[page].write_last)
              || mv_write_acked[page] != mask_count(mv_write_data[page]))
            fail($sformatf("page %07h completed without its whole span written and acknowledged", page_number[page]));
          if (mv_write_error[page]) begin
            expected = STATUS_BUS;
            if (mv_vector_aw[page] && !(mv_vector_w[page] && mv_vector_b[page])) fail("vector write unfinished at completion");
          end else begin
            if (!(mv_vector_aw[page] && mv_vector_w[page] && mv_vector_b[page]))
              fail($sformatf("page %07h completed without its vector write", page_number[page]));
            expected = mv_vector_error[page] ? STATUS_BUS : STATUS_OK;
          end
        end
        allowed = status == expected;
      end
    endcase
    if (!allowed)
      fail($sformatf("request %02h of page %07h completed with status %0d, expected %0d", id, page_number[page], status, expected));
    if (rq_expected[index % MAX_REQUESTS] >= 0 && status != rq_expected[index % MAX_REQUESTS])
      fail($sformatf("request %02h completed with status %0d, the model gives %0d", id, status, rq_expected[index % MAX_REQUESTS]));

    // the windows of a move without a vector write drop here
    // a record retired after the vector write may already serve another page
    if (mv_window[page] >= 0 && win_used[mv_window[page]] && win_page[mv_window[page]] == page)
      window_dropped(mv_window[page], when);

    // cache state
    case (mv_kind[page])
      KIND_INVALIDATE: page_cache[page] = UNCACHED;
      KIND_STATIC: begin
        if (request.op == OP_INVALIDATE && page_cache[page] == CACHED) page_cache[page] = MAYBE;
        if (mv_fill_seen[page]) page_cache[page] = mv_fill_bad[page] ? UNCACHED : MAYBE;
      end
      default: begin
        if (mv_fill_seen[page]) page_cache[page] = mv_fill_bad[page] ? UNCACHED : CACHED;
        if (mv_write_error[page] || mv_vector_error[page]) page_cache[page] = UNCACHED;
      end
    endcase

    if (status == STATUS_OK && mv_kind[page] == KIND_GROW) shadow_apply(page);
    if (mv_write_error[page] || mv_vector_error[page]) shadow_resync(page);

    rq_status[index % MAX_REQUESTS] = status;
    rq_span_id[index % MAX_REQUESTS] = mv_id[page];
    rq_fill_id[index % MAX_REQUESTS] = mv_fill_id[page];
    rq_first_ar[index % MAX_REQUESTS] = mv_first_ar[page];
    rq_done_edge[index % MAX_REQUESTS] = when;
    rq_state[index % MAX_REQUESTS] = RQ_COMPLETED;
    move_ids_done(page);
    fifo_pop(page);
    if (status == STATUS_OK) completed_ok++;
    else completed_failed++;
    if (status == STATUS_OK && request.op == OP_GROW) begin
      page_await[page] = index;
      awaiting++;
      if (awaiting > 8) fail("more than 8 moves await the written acknowledge");
      // cpl_valid seen here is sampled at edge when + 1, and the delay counts from that edge, because the
      // compressor cannot acknowledge a completion at its own edge
      if (ack_auto) begin
        ack_queue_request.push_back(index);
        ack_queue_id.push_back(request.id);
        ack_queue_edge.push_back(when + 1 + random_range(ack_delay_low, ack_delay_high));
        ack_queue_completion.push_back(when + 1);
      end
    end else begin
      id_request[id] = -1;
      rq_state[index % MAX_REQUESTS] = RQ_DONE;
      outstanding_requests--;
    end
    next_move(page, when);
  endfunction

  // the compressor writes the grown line, then acknowledges
  function automatic void written(int index, int when);
    int page;
    request_t request;
    logic [255:0] vector;
    int start;
    logic [39:0] address;
    page = rq_page[index % MAX_REQUESTS];
    request = decode_request(rq_word[index % MAX_REQUESTS]);
    if (page_await[page] != index) return;
    vector = read_vector(page);
    start = offset_of(vector, request.line);
    for (int k = start; k < start + code_of(vector, request.line); k++) begin
      address = stream_address(cfg_core, page_number[page], page_ovf[page], k);
      poke(address, grown_sector(page_number[page], request.id, k));
    end
    page_await[page] = -1;
    awaiting--;
    for (int other = 0; other < page_count; other++) mv_table_full[other] = 0;
    id_request[request.id] = -1;
    rq_state[index % MAX_REQUESTS] = RQ_DONE;
    outstanding_requests--;
    if (fifo_count[page] > 0) make_eligible(page, when);
  endfunction

  // core reset: everything in flight is lost
  function automatic void scoreboard_reset(bit with_slave);
    for (int page = 0; page < page_count; page++) begin
      for (int i = 0; i < fifo_count[page]; i++) begin
        id_request[decode_request(rq_word[fifo_at(page, i) % MAX_REQUESTS]).id] = -1;
        rq_state[fifo_at(page, i) % MAX_REQUESTS] = RQ_DONE;
      end
      if (page_await[page] >= 0) begin
        id_request[decode_request(rq_word[page_await[page] % MAX_REQUESTS]).id] = -1;
        rq_state[page_await[page] % MAX_REQUESTS] = RQ_DONE;
      end
      if (mv_active[page] && (mv_started[page] || mv_kind[page] != KIND_INVALIDATE)) shadow_resync(page);
      fifo_clear(page);
      page_await[page] = -1;
      mv_active[page] = 0;
      page_cache[page] = UNCACHED;
      page_synced[page] = 0;
    end
    foreach (send_queue[i]) begin
      id_request[decode_request(rq_word[send_queue[i] % MAX_REQUESTS]).id] = -1;
      rq_state[send_queue[i] % MAX_REQUESTS] = RQ_DONE;
    end
    if (offer >= 0) begin
      id_request[decode_request(rq_word[offer % MAX_REQUESTS]).id] = -1;
      rq_state[offer % MAX_REQUESTS] = RQ_DONE;
    end
    send_queue.delete();
    offer = -1;
    outstanding_requests = 0;
    awaiting = 0;
    ack_queue_request.delete();
    ack_queue_id.delete();
    ack_queue_edge.delete();
    ack_queue_completion.delete();
    for (int k = 0; k < MAX_WINDOWS; k++) win_used[k] = 0;
    for (int id = 0; id < MAX_IDS; id++) begin
      id_holder[id] = -1;
      id_held_by_move[id] = 0;
    end
    moves_now = 0;
    completed_ok = 0;
    completed_failed = 0;
    if (with_slave) slave_reset();
  endfunction

  function automatic void slave_reset();
    for (int k = 0; k < MAX_BURSTS; k++) begin
      if (wb_used[k] && wb_page[k] >= 0) shadow_resync(wb_page[k]);
      rb_used[k] = 0;
      wb_used[k] = 0;
    end
    for (int id = 0; id < MAX_IDS; id++) begin
      fifo_clear(FIFO_READ + id);
      fifo_clear(FIFO_B + id);
      id_busy[id] = 0;
      id_holder[id] = -1;
      id_held_by_move[id] = 0;
    end
    w_order.delete();
    early_data.delete();
    early_strobe.delete();
    early_last.delete();
    early_edge.delete();
    r_current = -1;
    r_last_id = -1;
    for (int id = 0; id < MAX_IDS; id++) id_hold_until[id] = 0;
    ar_holding = 0;
    aw_holding = 0;
    w_holding = 0;
  endfunction

  function automatic bit slave_idle();
    for (int k = 0; k < MAX_BURSTS; k++) if (rb_used[k] || wb_used[k]) return 0;
    return early_data.size() == 0;
  endfunction

  // core side, at the falling edge between edges cyc and cyc + 1
  function automatic void drive_core_idle();
    if (!request_held) req_valid = 0;
    req_written_valid = 0;
    axi_rvalid = 0;
    axi_bvalid = 0;
    axi_arready = chance(50);
    axi_awready = chance(50);
    axi_wready = chance(50);
  endfunction

  function automatic void check_core_reset_outputs();
    if (req_ready !== 1'b0 || cpl_valid !== 1'b0) fail("req_ready or cpl_valid not 0 in core reset");
    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) fail("AXI valid not 0 in core reset");
    if (axi_rready !== 1'b0 || axi_bready !== 1'b0) fail("RREADY or BREADY not 0 in core reset");
  endfunction

  function automatic void check_core_outputs();
    if ($isunknown({req_ready, cpl_valid, hz_rd_block, hz_wr_block, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready,
                    axi_bready}))
      fail("unknown control output");
    if (axi_rready !== 1'b1 || axi_bready !== 1'b1) fail("RREADY or BREADY low outside reset");
    if (cpl_valid === 1'b1 && $isunknown({cpl_id, cpl_status})) fail("unknown completion");
    if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst})) fail("unknown AR");
    if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst})) fail("unknown AW");
    if (axi_wvalid === 1'b1 && $isunknown({axi_wstrb, axi_wlast})) fail("unknown W");
  endfunction

  // A lookup sampled one or two edges after a window's drop may be answered either way. While W beats wait for
  // their AW, a vector write may already have dropped its window at an edge that is not known yet.
  function automatic bit lookup_answer_free(int sample, logic [33:0] block);
    for (int k = 0; k < MAX_WINDOWS; k++) begin
      if (!win_used[k] || !window_holds(win_plan[k], block)) continue;
      if (win_drop[k] >= 0 && sample > win_drop[k] && sample <= win_drop[k] + 2) return 1;
      if (win_drop[k] < 0 && early_data.size() > 0) return 1;
    end
    return 0;
  endfunction

  function automatic void check_lookups(int now);
    logic answer;
    int sample;
    sample = now - 1;

    // the two ports answer alike
    if (!core_in_reset(now) && !core_in_reset(sample) && lk_valid[0][sample % 16] && lk_valid[1][sample % 16]
        && lk_block[0][sample % 16] == lk_block[1][sample % 16] && hz_rd_block !== hz_wr_block
        && !lookup_answer_free(sample, lk_block[0][sample % 16]))
      fail($sformatf("read and write lookups of block %09h at edge %0d answered %b and %b", lk_block[0][sample % 16],
                     sample, hz_rd_block, hz_wr_block));

    for (int port = 0; port < 2; port++) begin
      answer = port ? hz_wr_block : hz_rd_block;
      if (core_in_reset(now)) begin
        if (answer !== 1'b1) fail($sformatf("%s block not 1 in core reset", port ? "write" : "read"));
      end else if (core_in_reset(sample)) begin
        if (lk_valid[port][sample % 16] && answer !== 1'b1) fail("lookup sampled in core reset not answered 1");
      end else if (!lk_valid[port][sample % 16]) begin
        if (answer !== 1'b0) fail($sformatf("%s block 1 with no lookup at edge %0d", port ? "write" : "read", sample));
      end else begin
        judge_lookup(port, sample, lk_block[port][sample % 16], answer);
      end
    end
  endfunction

  function automatic logic [33:0] pick_block(int port);
    int k;
    int tries;
    int page;
    plan_t plan;
    if (lookup_mode == LOOKUP_BOUND && lookup_targets.size() > 0) return lookup_targets[0] + 34'(port == lookup_past_port);
    if (lookup_mode == 2 && lookup_targets.size() > 0) return lookup_targets[random_below(lookup_targets.size())];
    if (lookup_mode == 3 && port == 0 && home_targets.size() > 0) return home_targets[random_below(home_targets.size())];
    if (lookup_mode == 3 && port == 1 && ovf_targets.size() > 0) return ovf_targets[random_below(ovf_targets.size())];
    if (lookup_mode == 1 && lookup_targets.size() > 0) begin
      if (port == 1) return lookup_targets[0];
      lookup_target_next[port] = (lookup_target_next[port] + 1) % lookup_targets.size();
      return lookup_targets[lookup_target_next[port]];
    end
    // windows released a few cycles ago must answer 0 unless a later move took them again
    if (released_blocks.size() > 0 && chance(15)) return released_blocks[random_below(released_blocks.size())];
    if (chance(75)) begin
      for (tries = 0; tries < 4; tries++) begin
        k = random_below(MAX_WINDOWS);
        if (!win_used[k]) continue;
        plan = win_plan[k];
        if (plan.home_valid && (!plan.ovf_valid || chance(50)))
          return plan.home_first + 34'(random_range(-1, int'(plan.home_last - plan.home_first) + 1));
        if (plan.ovf_valid) return plan.ovf_first + 34'(random_range(-1, int'(plan.ovf_last - plan.ovf_first) + 1));
      end
    end
    if (page_count == 0) return 34'(random_word());
    page = random_below(page_count);
    if (chance(10)) return record_address(page) >> 6;
    if (chance(30)) return {cfg_core.ovf_base[39:12] + {16'd0, page_ovf[page]}, 6'(random_word())};
    return {page_number[page], 6'(random_word())};
  endfunction

  function automatic void drive_lookups(int now);
    logic [33:0] block;
    bit paired;
    for (int port = 0; port < 2; port++) begin
      lk_valid[port][(now + 1) % 16] = 0;
      if (chance(lookup_rate)) begin
        paired = 0;
        if (port == 1 && lookup_pair_percent > 0 && lk_valid[0][(now + 1) % 16]) paired = chance(lookup_pair_percent);
        if (paired) block = lk_block[0][(now + 1) % 16];
        else block = pick_block(port);
        lk_valid[port][(now + 1) % 16] = 1;
        lk_block[port][(now + 1) % 16] = block;
        if (port == 0) hz_rd_addr = {block, 6'(random_word())};
        else hz_wr_addr = {block, 6'(random_word())};
      end
    end
    hz_rd_valid = lk_valid[0][(now + 1) % 16];
    hz_wr_valid = lk_valid[1][(now + 1) % 16];
  endfunction

  function automatic bit r_waiting(int id, int now);
    return fifo_count[FIFO_READ + id] > 0 && rb_ready[fifo_front(FIFO_READ + id)] <= now + 1 && id_hold_until[id] <= now + 1;
  endfunction

  // R beats: whole bursts oldest first, a random interleave at any beat, or alternating IDs at every beat
  function automatic void r_channel(int now);
    int choice;
    int count;
    int slot;
    int beat;
    bit other;
    logic [39:0] address;
    axi_rvalid = 0;
    if (r_gap_percent > 0 && chance(r_gap_percent)) return;
    choice = -1;
    if (r_order != R_ALTERNATE && r_current >= 0 && rb_used[r_current] && fifo_front(FIFO_READ + rb_id[r_current]) == r_current
        && r_waiting(rb_id[r_current], now) && (r_order == R_BURSTS || chance(50)))
      choice = r_current;
    if (choice < 0) begin
      count = 0;
      for (int id = 0; id < id_count; id++) begin
        if (!r_waiting(id, now)) continue;
        slot = fifo_front(FIFO_READ + id);
        other = id != r_last_id;
        if (r_order == R_RANDOM) begin
          count++;
          if (random_below(count) == 0) choice = slot;
        end else if (choice < 0) begin
          choice = slot;
        end else if (r_order == R_ALTERNATE && other != (rb_id[choice] != r_last_id)) begin
          if (other) choice = slot;
        end else if (rb_ready[slot] < rb_ready[choice]) begin
          choice = slot;
        end
      end
    end
    if (choice < 0) return;
    slot = choice;
    r_current = slot;
    beat = rb_next[slot];
    address = rb_address[slot] + 40'(32 * beat);
    if (rb_id[slot] != r_last_id && r_last_id >= 0 && r_last_open) r_switches++;
    r_last_id = rb_id[slot];
    r_last_open = beat != rb_length[slot];
    axi_rvalid = 1;
    axi_rid = ID_NET'(rb_id[slot]);
    axi_rdata = memory_beat(address);
    axi_rresp = rb_resp[slot][beat];
    axi_rlast = beat == rb_length[slot];
    on_r_beat(slot, beat, rb_resp[slot][beat], now + 1);
    rb_next[slot]++;
    if (rb_resp[slot][beat] != RESP_OKAY && r_hold_cycles > 0) begin
      id_hold_until[rb_id[slot]] = now + 1 + r_hold_cycles;
      hold_due = beat != rb_length[slot] || fifo_count[FIFO_READ + rb_id[slot]] > 1;
      hold_page = rb_page[slot];
      hold_from = now + 1;
      hold_until = now + 1 + r_hold_cycles;
    end
    if (beat == rb_length[slot]) begin
      fifo_pop(FIFO_READ + rb_id[slot]);
      rb_used[slot] = 0;
      r_current = -1;
    end
  endfunction

  function automatic void b_channel(int now);
    int choice;
    int count;
    int slot;
    axi_bvalid = 0;
    choice = -1;
    count = 0;
    for (int id = 0; id < id_count; id++) begin
      if (fifo_count[FIFO_B + id] == 0) continue;
      slot = fifo_front(FIFO_B + id);
      if (wb_ready[slot] < 0 || wb_ready[slot] > now + 1) continue;
      if (reorder_b) begin
        count++;
        if (random_below(count) == 0) choice = slot;
      end else if (choice < 0 || wb_ready[slot] < wb_ready[choice]) begin
        choice = slot;
      end
    end
    if (choice < 0) return;
    axi_bvalid = 1;
    axi_bid = ID_NET'(wb_id[choice]);
    axi_bresp = wb_resp[choice];
    fifo_pop(FIFO_B + wb_id[choice]);
    if (wb_sequence[choice] < b_sequence_seen) b_overtaken++;
    else b_sequence_seen = wb_sequence[choice];
    on_b(choice, now + 1);
  endfunction

  function automatic void ar_channel(int now);
    logic [55:0] payload;
    bit ready;
    payload = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst[0]};
    if (axi_arvalid === 1'b1) begin
      if (ar_holding && payload != ar_held) fail("AR payload changed before its handshake");
      if (!ar_holding) ar_present = now + 1;
      ready = chance(ar_ready_percent);
      axi_arready = ready;
      if (ready) begin
        on_ar(axi_araddr, int'(axi_arlen), int'(axi_arsize), int'(axi_arburst), int'(axi_arid), ar_present, now + 1);
        ar_holding = 0;
      end else begin
        ar_holding = 1;
        ar_held = payload;
      end
    end else begin
      if (ar_holding) fail("ARVALID dropped before its handshake");
      ar_holding = 0;
      axi_arready = chance(ar_ready_percent);
    end
  endfunction

  function automatic void aw_channel(int now);
    logic [55:0] payload;
    bit ready;
    payload = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst[0]};
    if (axi_awvalid === 1'b1) begin
      if (aw_holding && payload != aw_held) fail("AW payload changed before its handshake");
      ready = chance(aw_ready_percent);
      axi_awready = ready;
      if (ready) begin
        on_aw(axi_awaddr, int'(axi_awlen), int'(axi_awsize), int'(axi_awburst), int'(axi_awid), now + 1);
        aw_holding = 0;
      end else begin
        aw_holding = 1;
        aw_held = payload;
      end
    end else begin
      if (aw_holding) fail("AWVALID dropped before its handshake");
      aw_holding = 0;
      axi_awready = chance(aw_ready_percent);
    end
  endfunction

  function automatic void w_channel(int now);
    logic [288:0] payload;
    bit ready;
    payload = {axi_wdata, axi_wstrb, axi_wlast};
    if (axi_wvalid === 1'b1) begin
      if (w_holding && payload != w_held) fail("W payload changed before its handshake");
      ready = chance(w_ready_percent);
      axi_wready = ready;
      if (ready) begin
        on_w(axi_wdata, axi_wstrb, axi_wlast, now + 1);
        w_holding = 0;
      end else begin
        w_holding = 1;
        w_held = payload;
      end
    end else begin
      if (w_holding) fail("WVALID dropped before its handshake");
      w_holding = 0;
      axi_wready = chance(w_ready_percent);
    end
  endfunction

  // While a test holds the request port, the driver neither drops req_valid nor predicts a transfer.
  function automatic void drive_requests(int now);
    if (request_held) return;
    if (offer < 0 && send_queue.size() > 0) offer = send_queue.pop_front();
    req_valid = offer >= 0;
    if (offer < 0) return;
    req_data = rq_word[offer % MAX_REQUESTS];
    if (req_ready === 1'b1) begin
      accept_request(offer, now + 1);
      offer = -1;
    end
  endfunction

  function automatic void drive_acks(int now);
    int delay;
    req_written_valid = 0;
    if (ack_queue_edge.size() == 0 || ack_queue_edge[0] > now + 1) return;
    req_written_valid = 1;
    req_written_id = 8'(ack_queue_id[0]);

    // delay of an automatic acknowledge after its completion
    if (ack_queue_completion[0] >= 0) begin
      delay = now + 1 - ack_queue_completion[0];
      if (delay < 1)
        fail($sformatf("written acknowledge %02h at clk edge %0d, %0d cycles after its completion", ack_queue_id[0], now + 1,
                       delay));
      else if (ack_range_check && (delay < ack_delay_low || delay > ack_delay_high))
        fail($sformatf("written acknowledge %02h at clk edge %0d, %0d cycles after its completion, outside %0d to %0d",
                       ack_queue_id[0], now + 1, delay, ack_delay_low, ack_delay_high));
    end
    if (ack_queue_request[0] >= 0) written(ack_queue_request[0], now + 1);
    void'(ack_queue_request.pop_front());
    void'(ack_queue_id.pop_front());
    void'(ack_queue_edge.pop_front());
    void'(ack_queue_completion.pop_front());
  endfunction

  bit core_started = 0;

  // The test thread waits for these events instead of the clock edges, so that it always runs after the driver of
  // its clock in a time step and never reads or writes the driver's state in the other order.
  event core_edge_done;
  event reg_edge_done;

  always @(negedge clk) begin
    int now;
    now = cyc;
    if (core_in_reset(now) && core_seen_reset) begin
      core_started = 1;
      check_core_reset_outputs();
      check_lookups(now);
      drive_core_idle();
      drive_lookups(now);
    end else if (!rst_n || !core_started) begin
      drive_core_idle();
      drive_lookups(now);
    end else begin
      check_core_outputs();
      check_lookups(now);
      retire_windows(now);
      if (cpl_valid === 1'b1) on_completion(int'(cpl_id), int'(cpl_status), now);
      r_channel(now);
      b_channel(now);
      ar_channel(now);
      aw_channel(now);
      w_channel(now);
      drive_requests(now);
      drive_acks(now);
      drive_lookups(now);
      if (outstanding_requests > 0 && now - last_progress > 20000) begin
        fail("no completion for 20000 cycles with requests outstanding");
        last_progress = now;
      end
    end
    -> core_edge_done;
  end

  // register port: one transfer at a time, posted by the test
  bit reg_cmd_valid = 0;
  realtime reg_cmd_time;
  bit reg_cmd_write;
  logic [15:0] reg_cmd_address;
  logic [31:0] reg_cmd_data;
  logic [31:0] reg_cmd_result;
  bit reg_cmd_aborted;
  int reg_cmd_done = 0;
  int reg_busy = 0;
  int reg_first = 0;
  bit reg_started = 0;

  function automatic void reg_start(int now);
    reg_req = 1;
    reg_we = reg_cmd_write;
    reg_addr = reg_cmd_address;
    reg_wdata = reg_cmd_data;
    reg_busy = 1;
    reg_first = now + 1;
    reg_cmd_valid = 0;
  endfunction

  // a transfer posted in the time step of a register clock edge starts at the next edge
  function automatic bit reg_cmd_posted();
    return reg_cmd_valid && reg_cmd_time < $realtime;
  endfunction

  // post a transfer to the register driver
  function automatic void reg_post(bit write, logic [15:0] address, logic [31:0] data);
    reg_cmd_write = write;
    reg_cmd_address = address;
    reg_cmd_data = data;
    reg_cmd_time = $realtime;
    reg_cmd_valid = 1;
  endfunction

  function automatic void reg_abort();
    if (reg_busy) begin
      reg_busy = 0;
      reg_cmd_aborted = 1;
      reg_cmd_done++;
    end
    reg_req = 0;
  endfunction

  always @(negedge reg_clk) begin
    int now;
    now = reg_cyc;
    if (reg_in_reset(now) && reg_seen_reset) begin
      reg_started = 1;
      if (reg_ack !== 1'b0) fail("reg_ack not 0 in register reset");
      reg_abort();
      if (reg_release == 2 && reg_rst_n && reg_cmd_posted()) reg_start(now);
    end else if (!reg_rst_n || !reg_started) begin
      reg_abort();
    end else if (reg_busy) begin
      if ($isunknown(reg_ack)) fail("unknown reg_ack");
      if (reg_ack === 1'b1) begin
        if (now - reg_first < 2 || now - reg_first > 4)
          fail($sformatf("reg_ack %0d cycles after the request was sampled", now - reg_first));
        reg_cmd_result = reg_rdata;
        if (reg_cmd_write) rf_write(reg_cmd_address, reg_cmd_data);
        reg_req = 0;
        reg_busy = 0;
        reg_cmd_aborted = 0;
        reg_cmd_done++;
      end else if (now - reg_first > 4) begin
        fail($sformatf("no reg_ack for the transfer at %04h", reg_cmd_address));
        reg_abort();
      end
    end else begin
      if (reg_ack !== 1'b0) fail("reg_ack without a transfer, or longer than one cycle");
      if (reg_cmd_posted()) reg_start(now);
    end
    -> reg_edge_done;
  end

  task automatic reg_transfer(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] result,
                              output bit aborted);
    int target;
    target = reg_cmd_done + 1;
    reg_post(write, address, data);
    wait (reg_cmd_done >= target);
    result = reg_cmd_result;
    aborted = reg_cmd_aborted;
    @(core_edge_done);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] result;
    bit aborted;
    reg_transfer(1, address, data, result, aborted);
    if (aborted) fail($sformatf("write of %04h cut by a reset", address));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit aborted;
    reg_transfer(0, address, 0, data, aborted);
    if (aborted) fail($sformatf("read of %04h cut by a reset", address));
  endtask

  task automatic reg_expect(logic [15:0] address);
    logic [31:0] data;
    logic [31:0] mask;
    reg_read(address, data);
    mask = rf_mask(address);
    if ((data & mask) !== (rf_expected(address) & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, rf_expected(address), mask));
  endtask

  task automatic reg_expect_value(logic [15:0] address, logic [31:0] value, logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("register %04h reads %08h, expected %08h", address, data, value));
  endtask

  // test steps
  task automatic wait_cycles(int count);
    repeat (count) @(core_edge_done);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(reg_edge_done);
    @(core_edge_done);
  endtask

  // An asynchronous reset pin never changes at an edge of either clock, where the order of the flops and the
  // drivers that read it would decide the outcome. A change that would land on one is moved 2 ps later.
  function automatic bit on_edge(real period, real phase);
    real half;
    real offset;
    half = period / 2.0;
    offset = $realtime - phase;
    offset = offset - half * $floor(offset / half + 0.5);
    return offset < 0.0015 && offset > -0.0015;
  endfunction

  task automatic off_edges();
    while (on_edge(clk_period, 0.0) || on_edge(reg_period, reg_phase)) #(0.002);
  endtask

  function automatic bit all_done();
    return send_queue.size() == 0 && offer < 0 && outstanding_requests == 0 && slave_idle() && ack_queue_edge.size() == 0;
  endfunction

  task automatic drain();
    int limit;
    limit = cyc + 60000;
    while (!all_done() && cyc < limit) @(core_edge_done);
    if (!all_done()) fail($sformatf("traffic did not drain (%0d requests outstanding)", outstanding_requests));
    wait_cycles(8);
  endtask

  task automatic wait_dispatched();
    int limit;
    bit pending;
    limit = cyc + 20000;
    do begin
      @(core_edge_done);
      pending = send_queue.size() > 0 || offer >= 0;
      for (int page = 0; page < page_count; page++) begin
        if (fifo_count[page] > 0 && !(mv_active[page] && mv_started[page] && fifo_count[page] == 1)) pending = 1;
      end
    end while (pending && cyc < limit);
    if (pending) fail("requests were not all dispatched");
  endtask

  function automatic int free_id();
    int id;
    for (int tries = 0; tries < 1024; tries++) begin
      id = random_below(256);
      if (id_request[id] < 0) return id;
    end
    for (id = 0; id < 256; id++) if (id_request[id] < 0) return id;
    return -1;
  endfunction

  function automatic int post_now(int page, int line, int new_code, int old_code, int op, logic [43:0] rsvd, int fault,
                              int resp);
    int index;
    int id;
    index = request_count;
    request_count++;
    id = free_id();
    if (id < 0) fail("bench: no free request identifier");
    rq_word[index % MAX_REQUESTS] = encode_request(page_number[page], line, new_code, old_code, id, op, rsvd);
    rq_page[index % MAX_REQUESTS] = page;
    rq_fault[index % MAX_REQUESTS] = fault;
    rq_fault_resp[index % MAX_REQUESTS] = resp;
    rq_state[index % MAX_REQUESTS] = RQ_WAITING;
    rq_status[index % MAX_REQUESTS] = -1;
    rq_expected[index % MAX_REQUESTS] = -1;
    id_request[id] = index;
    send_queue.push_back(index);
    outstanding_requests++;
    return index;
  endfunction

  function automatic int grow_now(int page, int line, int growth);
    int old_code;
    int new_code;
    if (!page_synced[page] || (fifo_count[page] == 0 && page_await[page] < 0 && !queued(page))) begin
      page_predicted[page] = read_vector(page);
      page_synced[page] = 1;
    end
    old_code = code_of(page_predicted[page], line);
    new_code = old_code + growth;
    if (new_code > 8) new_code = 8;
    if (new_code <= old_code) begin
      for (int i = 0; i < line_count; i++) begin
        line = (line + 1) % 64;
        old_code = code_of(page_predicted[page], line);
        if (old_code < 8) break;
      end
      new_code = old_code + 1;
    end
    page_predicted[page][4 * line +: 4] = 4'(new_code);
    return post_now(page, line, new_code, old_code, OP_GROW, 0, FAULT_NONE, 0);
  endfunction

  function automatic bit queued(int page);
    foreach (send_queue[i]) if (rq_page[send_queue[i] % MAX_REQUESTS] == page) return 1;
    if (offer >= 0 && rq_page[offer % MAX_REQUESTS] == page) return 1;
    return 0;
  endfunction

  function automatic int invalidate_now(int page);
    return post_now(page, 0, 0, 0, OP_INVALIDATE, 0, FAULT_NONE, 0);
  endfunction

  task automatic wait_request(int index);
    int limit;
    limit = cyc + 30000;
    while (rq_state[index % MAX_REQUESTS] < RQ_COMPLETED && cyc < limit) @(core_edge_done);
    if (rq_state[index % MAX_REQUESTS] < RQ_COMPLETED) fail("request did not complete");
  endtask

  task automatic expect_status(int index, int status);
    wait_request(index);
    if (rq_status[index % MAX_REQUESTS] != status)
      fail($sformatf("request %0d completed with %0d, the test expects %0d", index, rq_status[index % MAX_REQUESTS], status));
  endtask

  task automatic wait_ready();
    int limit;
    limit = cyc + 4000;
    while (req_ready !== 1'b1 && cyc < limit) @(core_edge_done);
    if (req_ready !== 1'b1) fail("req_ready did not rise after reset");
  endtask

  // configuration through the register port, then wait until the core uses it
  task automatic apply_config(logic [39:0] meta, logic [39:0] ovf, int home, int drain);
    logic [31:0] status;
    bit drop;
    int tries;
    drop = meta != rf_meta || home != rf_home;
    if (meta != cfg_core.meta_base) for (int page = 0; page < page_count; page++) move_record(page, cfg_core.meta_base, meta);
    reg_write(16'h08, meta[31:0]);
    reg_write(16'h0C, {24'd0, meta[39:32]});
    reg_write(16'h10, ovf[31:0]);
    reg_write(16'h14, {24'd0, ovf[39:32]});
    reg_write(16'h18, home);
    reg_write(16'h1C, drain);
    wait_applied();
    cfg_core = rf_config();
    if (drop) for (int page = 0; page < page_count; page++) page_cache[page] = UNCACHED;
  endtask

  task automatic wait_applied();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(16'h04, status);
      tries++;
    end while (!status[1] && tries < 400);
    if (!status[1]) fail("STATUS.APPLIED did not rise");
  endtask

  function automatic void copy_record(int page, logic [39:0] from, logic [39:0] to);
    logic [39:0] source;
    logic [39:0] target;
    source = from + {6'd0, page_number[page], 6'd0};
    target = to + {6'd0, page_number[page], 6'd0};
    for (int i = 0; i < 8; i++) poke(target + 40'(8 * i), memory_read(source + 40'(8 * i)));
  endfunction

  task automatic core_reset(real length, bit with_slave);
    @(core_edge_done);
    #(clk_period * (0.05 + 0.4 * random_below(100) / 100.0));
    if (!with_slave && !slave_idle()) fail("bench: core reset alone during AXI traffic");
    off_edges();
    rst_n = 0;
    scoreboard_reset(with_slave);
    #(length);
    off_edges();
    rst_n = 1;
    cfg_core = rf_config();
  endtask

  task automatic reg_reset(real length);
    #(reg_period * (0.05 + 0.9 * random_below(100) / 100.0));
    off_edges();
    reg_rst_n = 0;
    rf_reset();
    #(length);
    off_edges();
    reg_rst_n = 1;
  endtask

  task automatic both_reset(real length, real skew);
    @(core_edge_done);
    #(clk_period * 0.3);
    off_edges();
    rst_n = 0;
    scoreboard_reset(1);
    #(skew);
    off_edges();
    reg_rst_n = 0;
    rf_reset();
    #(length);
    off_edges();
    rst_n = 1;
    #(skew);
    off_edges();
    reg_rst_n = 1;
    cfg_core = rf_config();
  endtask

  task automatic check_counters();
    wait_reg_cycles(40);
    reg_expect_value(16'h20, completed_ok, '1);
    reg_expect_value(16'h24, completed_failed, '1);
  endtask

  task automatic check_status_idle();
    wait_reg_cycles(40);
    reg_expect_value(16'h04, 32'h7, 32'h7);
  endtask

  function automatic void slave_profile(int ar, int aw, int w, int latency_low, int latency_high, int b_low, int b_high,
                                        int gap, bit interleaved, bit reordered);
    ar_ready_percent = ar;
    aw_ready_percent = aw;
    w_ready_percent = w;
    read_latency_low = latency_low;
    read_latency_high = latency_high;
    b_delay_low = b_low;
    b_delay_high = b_high;
    r_gap_percent = gap;
    r_order = r_order_forced >= 0 ? r_order_forced : interleaved ? R_RANDOM : R_BURSTS;
    reorder_b = reordered;
  endfunction

  task automatic power_up();
    #(0.3);
    rst_n = 0;
    reg_rst_n = 0;
    rf_reset();
    cfg_core = rf_config();
    #(2.0 * reset_ns);
    off_edges();
    reg_rst_n = 1;
    #(clk_period * 0.37);
    off_edges();
    rst_n = 1;
    wait_ready();
  endtask

  // the test thread hands the work below to one process, so that the simulator does not copy it into every call site
  localparam int SERVICE_GROW = 0;
  localparam int SERVICE_POST = 1;
  localparam int SERVICE_INVALIDATE = 2;
  localparam int SERVICE_NEW_PAGE = 3;
  localparam int SERVICE_RANDOM = 4;
  localparam int SERVICE_SYNC = 5;
  localparam int SERVICE_FETCH = 6;
  localparam int SERVICE_STORE = 7;
  localparam int SERVICE_MOVE = 8;
  localparam int SERVICE_FRAME_PAGE = 9;

  int service_op;
  int service_args [8];
  logic [255:0] service_vector;
  logic [255:0] service_beat;
  logic [43:0] service_bits;
  logic [39:0] service_from;
  logic [39:0] service_to;
  int service_result;
  int service_requested = 0;
  int service_completed = 0;
  int discard;

  always @(service_requested) begin
    if (service_requested != service_completed) case (service_op)
      SERVICE_GROW: service_result = grow_now(service_args[0], service_args[1], service_args[2]);
      SERVICE_POST: service_result = post_now(service_args[0], service_args[1], service_args[2], service_args[3],
                                              service_args[4], service_bits, service_args[5], service_args[6]);
      SERVICE_INVALIDATE: service_result = invalidate_now(service_args[0]);
      SERVICE_NEW_PAGE: service_result = new_page_now(service_args[0], service_vector);
      SERVICE_RANDOM: service_result = random_request_now(service_args[0], service_args[1], service_args[2]);
      SERVICE_SYNC: sync_now(service_args[0]);
      SERVICE_FETCH: service_vector = read_vector(service_args[0]);
      SERVICE_STORE: write_record(service_from, service_args[0], service_vector, service_beat);
      SERVICE_FRAME_PAGE: service_result = add_page(service_from[27:0], fresh_ovf(), service_vector);
      default: copy_record(service_args[0], service_from, service_to);
    endcase
    service_completed = service_requested;
  end

  // A run in Verilator stops when one time step takes more than 100 active iterations, and each call here takes two,
  // so a long run of calls in one time step goes on from the inactive region after every 16.
  realtime service_time = -1.0;
  int service_calls = 0;

  task automatic service(int op);
    if ($realtime != service_time) begin
      service_time = $realtime;
      service_calls = 0;
    end
    service_calls++;
    if (service_calls % 16 == 0) #0;
    service_op = op;
    service_requested++;
    wait (service_completed == service_requested);
  endtask

  task automatic grow(int page, int line, int growth, output int index);
    service_args[0] = page;
    service_args[1] = line;
    service_args[2] = growth;
    service(SERVICE_GROW);
    index = service_result;
  endtask

  task automatic post(int page, int line, int new_code, int old_code, int op, logic [43:0] rsvd, int fault, int resp,
                      output int index);
    service_args[0] = page;
    service_args[1] = line;
    service_args[2] = new_code;
    service_args[3] = old_code;
    service_args[4] = op;
    service_bits = rsvd;
    service_args[5] = fault;
    service_args[6] = resp;
    service(SERVICE_POST);
    index = service_result;
  endtask

  task automatic invalidate(int page, output int index);
    service_args[0] = page;
    service(SERVICE_INVALIDATE);
    index = service_result;
  endtask

  task automatic new_page(int set, logic [255:0] vector, output int page);
    service_args[0] = set;
    service_vector = vector;
    service(SERVICE_NEW_PAGE);
    page = service_result;
  endtask

  // a page of a chosen frame number
  task automatic frame_page(logic [27:0] number, logic [255:0] vector, output int page);
    service_from = {12'd0, number};
    service_vector = vector;
    service(SERVICE_FRAME_PAGE);
    page = service_result;
  endtask

  // Arguments are drawn one statement at a time below, because simulators evaluate a call's arguments in
  // different orders, and two draws in one call would give each simulator other values.
  task automatic new_random_page(int low, int high, output int page);
    int set;
    set = random_below(256);
    new_page(set, random_vector(low, high), page);
  endtask

  task automatic new_span_page(int line, int prefix_low, int prefix_high, int old_low, int old_high, int sectors_low,
                               int sectors_high, output int page);
    int set;
    int prefix;
    int old_code;
    set = random_below(256);
    prefix = random_range(prefix_low, prefix_high);
    old_code = random_range(old_low, old_high);
    new_page(set, span_vector(line, prefix, old_code, random_range(sectors_low, sectors_high)), page);
  endtask

  task automatic grow_random(int page, int growth_low, int growth_high, output int index);
    int line;
    line = random_below(64);
    grow(page, line, random_range(growth_low, growth_high), index);
  endtask

  task automatic random_request(int page, int error_percent, int fault_percent, output int index);
    service_args[0] = page;
    service_args[1] = error_percent;
    service_args[2] = fault_percent;
    service(SERVICE_RANDOM);
    index = service_result;
  endtask

  task automatic sync_prediction(int page);
    service_args[0] = page;
    service(SERVICE_SYNC);
  endtask

  task automatic fetch_vector(int page, output logic [255:0] vector);
    service_args[0] = page;
    service(SERVICE_FETCH);
    vector = service_vector;
  endtask

  task automatic store_record(logic [39:0] base, int page, logic [255:0] vector, logic [255:0] beat1);
    service_from = base;
    service_args[0] = page;
    service_vector = vector;
    service_beat = beat1;
    service(SERVICE_STORE);
  endtask

  task automatic move_record(int page, logic [39:0] from, logic [39:0] to);
    service_args[0] = page;
    service_from = from;
    service_to = to;
    service(SERVICE_MOVE);
  endtask

  // test sequences
  task automatic standard_config(int home, int drain);
    apply_config(META_BASE, OVF_BASE, home, drain);
  endtask

  task automatic wait_outstanding_below(int limit);
    while (outstanding_requests >= limit) @(core_edge_done);
  endtask

  function automatic int random_legal_line(int page);
    int line;
    line = random_below(64);
    for (int i = 0; i < line_count; i++) begin
      if (code_of(page_predicted[page], (line + i) % 64) < 8) return (line + i) % 64;
    end
    return line;
  endfunction

  function automatic void sync_now(int page);
    if (fifo_count[page] == 0 && page_await[page] < 0 && !queued(page)) begin
      page_predicted[page] = read_vector(page);
      page_synced[page] = 1;
    end
  endfunction

  // one request of a random mix; returns its index
  function automatic int random_request_now(int page, int error_percent, int fault_percent);
    int pick;
    int line;
    int old_code;
    int index;
    int fault;
    sync_now(page);
    pick = random_below(100);
    line = random_legal_line(page);
    old_code = code_of(page_predicted[page], line);
    if (pick < error_percent) begin
      case (random_below(7))
        0: return post_now(page, line, old_code + 1, (old_code + 1 + random_below(7)) % 9, OP_GROW, 0, FAULT_NONE, 0);
        1: return post_now(page, line, old_code, old_code, OP_GROW, 0, FAULT_NONE, 0);
        2: return post_now(page, line, random_range(9, 15), old_code, OP_GROW, 0, FAULT_NONE, 0);
        3: return post_now(page, line, old_code + 1, old_code, OP_GROW, 44'd1 << random_below(44), FAULT_NONE, 0);
        4: return post_now(page, line, old_code + 1, old_code, random_range(2, 3), 0, FAULT_NONE, 0);
        5: return invalidate_now(page);
        default: return post_now(page, line, old_code == 0 ? 0 : old_code - 1, old_code, OP_GROW, 0, FAULT_NONE, 0);
      endcase
    end
    fault = random_below(100) < fault_percent ? random_range(FAULT_FILL, FAULT_VECTOR) : FAULT_NONE;
    index = grow_now(page, line, random_range(1, 3));
    rq_fault[index % MAX_REQUESTS] = fault;
    rq_fault_resp[index % MAX_REQUESTS] = random_range(2, 3);
    if (fault != FAULT_NONE) page_synced[page] = 0;
    return index;
  endfunction

  task automatic random_traffic(int count, int limit, int error_percent, int fault_percent, int same_page_percent);
    int page;
    int index;
    for (int i = 0; i < count; i++) begin
      wait_outstanding_below(limit);
      if (chance(same_page_percent) && request_count > 0) page = rq_page[(request_count - 1) % MAX_REQUESTS];
      else page = random_below(page_count);
      random_request(page, error_percent, fault_percent, index);
      if (chance(10)) wait_cycles(random_range(1, 40));
    end
  endtask

  task automatic test_workload(bit interleaved, output real gbps);
    logic [255:0] words [1024];
    logic [255:0] header;
    int pages;
    int requests;
    int first_page;
    int start;
    int finish;
    int first;
    int last;
    int index;
    int page;
    logic [95:0] word;
    logic [63:0] value;
    logic [39:0] address;
    gbps = -1.0;
    for (int i = 0; i < 1024; i++) words[i] = '0;
    $readmemh("tb/vectors/workload.hex", words);
    header = words[0];
    pages = int'(header[15:0]);
    requests = int'(header[31:16]);
    if (pages == 0 || requests == 0 || 1 + 3 * pages + requests > 1024) fail("workload vectors missing or too long");
    slave_profile(100, 100, 100, 64, 64, 4, 4, 0, interleaved, 0);
    lookup_rate = 25;
    ack_delay_low = 1;
    ack_delay_high = 4;
    ack_range_check = 1;
    apply_config(header[89:50], header[129:90], int'(header[41:32]), int'(header[49:42]));
    first_page = page_count;
    for (int p = 0; p < pages; p++) begin
      page = add_page(words[1 + 3 * p][27:0], words[1 + 3 * p][39:28], words[2 + 3 * p]);
    end
    start = cyc;
    for (int r = 0; r < requests; r++) begin
      word = words[1 + 3 * pages + r][95:0];
      while (id_request[word[49:42]] >= 0 || send_queue.size() >= 4) @(core_edge_done);
      index = request_count;
      request_count++;
      rq_word[index % MAX_REQUESTS] = word;
      rq_page[index % MAX_REQUESTS] = page_of_frame[word[27:0]];
      rq_fault[index % MAX_REQUESTS] = FAULT_NONE;
      rq_fault_resp[index % MAX_REQUESTS] = 0;
      rq_state[index % MAX_REQUESTS] = RQ_WAITING;
      rq_status[index % MAX_REQUESTS] = -1;
      rq_expected[index % MAX_REQUESTS] = int'(words[1 + 3 * pages + r][97:96]);
      id_request[word[49:42]] = index;
      send_queue.push_back(index);
      outstanding_requests++;
    end
    drain();
    finish = cpl_edge_log.size() > 0 ? cpl_edge_log[cpl_edge_log.size() - 1] : cyc;

    // the completions at one eighth and seven eighths of the run, counted from 1 (the 35th and 245th of 280)
    first = cpl_edge_log.size() / 8;
    last = cpl_edge_log.size() * 7 / 8;
    if (first < 1) first = 1;
    if (completions != requests) fail($sformatf("%0d completions for %0d workload requests", completions, requests));
    if (last > first && cpl_edge_log[last - 1] > cpl_edge_log[first - 1]) begin
      gbps = (cpl_beat_log[last - 1] - cpl_beat_log[first - 1]) * 32.0
             / ((cpl_edge_log[last - 1] - cpl_edge_log[first - 1]) * clk_period);
      $display("FIGURE axi_gbps %0.2f", gbps);
      $display("steady state from completion %0d at edge %0d to completion %0d at edge %0d, %0d beats", first,
               cpl_edge_log[first - 1], last, cpl_edge_log[last - 1], cpl_beat_log[last - 1] - cpl_beat_log[first - 1]);
    end
    $display("FIGURE cycles %0d", finish - start);

    for (int p = 0; p < pages; p++) begin
      page = first_page + p;
      value = DIGEST_START;
      for (int i = 0; i < 512; i++) value = fold(value, memory_read({page_number[page], 12'd0} + 40'(8 * i)));
      for (int i = 0; i < 512; i++) begin
        address = cfg_core.ovf_base + {16'd0, page_ovf[page], 12'd0} + 40'(8 * i);
        value = fold(value, memory_read(address));
      end
      if (value != words[1 + 3 * p][103:40]) fail($sformatf("page %07h differs from the model's final image", page_number[page]));
      if (read_vector(page) != words[3 + 3 * p]) fail($sformatf("vector of page %07h differs from the model's", page_number[page]));
    end
    check_counters();
    check_status_idle();
  endtask

  // the workload with R beats mixed at random across IDs, held to 95% of one R and one W beat a cycle
  task automatic test_interleaved();
    real gbps;
    string figure;
    string goal;
    test_workload(1, gbps);
    figure = $sformatf("%0.2f", gbps);
    goal = $sformatf("%0.2f", 0.95 * 2.0 * 32.0 / clk_period);
    if (gbps < 0.0) fail("the interleaved workload gave no figure");
    else if (figure.atoreal() < goal.atoreal())
      fail($sformatf("%s GB/s with R beats mixed at random, under the goal of %s GB/s", figure, goal));
    else $display("%s GB/s with R beats mixed at random, the goal is %s GB/s", figure, goal);
  endtask

  task automatic test_random();
    int pages;
    int home;
    home = 4 * random_range(32, 128);
    if (seed % 2 == 1) slave_profile(75, 75, 75, 1, 90, 0, 60, 10, 1, 1);
    else slave_profile(40, 50, 45, 20, 120, 0, 150, 25, 1, 1);
    if (r_order_forced < 0 && seed % 2 == 0) r_order = R_ALTERNATE;
    lookup_rate = 60;
    lookup_pair_percent = 25;
    ack_delay_low = 1;
    ack_delay_high = 40;
    standard_config(home, random_range(2, 24));
    $display("random traffic: H %0d, HZ_DRAIN %0d", cfg_core.home, cfg_core.hz_drain);
    for (int set = 0; set < 12; set++) begin
      for (int i = 0; i < (set < 3 ? 3 : 2); i++) begin
        new_page(8'h40 + set, random_vector(0, random_range(4, 8)), pages);
      end
    end
    random_traffic(seed % 2 == 1 ? 300 : 200, 14, 12, 6, 20);
    drain();
    check_counters();
    check_status_idle();
  endtask

  // vector with the span start at the given alignment, in the given region of H = 256
  function automatic logic [255:0] shaped_vector(int region, int growth, int alignment, output int line);
    logic [255:0] vector;
    int start;
    int finish;
    for (int tries = 0; tries < 400; tries++) begin
      case (region)
        0: vector = random_vector(0, 3);
        1: vector = random_vector(2, 6);
        default: vector = random_vector(5, 8);
      endcase
      line = region == 0 ? random_below(60) : region == 1 ? random_range(16, 40) : random_range(52, 62);
      vector[4 * line +: 4] = 4'(random_range(0, 8 - growth));
      start = offset_of(vector, line + 1);
      finish = offset_of(vector, line_count);
      if (start % 4 != alignment) continue;
      if (start == finish) continue;
      if (region == 0 && finish + growth > 256) continue;
      if (region == 1 && !(start < 256 && finish + growth > 256)) continue;
      if (region == 2 && start < 256) continue;
      return vector;
    end
    fail("bench: could not shape a vector");
    return vector;
  endfunction

  task automatic test_grow();
    int page;
    int line;
    int index;
    logic [255:0] vector;
    slave_profile(85, 85, 85, 8, 40, 0, 20, 5, 1, 1);
    lookup_rate = 40;
    standard_config(256, 12);

    // every growth at every start alignment, in home, across H and in the overflow chunk
    for (int region = 0; region < 3; region++) begin
      for (int growth = 1; growth <= 8; growth++) begin
        for (int alignment = 0; alignment < 4; alignment++) begin
          vector = shaped_vector(region, growth, alignment, line);
          new_page(random_below(256), vector, page);
          wait_outstanding_below(12);
          post(page, line, code_of(vector, line) + growth, code_of(vector, line), OP_GROW, 0, FAULT_NONE, 0, index);
          rq_expected[index % MAX_REQUESTS] = STATUS_OK;
        end
      end
    end

    // empty spans: the last line, and a line followed only by empty lines
    for (int growth = 1; growth <= 8; growth++) begin
      vector = random_vector(0, 8);
      vector[4 * 63 +: 4] = 4'(8 - growth);
      new_page(random_below(256), vector, page);
      post(page, 63, 8, 8 - growth, OP_GROW, 0, FAULT_NONE, 0, index);
      vector = random_vector(0, 8);
      line = random_range(20, 50);
      for (int i = line; i < line_count; i++) vector[4 * i +: 4] = 0;
      new_page(random_below(256), vector, page);
      wait_outstanding_below(12);
      post(page, line, growth, 0, OP_GROW, 0, FAULT_NONE, 0, index);
    end

    // the longest move: E + d = 512
    vector = '1;
    for (int i = 0; i < line_count; i++) vector[4 * i +: 4] = 8;
    vector[4 * 3 +: 4] = 7;
    new_page(random_below(256), vector, page);
    post(page, 3, 8, 7, OP_GROW, 0, FAULT_NONE, 0, index);
    drain();

    // H at its limits
    standard_config(128, 16);
    for (int i = 0; i < 20; i++) begin
      new_random_page(1, 8, page);
      grow_random(page, 1, 8, index);
    end
    drain();
    standard_config(512, 16);
    for (int i = 0; i < 20; i++) begin
      page = random_below(page_count);
      grow_random(page, 1, 4, index);
    end
    drain();
    check_counters();
  endtask

  // lookups every cycle on both ports at the edges and inside the windows of one move at a time, the write port
  // always on the block that holds the end of the moved span
  task automatic target_move(int page, int line, int growth);
    plan_t plan;
    logic [255:0] vector;
    int old_code;
    sync_prediction(page);
    vector = page_predicted[page];
    old_code = code_of(vector, line);
    plan = make_plan(cfg_core, page_number[page], page_ovf[page], vector, line, old_code,
                     old_code + growth > 8 ? 8 : old_code + growth);
    lookup_targets.delete();
    if (plan.home_valid) begin
      lookup_targets.push_back(plan.home_first - 1);
      lookup_targets.push_back(plan.home_first);
      lookup_targets.push_back(plan.home_first + (plan.home_last - plan.home_first) / 2);
      lookup_targets.push_back(plan.home_last);
      lookup_targets.push_back(plan.home_last + 1);
    end
    if (plan.ovf_valid) begin
      lookup_targets.push_back(plan.ovf_first - 1);
      lookup_targets.push_back(plan.ovf_first);
      lookup_targets.push_back(plan.ovf_last);
      lookup_targets.push_back(plan.ovf_last + 1);
    end
    if (lookup_targets.size() == 0) lookup_targets.push_back({page_number[page], 6'd0});
    else lookup_targets.push_front(plan.ovf_valid ? plan.ovf_last : plan.home_last);
  endtask

  task automatic hazard_move(int page, int line, int growth, int fault, int resp);
    int index;
    request_t request;
    sync_prediction(page);
    grow(page, line, growth, index);
    request = decode_request(rq_word[index % MAX_REQUESTS]);
    page_predicted[page][4 * request.line +: 4] = 4'(request.old_code);
    target_move(page, request.line, request.new_code - request.old_code);
    page_predicted[page][4 * request.line +: 4] = 4'(request.new_code);
    rq_fault[index % MAX_REQUESTS] = fault;
    rq_fault_resp[index % MAX_REQUESTS] = resp;
    wait_request(index);
    wait_cycles(random_range(20, 40));
  endtask

  // all lines 4 sectors, and lines from 40 on grown so that the new span ends the given sectors past H = 256 once
  // line 20 grows by one
  function automatic logic [255:0] bound_vector(int past);
    logic [255:0] vector;
    int extra;
    int step;
    for (int i = 0; i < line_count; i++) vector[4 * i +: 4] = 4'd4;
    extra = past - 1;
    for (int i = 40; extra > 0; i++) begin
      step = extra < 4 ? extra : 4;
      vector[4 * i +: 4] = 4'(4 + step);
      extra -= step;
    end
    return vector;
  endfunction

  task automatic test_hazard();
    int pages [8];
    int index;
    int other;
    int bound_page;
    logic [255:0] vector;
    slave_profile(100, 100, 100, 16, 40, 2, 10, 0, 0, 0);
    standard_config(256, 16);
    lookup_mode = 1;
    lookup_rate = 100;
    ack_delay_low = 1;
    ack_delay_high = 3;
    for (int i = 0; i < 8; i++) new_random_page(2, 6, pages[i]);

    // a miss, then hits, at every phase of the move
    hazard_move(pages[0], 30, 1, FAULT_NONE, 0);
    hazard_move(pages[0], 10, 2, FAULT_NONE, 0);
    hazard_move(pages[0], 50, 3, FAULT_NONE, 0);

    // write data slowed down, and the B responses held long after the vector write
    slave_profile(100, 100, 30, 16, 40, 80, 120, 0, 0, 0);
    hazard_move(pages[1], 20, 2, FAULT_NONE, 0);
    hazard_move(pages[1], 40, 1, FAULT_NONE, 0);
    slave_profile(50, 50, 60, 16, 40, 2, 10, 0, 0, 0);
    hazard_move(pages[2], 5, 1, FAULT_NONE, 0);

    // moves that end without a clean vector write
    slave_profile(100, 100, 100, 16, 40, 2, 10, 0, 0, 0);
    hazard_move(pages[3], 20, 1, FAULT_READ, 2);
    hazard_move(pages[3], 20, 1, FAULT_WRITE, 3);
    hazard_move(pages[4], 30, 2, FAULT_VECTOR, 2);
    hazard_move(pages[4], 30, 1, FAULT_NONE, 0);

    // requests that hold no window
    target_move(pages[5], 7, 1);
    sync_prediction(pages[5]);
    post(pages[5], 7, 9, code_of(page_predicted[pages[5]], 7), OP_GROW, 0, FAULT_NONE, 0, index);
    wait_request(index);
    post(pages[5], 7, 8, (code_of(page_predicted[pages[5]], 7) + 1) % 8, OP_GROW, 0, FAULT_NONE, 0, index);
    wait_request(index);
    invalidate(pages[5], index);
    wait_request(index);
    hazard_move(pages[5], 7, 1, FAULT_NONE, 0);

    // an empty span
    vector = random_vector(1, 6);
    for (int i = 40; i < line_count; i++) vector[4 * i +: 4] = 0;
    new_page(random_below(256), vector, other);
    hazard_move(other, 39, 3, FAULT_NONE, 0);

    // other drain settings: the first span AR waits HZ_DRAIN cycles
    standard_config(256, 0);
    hazard_move(pages[6], 12, 1, FAULT_NONE, 0);
    hazard_move(pages[6], 44, 2, FAULT_NONE, 0);
    standard_config(300, 40);
    hazard_move(pages[7], 30, 1, FAULT_NONE, 0);
    hazard_move(pages[7], 60, 2, FAULT_NONE, 0);
    standard_config(256, 200);
    hazard_move(pages[0], 25, 1, FAULT_NONE, 0);

    // back-to-back moves of one page, acknowledged at the first edge after each completion
    standard_config(256, 8);
    ack_delay_low = 1;
    ack_delay_high = 1;
    target_move(pages[1], 33, 1);
    grow(pages[1], 33, 1, index);
    grow(pages[1], 34, 1, index);
    grow(pages[1], 35, 2, index);
    wait_request(index);

    // both ports on one block in every cycle, from the take of each window to its drop
    lookup_mode = 2;
    lookup_pair_percent = 100;
    ack_delay_high = 3;
    for (int i = 0; i < 8; i++) hazard_move(pages[i], 6 + 7 * i, 1 + i % 3, FAULT_NONE, 0);

    // The last block of the overflow window on one port and the block past it on the other, in every cycle from the
    // request on. The windows end 3 to 6 blocks into the chunk, so the bound's bit 2 decides the answer past it in
    // the cycle that the window is taken.
    lookup_mode = LOOKUP_BOUND;
    lookup_pair_percent = 0;
    for (int past = 20; past <= 36; past += 8) begin
      new_page(random_below(256), bound_vector(past), bound_page);
      for (int port = 0; port < 2; port++) begin
        lookup_past_port = port;
        hazard_move(bound_page, 20, 1, FAULT_NONE, 0);
      end
    end

    // random lookups against concurrent moves
    lookup_mode = 0;
    lookup_pair_percent = 25;
    lookup_rate = 90;
    ack_delay_high = 10;
    random_traffic(40, 10, 5, 5, 25);
  endtask

  task automatic test_cache();
    int set_pages [6];
    int index;
    int a;
    int b;
    int c;
    logic [255:0] vector;
    slave_profile(100, 100, 100, 30, 60, 20, 50, 0, 1, 1);
    lookup_rate = 30;
    standard_config(256, 16);
    for (int i = 0; i < 6; i++) new_page(8'h34, random_vector(1, 6), set_pages[i]);
    a = set_pages[0];
    b = set_pages[1];
    c = set_pages[2];

    // a miss, then a hit with nothing else in the set
    grow(a, 10, 1, index);
    wait_request(index);
    wait_cycles(20);
    grow(a, 11, 1, index);
    wait_request(index);
    wait_cycles(20);

    // hit, miss, and a miss with both ways in flight, dispatched in consecutive cycles
    grow(a, 12, 1, index);
    grow(b, 12, 2, index);
    grow(c, 12, 1, index);
    drain();
    grow(a, 13, 1, index);
    grow(b, 13, 1, index);
    grow(c, 13, 1, index);
    grow(set_pages[3], 13, 1, index);
    drain();

    // both ways busy with cached pages, then a third
    grow(b, 14, 1, index);
    grow(c, 14, 1, index);
    wait_request(index);
    wait_cycles(30);
    grow(b, 15, 1, index);
    grow(c, 15, 1, index);
    grow(a, 15, 1, index);
    grow(set_pages[4], 15, 1, index);
    drain();

    // requests that fail on a cached page make no access
    grow(a, 16, 1, index);
    wait_request(index);
    wait_cycles(10);
    if (page_cache[a] == CACHED) begin
      sync_prediction(a);
      post(a, 16, 8, (code_of(page_predicted[a], 16) + 3) % 8, OP_GROW, 0, FAULT_NONE, 0, index);
      post(a, 16, code_of(page_predicted[a], 16), code_of(page_predicted[a], 16), OP_GROW, 0, FAULT_NONE, 0, index);
      post(a, 16, 12, code_of(page_predicted[a], 16), OP_GROW, 0, FAULT_NONE, 0, index);
      post(a, 16, 8, 1, OP_GROW, 44'h800_0000_0000, FAULT_NONE, 0, index);
      post(a, 16, 8, 1, 3, 0, FAULT_NONE, 0, index);
      drain();
    end else begin
      fail("bench: page expected cached");
    end

    // another agent rewrites a cached record, then invalidates it
    vector = random_vector(0, 7);
    store_record(cfg_core.meta_base, a, vector, record_beat1(a));
    invalidate(a, index);
    wait_request(index);
    page_synced[a] = 0;
    grow(a, 20, 1, index);
    grow(a, 21, 1, index);
    drain();

    // invalidate a page that is not cached, and one between two moves of the page
    invalidate(set_pages[5], index);
    grow(b, 22, 1, index);
    invalidate(b, index);
    grow(b, 23, 1, index);
    drain();

    // a mix over three sets of four pages
    for (int set = 0; set < 2; set++) for (int i = 0; i < 4; i++) new_page(8'h50 + set, random_vector(0, 6), index);
    slave_profile(90, 90, 90, 10, 70, 0, 60, 5, 1, 1);
    random_traffic(120, 10, 10, 0, 20);
    drain();
    check_counters();
  endtask

  task automatic test_order();
    int p;
    int q;
    int index;
    int first;
    int table_pages [9];
    logic [255:0] vector;
    slave_profile(100, 100, 100, 5, 40, 40, 120, 0, 1, 1);
    lookup_rate = 40;
    standard_config(256, 16);
    for (int i = 0; i < line_count; i++) vector[4 * i +: 4] = 4;
    new_page(8'h07, vector, p);
    new_page(8'h08, random_vector(2, 6), q);

    // back-to-back requests for one page with delayed, reordered B responses
    ack_delay_low = 1;
    ack_delay_high = 2;
    post(p, 10, 6, 4, OP_GROW, 0, FAULT_NONE, 0, index);
    page_predicted[p][4 * 10 +: 4] = 6;
    page_synced[p] = 1;
    grow(q, 5, 2, index);
    grow(p, 20, 1, index);
    grow(q, 6, 1, index);
    grow(p, 21, 2, index);
    grow(p, 9, 1, index);
    drain();
    for (int round = 0; round < 6; round++) begin
      grow_random(p, 1, 2, index);
      grow(q, random_below(64), 1, index);
      grow(p, random_below(64), 1, index);
    end
    drain();

    // the next move of a page waits for the written acknowledge
    ack_auto = 0;
    grow(p, 30, 1, first);
    grow(p, 31, 1, index);
    wait_request(first);
    wait_cycles(300);
    if (rq_state[index % MAX_REQUESTS] >= RQ_COMPLETED) fail("same-page request ran before the written acknowledge");
    for (int i = 0; i < 4; i++) begin
      ack_queue_request.push_back(-1);
      ack_queue_id.push_back(free_id());
      ack_queue_edge.push_back(cyc);
      ack_queue_completion.push_back(-1);
    end
    wait_cycles(200);
    if (rq_state[index % MAX_REQUESTS] >= RQ_COMPLETED) fail("an unmatched acknowledge released the page");
    release_ack(first);
    wait_request(index);
    release_ack(index);

    // eight moves await the acknowledge, so a ninth grow waits
    for (int i = 0; i < 9; i++) new_random_page(1, 6, table_pages[i]);
    for (int i = 0; i < 8; i++) grow(table_pages[i], random_below(64), 1, index);
    while (awaiting < 8) @(core_edge_done);
    grow(table_pages[8], random_below(64), 1, index);
    wait_cycles(400);
    if (rq_state[index % MAX_REQUESTS] >= RQ_COMPLETED) fail("a grow request ran while 8 moves await the acknowledge");
    release_ack(page_await[table_pages[3]]);
    wait_request(index);
    for (int i = 0; i < 9; i++) if (page_await[table_pages[i]] >= 0) release_ack(page_await[table_pages[i]]);
    ack_auto = 1;
    drain();
    check_counters();
  endtask

  task automatic release_ack(int index);
    ack_queue_request.push_back(index);
    ack_queue_id.push_back(decode_request(rq_word[index % MAX_REQUESTS]).id);
    ack_queue_edge.push_back(cyc);
    ack_queue_completion.push_back(-1);
  endtask

  task automatic fault_case(int fault, int resp, int position, int expected, bit cached_after);
    int page;
    int index;
    new_random_page(2, 6, page);
    grow(page, random_range(5, 25), 2, index);
    rq_fault[index % MAX_REQUESTS] = fault;
    rq_fault_resp[index % MAX_REQUESTS] = resp | position << 2;
    rq_expected[index % MAX_REQUESTS] = expected;
    wait_request(index);
    page_synced[page] = 0;
    if ((page_cache[page] == CACHED) != cached_after) fail($sformatf("cache state %0d after fault %0d", page_cache[page], fault));
    grow(page, random_range(30, 60), 1, index);
    rq_expected[index % MAX_REQUESTS] = STATUS_OK;
  endtask

  task automatic test_errors();
    int page;
    int index;
    logic [255:0] vector;
    logic [255:0] beat1;
    slave_profile(90, 90, 90, 5, 30, 0, 30, 0, 1, 1);
    lookup_rate = 30;
    standard_config(256, 8);

    // every response error on every kind of access
    for (int resp = 2; resp <= 3; resp++) begin
      for (int position = 0; position < 3; position++) begin
        fault_case(FAULT_FILL, resp, position, STATUS_RECORD, 0);
        fault_case(FAULT_READ, resp, position, STATUS_BUS, 1);
        fault_case(FAULT_WRITE, resp, position, STATUS_BUS, 0);
      end
      fault_case(FAULT_VECTOR, resp, 0, STATUS_BUS, 0);
    end
    drain();

    // an illegal code at every line position, 9 first and then the others in turn, then the records repaired
    for (int pass = 0; pass < 2; pass++) begin
      for (int line = 0; line < line_count; line++) begin
        vector = random_vector(0, 8);
        vector[4 * line +: 4] = 4'(pass == 0 ? 9 : 10 + line % 6);
        vector[4 * ((line + 7) % 64) +: 4] = 4'(random_below(8));
        new_page(random_below(256), vector, page);
        wait_outstanding_below(12);
        post(page, (line + 7) % 64, 8, code_of(vector, (line + 7) % 64), OP_GROW, 0, FAULT_NONE, 0, index);
        rq_expected[index % MAX_REQUESTS] = STATUS_RECORD;
      end
    end
    drain();
    for (int p = page_count - 128; p < page_count; p++) begin
      fetch_vector(p, vector);
      for (int line = 0; line < line_count; line++) if (code_of(vector, line) > 8) vector[4 * line +: 4] = 4'(random_below(8));
      store_record(cfg_core.meta_base, p, vector, record_beat1(p));
      page_synced[p] = 0;
      wait_outstanding_below(12);
      grow(p, random_below(64), 1, index);
      rq_expected[index % MAX_REQUESTS] = STATUS_OK;
    end
    drain();

    // reserved record bits: bits 15:12 of the overflow index and every reserved byte
    for (int bit_index = 12; bit_index < 256; bit_index += (bit_index < 16 ? 1 : 8)) begin
      vector = random_vector(0, 7);
      new_page(random_below(256), vector, page);
      beat1 = record_beat1(page);
      beat1[bit_index + (bit_index < 16 ? 0 : random_below(8))] = 1'b1;
      store_record(cfg_core.meta_base, page, vector, beat1);
      wait_outstanding_below(12);
      grow(page, 0, 1, index);
      rq_expected[index % MAX_REQUESTS] = STATUS_RECORD;
    end
    drain();

    // illegal requests on a cached page and on pages that are not cached
    new_random_page(1, 5, page);
    grow(page, 3, 1, index);
    wait_request(index);
    wait_cycles(10);
    for (int round = 0; round < 2; round++) begin
      for (int code = 9; code < 16; code++) illegal(page, 5, code, -1, OP_GROW, 0);
      illegal(page, 5, -2, -1, OP_GROW, 0);
      illegal(page, 5, -3, -1, OP_GROW, 0);
      illegal(page, 5, -1, -4, OP_GROW, 0);
      for (int b = 0; b < 44; b++) illegal(page, 5, -1, -1, OP_GROW, 44'd1 << b);
      illegal(page, 5, -1, -1, 2, 0);
      illegal(page, 5, -1, -1, 3, 0);
      illegal(page, 5, -1, -1, OP_INVALIDATE, 44'd1 << random_below(44));
      drain();
      new_random_page(1, 5, page);
    end

    // failures among many moves in flight, so that their completions and tag writes meet
    slave_profile(100, 100, 100, 5, 30, 0, 12, 0, 1, 1);
    random_traffic(200, 14, 25, 25, 5);
    drain();
    check_counters();
  endtask

  // new -1: old + 1, -2: equal to old, -3: below old; old -1: the cached code, -4: stale
  task automatic illegal(int page, int line, int new_code, int old_code, int op, logic [43:0] rsvd);
    int code;
    int index;
    sync_prediction(page);
    code = code_of(page_predicted[page], line);
    if (old_code == -1) old_code = code;
    if (old_code == -4) old_code = (code + 2) % 8;
    if (new_code == -1) new_code = old_code + 1;
    if (new_code == -2) new_code = old_code;
    if (new_code == -3) new_code = old_code > 0 ? old_code - 1 : 0;
    wait_outstanding_below(8);
    post(page, line, new_code, old_code, op, rsvd, FAULT_NONE, 0, index);
    rq_expected[index % MAX_REQUESTS] = STATUS_REQUEST;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int pages [10];
    int index;
    int home_values [10] = '{0, 64, 124, 126, 130, 513, 516, 1020, 1023, 2};
    lookup_rate = 20;
    slave_profile(90, 90, 90, 10, 40, 0, 20, 0, 1, 1);

    // reset values, unused addresses and the ignored low address bits
    wait_reg_cycles(40);
    for (int address = 0; address <= 16'h24; address += 4) reg_expect(16'(address));
    reg_expect_value(16'h04, 32'h7, 32'h7);
    reg_expect_value(16'h01, 32'h5243_4501, '1);
    reg_expect_value(16'h03, 32'h5243_4501, '1);
    reg_expect_value(16'h1A, 512, 32'h3FF);
    for (int i = 0; i < 6; i++) reg_expect(16'(16'h28 + 4 * i));
    reg_expect(16'h0100);
    reg_expect(16'h8000);
    reg_expect(16'hFFFC);

    // writes that must be ignored
    reg_write(16'h00, 32'h0);
    reg_write(16'h04, 32'hFFFF_FFFF);
    reg_write(16'h20, 32'h1234);
    reg_write(16'h24, 32'h1234);
    reg_write(16'h40, 32'hFFFF_FFFF);
    reg_write(16'hFFFC, 32'hFFFF_FFFF);
    for (int address = 0; address <= 16'h44; address += 4) reg_expect(16'(address));
    reg_expect(16'hFFFC);

    // every field, and HOME_SECTORS values that are not accepted
    reg_write(16'h08, 32'hFFFF_FFFF);
    reg_write(16'h0C, 32'hFFFF_FFFF);
    reg_write(16'h10, 32'hFFFF_FFFF);
    reg_write(16'h14, 32'hFFFF_FFFF);
    reg_write(16'h1C, 32'hFFFF_FFFF);
    reg_write(16'h18, 300);
    for (int address = 8; address <= 16'h1C; address += 4) reg_expect(16'(address));
    foreach (home_values[i]) begin
      reg_write(16'h18, home_values[i]);
      reg_expect(16'h18);
    end
    reg_write(16'h18, 128);
    reg_expect(16'h18);
    reg_write(16'h18, 512);
    reg_expect(16'h18);
    standard_config(256, 16);
    for (int address = 8; address <= 16'h1C; address += 4) reg_expect(16'(address));

    // pages in pairs of one set, so that both ways hold vectors
    for (int i = 0; i < 10; i++) new_page(8'h60 + i / 2, random_vector(2, 7), pages[i]);
    for (int i = 0; i < 10; i++) grow(pages[i], random_below(64), 1, index);
    drain();

    // a LO write waits for its HI write
    reg_write(16'h08, 32'h1000_0000);
    reg_expect(16'h08);
    wait_reg_cycles(40);
    reg_expect_value(16'h04, 32'h2, 32'h2);
    for (int i = 0; i < 10; i++) grow(pages[i], random_below(64), 1, index);
    drain();
    for (int page = 0; page < page_count; page++) move_record(page, META_BASE, {META_BASE[39:32], 32'h1000_0000});
    reg_write(16'h0C, {24'd0, META_BASE[39:32]});
    wait_applied();
    cfg_core = rf_config();
    for (int page = 0; page < page_count; page++) page_cache[page] = UNCACHED;
    if (cfg_core.meta_base != {META_BASE[39:32], 32'h1000_0000}) fail("bench: record base model");
    for (int i = 0; i < 10; i++) grow(pages[i], random_below(64), 1, index);
    drain();

    // overflow base, LO then HI
    reg_write(16'h10, OVF_OTHER[31:0]);
    for (int i = 0; i < 5; i++) grow(pages[i], random_below(64), 2, index);
    drain();
    reg_write(16'h14, {24'd0, OVF_OTHER[39:32]});
    wait_applied();
    cfg_core = rf_config();
    for (int i = 0; i < 10; i++) grow(pages[i], random_below(64), 1, index);
    drain();

    // configuration written while moves run: they finish under the old one
    slave_profile(90, 90, 90, 60, 100, 10, 40, 0, 1, 1);
    for (int i = 0; i < 10; i++) grow(pages[i], random_below(64), 1, index);
    wait_dispatched();
    reg_write(16'h18, 300);
    reg_write(16'h1C, 24);
    wait_applied();
    cfg_core = rf_config();
    for (int page = 0; page < page_count; page++) page_cache[page] = UNCACHED;
    for (int i = 0; i < 10; i++) grow(pages[i], random_below(64), 2, index);
    drain();
    for (int i = 0; i < 10; i++) grow(pages[i], random_below(64), 1, index);
    wait_dispatched();
    reg_write(16'h08, META_OTHER[31:0]);
    reg_write(16'h0C, {24'd0, META_OTHER[39:32]});
    wait_applied();
    for (int page = 0; page < page_count; page++) move_record(page, cfg_core.meta_base, META_OTHER);
    cfg_core = rf_config();
    for (int page = 0; page < page_count; page++) page_cache[page] = UNCACHED;
    for (int i = 0; i < 10; i++) grow(pages[i], random_below(64), 1, index);
    drain();

    // STATUS while the engine is busy, and the counters
    slave_profile(100, 100, 100, 200, 240, 10, 20, 0, 0, 0);
    for (int i = 0; i < 30; i++) grow(pages[i % 10], random_below(64), 1, index);
    wait_reg_cycles(60);
    if (outstanding_requests > 0) begin
      reg_read(16'h04, data);
      if (outstanding_requests > 0 && data[0]) fail("STATUS.IDLE read 1 during traffic");
      if (!data[2]) fail("STATUS.READY read 0");
    end
    drain();
    check_counters();
    check_status_idle();
    for (int address = 8; address <= 16'h1C; address += 4) reg_expect(16'(address));

    // MOVES_DONE past 4096, mostly from invalidate requests, which complete OK without memory access, with grows,
    // grows that meet a response error and failing requests among them
    slave_profile(100, 100, 100, 10, 40, 0, 20, 0, 0, 0);
    for (int i = 0; i < 5200; i++) begin
      wait_outstanding_below(12);
      case (i % 32)
        3: grow(pages[(i / 16 + 3) % 10], random_below(64), 1, index);
        7: post(pages[i % 10], 5, 1 + i % 8, 1 + i % 8, OP_GROW, 0, FAULT_NONE, 0, index);
        15: post(pages[i % 10], 5, 9 + i % 7, 1, OP_GROW, 0, FAULT_NONE, 0, index);
        19: random_request(pages[(i / 16 + 3) % 10], 0, 100, index);
        23: post(pages[i % 10], 5, 6, 2, 2 + i % 2, 0, FAULT_NONE, 0, index);
        31: post(pages[i % 10], 5, 6, 2, OP_GROW, 44'd1 << (i % 44), FAULT_NONE, 0, index);
        default: invalidate(pages[i % 10], index);
      endcase
    end
    drain();
    check_counters();
    test_status_age();
  endtask

  // MOVES_DONE read during a stream of completions is at most 20 reg_clk cycles old at its acknowledge
  int ok_history [RING];
  int status_age_max = 0;

  // written after the driver's edge, so that each entry holds the count of its own edge
  always @(core_edge_done) ok_history[cyc % RING] = completed_ok;

  // The waits are drawn before the reads start, because the reads run beside the request stream, and two
  // threads that draw at one edge would take their numbers in the simulator's order.
  // A read ends at the core edge after its acknowledge, one clk cycle more than the bound.
  task automatic counter_age(int reads, int waits [$]);
    logic [31:0] data;
    int age;
    int limit;
    limit = int'($ceil(20.0 * reg_period / clk_period)) + 1;
    for (int i = 0; i < reads; i++) begin
      wait_reg_cycles(waits[i]);
      reg_read(16'h20, data);
      if (int'(data) > completed_ok)
        fail($sformatf("MOVES_DONE reads %0d, ahead of the %0d OK completions", data, completed_ok));
      age = 1;
      while (age < limit + 8 && ok_history[(cyc - age) % RING] > int'(data)) age++;
      if (age > limit)
        fail($sformatf("MOVES_DONE reads %0d, a count older than 20 reg_clk cycles at its acknowledge", data));
      if (age > status_age_max) status_age_max = age;
    end
  endtask

  task automatic test_status_age();
    int pages [4];
    int index;
    int waits [$];
    slave_profile(100, 100, 100, 10, 20, 0, 4, 0, 0, 0);
    for (int i = 0; i < 4; i++) new_page(8'h90 + i, random_vector(2, 6), pages[i]);
    for (int i = 0; i < 40; i++) waits.push_back(random_range(0, 7));
    status_age_max = 0;
    fork
      for (int i = 0; i < 300; i++) begin
        wait_outstanding_below(12);
        if (i % 8 == 5) grow(pages[i % 4], random_below(64), 1, index);
        else invalidate(pages[i % 4], index);
      end
      counter_age(40, waits);
    join
    drain();
    $display("MOVES_DONE read during completions: at most %0d clk cycles old at the acknowledge", status_age_max);
    require(status_age_max > 0, "a MOVES_DONE read that lagged the completions");
    check_counters();
  endtask

  task automatic reset_traffic(int count);
    for (int i = 0; i < count; i++) begin
      wait_outstanding_below(12);
      random_request(random_below(page_count), 5, 3, discard);
    end
  endtask

  task automatic reset_config_back();
    wait_applied();
    cfg_core = rf_config();
    for (int page = 0; page < page_count; page++) page_cache[page] = UNCACHED;
    for (int page = 0; page < page_count; page++) page_synced[page] = 0;
  endtask

  // The request port and the AXI readies are read 50 ps before each clk edge, so that the value is the one the
  // edge samples, whichever order a simulator gives the blocks of the edge itself.
  bit edge_watch = 0;
  int watch_request;
  int watch_high;
  int watch_release;
  int watch_reset_edges;
  int watch_transfers;
  int watch_taken_at;

  function automatic void watch_edge(int number);
    bit in_reset;
    logic [7:0] id;
    id = decode_request(rq_word[watch_request % MAX_REQUESTS]).id;
    in_reset = !rst_n || watch_high < 2;
    if (rst_n) begin
      if (watch_high == 0) watch_release = number;
      watch_high++;
    end
    if (in_reset) begin
      watch_reset_edges++;
      if (req_valid !== 1'b1 || req_data !== rq_word[watch_request % MAX_REQUESTS])
        fail("bench: the request was not held through the reset");
      if (req_valid === 1'b1 && req_ready !== 1'b0)
        fail($sformatf("request %02h transferred at clk edge %0d in core reset (req_valid 1, req_ready %b)", id, number,
                       req_ready));
      if (axi_rready !== 1'b0 || axi_bready !== 1'b0)
        fail($sformatf("axi_rready %b and axi_bready %b at clk edge %0d in core reset", axi_rready, axi_bready, number));
    end
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      watch_transfers++;
      if (watch_transfers == 1) watch_taken_at = number;
    end
  endfunction

  always @(posedge clk) begin
    if (edge_watch) begin
      #(clk_period - 0.05);
      if (edge_watch) watch_edge(cyc + 1);
    end
  end

  // A grow request is offered just after an edge with req_ready at 1, and rst_n falls before the next edge at the
  // given fraction of the period. No edge of the reset may take it, and after the tag clear it is taken once.
  task automatic reset_across_offer(real fraction);
    int page;
    int index;
    check_status_idle();
    if (!all_done()) fail("bench: requests outstanding before the reset across an offer");
    page = random_below(page_count);
    watch_request = 0;
    watch_high = 0;
    watch_release = -1;
    watch_reset_edges = 0;
    watch_transfers = 0;
    watch_taken_at = -1;
    @(core_edge_done);
    edge_watch = 1;

    // offer just after an edge
    // The scoreboard takes the reset before the request is made, because its reset drops every request offered.
    @(posedge clk);
    #(0.02);
    if (req_ready !== 1'b1) fail("bench: req_ready not 1 after the edge before the reset");
    request_held = 1;
    scoreboard_reset(0);
    grow(page, random_below(64), 1, index);
    watch_request = index;
    req_data = rq_word[index % MAX_REQUESTS];
    req_valid = 1;

    // reset of the minimum length, clear of edges k and k + 1
    #(fraction * clk_period - 0.02);
    off_edges();
    rst_n = 0;
    #(reset_ns);
    off_edges();
    rst_n = 1;
    cfg_core = rf_config();

    // the driver takes the offer over once the core is out of reset
    while (core_in_reset(cyc)) @(core_edge_done);
    if (req_ready !== 1'b0) fail("req_ready 1 as the core left reset, before the tag clear");
    request_held = 0;
    expect_status(index, STATUS_OK);
    edge_watch = 0;
    require(watch_reset_edges >= 18, "every edge of the reset read");
    if (watch_transfers != 1)
      fail($sformatf("request %02h offered across the reset was transferred %0d times, expected once",
                     decode_request(rq_word[index % MAX_REQUESTS]).id, watch_transfers));
    else if (watch_taken_at - watch_release < 256)
      fail($sformatf("request taken %0d cycles after the reset, before the tag clear", watch_taken_at - watch_release));
    drain();
  endtask

  task automatic test_reset();
    int index;
    int low_cycles;
    int page;
    slave_profile(85, 85, 85, 10, 60, 0, 40, 5, 1, 1);
    lookup_rate = 60;
    standard_config(256, 20);
    for (int i = 0; i < 16; i++) new_random_page(1, 7, page);

    // core reset alone at idle: the configuration is copied again, the first request waits for req_ready
    reset_traffic(20);
    drain();
    check_status_idle();
    lookup_rate = 100;
    core_reset(reset_ns, 0);
    grow(3, 10, 1, index);
    low_cycles = 0;
    while (req_ready !== 1'b1 && low_cycles < 4000) begin
      @(core_edge_done);
      low_cycles++;
    end
    if (low_cycles < 256) fail($sformatf("req_ready rose %0d cycles after reset, before the tag clear", low_cycles));
    wait_request(index);
    lookup_rate = 60;
    reset_traffic(10);
    drain();
    check_counters();

    // core and interconnect reset in mid-traffic, at three points
    for (int round = 0; round < 3; round++) begin
      // without written acknowledges no more than 8 grows can finish, so that round starts drained and sends 8
      if (round == 1) drain();
      ack_auto = round != 1;
      reset_traffic(round == 1 ? 8 : 14);
      wait_cycles(random_range(50, 400));
      core_reset(round == 2 ? 3.0 * reset_ns : reset_ns, 1);
      ack_auto = 1;
      wait_ready();
      reset_traffic(10);
    end
    drain();
    check_counters();

    // register reset alone while moves run: they finish, then the core takes the reset values
    for (int i = 0; i < 8; i++) grow(i, random_below(64), 1, index);
    wait_dispatched();
    reg_reset_then_read(reset_ns, 16'h18);
    if (reg_cmd_result != 512) fail($sformatf("HOME_SECTORS read %0d in the first transfer after register reset", reg_cmd_result));
    drain();
    for (int address = 0; address <= 16'h1C; address += 4) if (address != 4) reg_expect(16'(address));
    after_register_reset(META_BASE);
    if (cfg_core.meta_base != 0 || cfg_core.home != 512) fail("bench: reset configuration");
    reset_traffic(16);
    drain();
    standard_config(256, 20);

    // both resets together in mid-traffic, then at idle apart and in either order
    reset_traffic(14);
    wait_cycles(150);
    both_reset(reset_ns, 0.0);
    wait_ready();
    after_register_reset(META_BASE);
    reset_traffic(10);
    drain();
    standard_config(256, 20);
    drain();
    both_reset(reset_ns, 3.3);
    wait_ready();
    after_register_reset(META_BASE);
    standard_config(256, 20);
    reset_traffic(8);
    drain();
    check_status_idle();
    reg_reset(reset_ns);
    wait_cycles(3);
    core_reset(reset_ns, 0);
    wait_ready();
    after_register_reset(META_BASE);
    reset_traffic(8);
    drain();
    standard_config(256, 20);
    reset_traffic(8);
    drain();
    check_counters();
    check_status_idle();

    // core reset at idle with a request offered across the fall of rst_n, early and late in the cycle
    reset_across_offer(0.24);
    reset_across_offer(0.4);
    reset_across_offer(0.56);
    reset_across_offer(0.64);
    check_counters();
    check_status_idle();
  endtask

  // records follow the record base back to its reset value
  task automatic after_register_reset(logic [39:0] meta);
    for (int p = 0; p < page_count; p++) move_record(p, meta, 40'd0);
    wait_applied();
    cfg_core = rf_config();
    for (int page = 0; page < page_count; page++) begin
      page_cache[page] = UNCACHED;
      page_synced[page] = 0;
    end
  endtask

  task automatic reg_reset_then_read(real length, logic [15:0] address);
    #(reg_period * (0.05 + 0.9 * random_below(100) / 100.0));
    off_edges();
    reg_rst_n = 0;
    rf_reset();
    reg_post(0, address, 0);
    #(length);
    off_edges();
    reg_rst_n = 1;
    wait (reg_cmd_valid == 0);
    wait (reg_busy == 0);
    @(core_edge_done);
  endtask

  // a reset of each kind in each cycle of a configuration transfer
  task automatic test_reset_sweep();
    int page;
    int index;
    int start;
    logic [255:0] vector;
    slave_profile(100, 100, 100, 4, 12, 0, 4, 0, 0, 0);
    lookup_rate = 50;
    standard_config(256, 4);
    for (int i = 0; i < line_count; i++) vector[4 * i +: 4] = 6;
    new_page(8'h11, vector, page);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        drain();
        reg_post(1, 16'h18, cfg_core.home == 256 ? 260 : 256);
        wait (reg_busy == 1);
        start = reg_cyc;
        while (reg_cyc < start + offset) @(reg_edge_done);
        #(reg_period * random_below(100) / 100.0);
        off_edges();
        if (kind == 0) begin
          if (!slave_idle()) fail("bench: sweep not idle");
          rst_n = 0;
          scoreboard_reset(1);
          #(reset_ns);
          off_edges();
          rst_n = 1;
        end else if (kind == 1) begin
          reg_rst_n = 0;
          rf_reset();
          #(reset_ns);
          off_edges();
          reg_rst_n = 1;
        end else begin
          rst_n = 0;
          scoreboard_reset(1);
          reg_rst_n = 0;
          rf_reset();
          #(reset_ns);
          off_edges();
          rst_n = 1;
          reg_rst_n = 1;
        end
        wait (reg_busy == 0);
        @(core_edge_done);
        wait_ready();
        if (kind != 0) after_register_reset(META_BASE);
        else reset_config_back();
        reg_expect(16'h18);
        grow(page, random_range(20, 40), 1, index);
        wait_request(index);
        if (kind != 0) standard_config(256, 4);
      end
    end
  endtask

  // vectors with a span of a chosen size: prefix sectors before the line, the line's old code, then the span
  function automatic logic [255:0] spread(logic [255:0] vector, int first, int last, int total);
    int count;
    int a;
    int b;
    count = last - first + 1;
    if (count <= 0) return vector;
    if (total > 8 * count) fail("bench: a span too long for its lines");
    for (int i = first; i <= last; i++) vector[4 * i +: 4] = 4'(total / count);
    for (int i = 0; i < total % count; i++) vector[4 * (first + i) +: 4] = vector[4 * (first + i) +: 4] + 4'd1;
    for (int i = 0; i < 2 * count; i++) begin
      a = random_range(first, last);
      b = random_range(first, last);
      if (a != b && code_of(vector, a) > 0 && code_of(vector, b) < 8) begin
        vector[4 * a +: 4] = vector[4 * a +: 4] - 4'd1;
        vector[4 * b +: 4] = vector[4 * b +: 4] + 4'd1;
      end
    end
    return vector;
  endfunction

  function automatic logic [255:0] span_vector(int line, int prefix, int old_code, int sectors);
    logic [255:0] vector;
    vector = '0;
    vector = spread(vector, 0, line - 1, prefix);
    vector[4 * line +: 4] = 4'(old_code);
    vector = spread(vector, line + 1, line_count - 1, sectors);
    return vector;
  endfunction

  function automatic int span_beats(logic [255:0] vector, int line);
    int start;
    int finish;
    start = offset_of(vector, line + 1);
    finish = offset_of(vector, line_count);
    return start < finish ? (finish - 1) / 4 - start / 4 + 1 : 0;
  endfunction

  // a test that did not reach the state it is written for proves nothing
  function automatic void require(bit reached, string what);
    if (!reached) fail($sformatf("bench: the test did not reach its condition: %s", what));
  endfunction

  task automatic send_grow(int page, int line, int growth, int fault, int resp, int expected, output int index);
    logic [255:0] vector;
    int old_code;
    fetch_vector(page, vector);
    for (int i = 0; i < line_count && code_of(vector, line) + growth > 8; i++) line = (line + 1) % line_count;
    old_code = code_of(vector, line);
    post(page, line, old_code + growth, old_code, OP_GROW, 0, fault, resp, index);
    rq_expected[index % MAX_REQUESTS] = expected;
    page_synced[page] = 0;
  endtask

  task automatic wait_all(int first, int last);
    for (int index = first; index <= last; index++) wait_request(index);
  endtask

  // short spans, so that four moves share one slot's 128 staging beats, that start at most 7 beats below H = 256
  function automatic logic [255:0] crossing_vector();
    int prefix;
    int old_code;
    prefix = random_range(230, 246);
    old_code = random_range(0, 6);
    return span_vector(48, prefix, old_code, random_range(30, 100));
  endfunction

  task automatic short_pages(int count, int set_avoid, ref int pages [$]);
    int page;
    int set;
    int base;
    base = random_below(256);
    for (int i = 0; i < count; i++) begin
      set = (base + 7 * i) % 256;
      if (set == set_avoid) set = (set + 3) % 256;
      new_page(set, crossing_vector(), page);
      pages.push_back(page);
    end
  endtask

  // a read error on one beat of a span or a fill; the slave holds back the beats after it
  task automatic read_error_case(bit fill, int resp, int position, ref int followers [$], inout int reused);
    int page;
    int line;
    int index;
    int first;
    int failed_id;
    int limit;
    int prefix;
    int old_code;
    logic [31:0] status;
    logic [255:0] vector;
    plan_t plan;
    line = random_range(8, 14);
    prefix = random_range(5 * line, 7 * line);
    old_code = random_range(0, 5);
    vector = span_vector(line, prefix, old_code, random_range(200, 300));
    new_page(random_below(256), vector, page);
    plan = make_plan(cfg_core, page_number[page], page_ovf[page], vector, line, code_of(vector, line),
                     code_of(vector, line) + 2);
    target_move(page, line, 2);
    hold_page = -1;
    r_hold_cycles = fill ? (position == 1 ? 400 : 0) : (position == 2 ? 0 : 400);
    send_grow(page, line, 2, fill ? FAULT_FILL : FAULT_READ, resp | position << 2, fill ? STATUS_RECORD : STATUS_BUS, index);

    // STATUS while the rest of the failed move's beats are held back
    if (r_hold_cycles > 0) begin
      limit = cyc + 4000;
      while (hold_page != page && rq_state[index % MAX_REQUESTS] < RQ_COMPLETED && cyc < limit) @(core_edge_done);
      require(hold_page == page, "a beat held back after the read error");
      if (position == 1) require(hold_due, "a beat of the failed move due after the error");
      if (hold_page == page && hold_due) begin
        while (cyc < hold_from + 160) @(core_edge_done);
        reg_read(16'h04, status);
        require(cyc < hold_until, "STATUS read while the beats are held");
        if (status[0]) fail($sformatf("STATUS.IDLE read 1 while beats of the failed move of page %07h were still due",
                                      page_number[page]));
        if (rq_state[index % MAX_REQUESTS] >= RQ_COMPLETED)
          fail($sformatf("page %07h completed while beats of its failed read were still due", page_number[page]));
      end
    end
    wait_request(index);
    r_hold_cycles = 0;
    failed_id = fill ? rq_fill_id[index % MAX_REQUESTS] : rq_span_id[index % MAX_REQUESTS];
    $display("%s error %0d at position %0d of page %07h (%0d beats) on ID %0d: completion at %0d, held from %0d to %0d",
             fill ? "fill" : "span", resp, position, page_number[page], plan.read_last - plan.read_first + 1, failed_id,
             rq_done_edge[index % MAX_REQUESTS], hold_from, hold_until);

    // every context in use after it, the same page among them
    first = request_count;
    send_grow(page, random_range(40, 60), 1, FAULT_NONE, 0, STATUS_OK, index);
    foreach (followers[i]) begin
      wait_outstanding_below(4 * moves + 2);
      grow(followers[i], random_range(49, 63), 1, index);
      rq_expected[index % MAX_REQUESTS] = STATUS_OK;
    end
    wait_all(first, request_count - 1);
    for (int k = first; k < request_count; k++) begin
      if (failed_id >= 0 && (rq_span_id[k % MAX_REQUESTS] == failed_id || rq_fill_id[k % MAX_REQUESTS] == failed_id)) begin
        reused++;
        break;
      end
    end
    wait_cycles(20);
  endtask

  task automatic test_read_error();
    int followers [$];
    int reused;
    slave_profile(100, 100, 100, 30, 60, 2, 20, 0, 1, 1);
    lookup_mode = 1;
    lookup_rate = 100;
    ack_delay_low = 1;
    ack_delay_high = 6;
    standard_config(256, 8);
    short_pages(4 * moves, -1, followers);
    reused = 0;
    for (int resp = 2; resp <= 3; resp++) begin
      for (int i = 0; i < 3; i++) read_error_case(0, resp, i == 0 ? 1 : i == 1 ? 3 : 2, followers, reused);
      read_error_case(1, resp, 1, followers, reused);
      read_error_case(1, resp, 2, followers, reused);
    end
    $display("%0d of 10 failed moves had their ID taken by a later move", reused);
    require(reused > 0, "a later move on the ID of a failed one");
    drain();
    check_counters();
    check_status_idle();
  endtask

  // every context holds a move that fails on a different beat, then spans that need a whole slot's staging
  task automatic test_pool();
    int pages [$];
    int long_pages [$];
    int long_lines [$];
    int first;
    int index;
    int page;
    int line;
    int old_code;
    int prefix;
    int position [4] = '{1, 3, 2, 0};
    logic [255:0] vector;
    slave_profile(100, 100, 100, 200, 300, 2, 20, 0, 1, 1);
    lookup_rate = 30;
    ack_delay_low = 1;
    ack_delay_high = 6;
    standard_config(256, 8);
    short_pages(4 * moves, -1, pages);

    // vectors cached first, so that the failing moves dispatch without fills
    slave_profile(100, 100, 100, 20, 40, 2, 10, 0, 1, 1);
    first = request_count;
    foreach (pages[i]) send_grow(pages[i], 47, 1, FAULT_NONE, 0, STATUS_OK, index);
    wait_all(first, request_count - 1);
    slave_profile(100, 100, 100, 500, 600, 2, 20, 0, 1, 1);
    moves_peak = moves_now;
    first = request_count;
    foreach (pages[i]) begin
      send_grow(pages[i], 48, 1, FAULT_READ, (2 + i % 2) | position[(i / 2) % 4] << 2, STATUS_BUS, index);
    end
    wait_all(first, request_count - 1);
    $display("%0d failing moves, at most %0d in flight at once", pages.size(), moves_peak);
    require(moves_peak == 4 * moves, "4 x MOVES failing moves in flight at once");

    // spans of 100 to 127 beats: each needs nearly every beat of one slot
    slave_profile(100, 100, 100, 64, 64, 2, 10, 0, 1, 1);
    for (int i = 0; i < 3 * moves; i++) begin
      if (i % 3 == 0) begin
        line = 0;
        old_code = i % 2 == 0 ? 7 : 3;
        vector = span_vector(0, 0, old_code, 504);
      end else begin
        line = random_range(0, 2);
        old_code = random_range(0, 7);
        prefix = random_range(0, 4 * line);
        vector = span_vector(line, prefix, old_code, random_range(400, 504 - 8 * line));
      end
      new_page(random_below(256), vector, page);
      if (span_beats(vector, line) < 100) fail("bench: long span shaped too short");
      long_pages.push_back(page);
      long_lines.push_back(line);
    end
    moves_peak = moves_now;
    first = request_count;
    foreach (long_pages[i]) send_grow(long_pages[i], long_lines[i], 1, FAULT_NONE, 0, STATUS_OK, index);
    wait_all(first, request_count - 1);
    $display("%0d moves of 100 to 127 beats, at most %0d in flight at once", long_pages.size(), moves_peak);

    // and the short moves again, every context at once, each on another page than before
    shuffle_queue(pages);
    slave_profile(100, 100, 100, 500, 600, 2, 20, 0, 1, 1);
    moves_peak = moves_now;
    first = request_count;
    foreach (pages[i]) send_grow(pages[i], 48, 1, FAULT_NONE, 0, STATUS_OK, index);
    wait_all(first, request_count - 1);
    require(moves_peak == 4 * moves, "4 x MOVES moves in flight at once after the failures");
    drain();
    check_counters();
    check_status_idle();
  endtask

  // A younger move of a slot writes ahead of an older one that is still reading, and the older one then fails on a
  // later beat. The slave lets each older move's first span beat through and holds the rest on its ID until the
  // younger move of the same slot has a W beat (round 0) or has completed (round 1).
  task automatic pass_round(int round);
    int older [$];
    int younger [$];
    int older_request [$];
    int younger_request [$];
    int partner [$];
    int w_edge [$];
    bit held [$];
    bit released [$];
    int page;
    int index;
    int set;
    int limit;
    int slot;
    int freed;
    int passes;
    int older_first;
    bit started;
    bit sent;
    set = random_below(256);
    for (int i = 0; i < moves; i++) begin
      new_page((set + 7 * i) % 256, span_vector(4, 20, 3, 80), page);
      older.push_back(page);
      new_page((set + 7 * i + 3) % 256, span_vector(4, 20, 3, 240), page);
      younger.push_back(page);
    end

    // Every older move has the same span and is bound before the younger ones are sent, and binding takes the slot
    // with the most free staging beats, so each slot holds one older and then one younger move.
    foreach (older[i]) begin
      send_grow(older[i], 4, 1, FAULT_READ, (2 + round) | (2 + round) << 2, STATUS_BUS, index);
      older_request.push_back(index);
      held.push_back(0);
      released.push_back(0);
    end
    sent = 0;
    freed = 0;
    limit = cyc + 10000;
    while (freed < moves && cyc < limit) begin
      @(core_edge_done);
      foreach (older[i]) begin
        if (!held[i] && !released[i] && mv_read_returned[older[i]] > 0) begin
          id_hold_until[mv_id[older[i]]] = NEVER;
          held[i] = 1;
        end
      end
      started = 1;
      foreach (older[i]) begin
        if (rq_state[older_request[i] % MAX_REQUESTS] < RQ_ACCEPTED || mv_first_ar[older[i]] < 0) started = 0;
      end
      if (started && !sent) begin
        foreach (younger[i]) begin
          send_grow(younger[i], 4, 1, FAULT_NONE, 0, STATUS_OK, index);
          younger_request.push_back(index);
          partner.push_back(-1);
          w_edge.push_back(-1);
        end
        sent = 1;
      end

      // The older move of the slot is let go once the younger one has written, or has completed. A W beat that came
      // ahead of its AW is seen only at the AW, so the edge taken is never earlier than the beat.
      foreach (younger_request[i]) begin
        if (w_edge[i] < 0 && mv_write_data[younger[i]] != 0) begin
          w_edge[i] = cyc + 1;
          slot = mv_id[younger[i]] / 4;
          foreach (older[j]) if (mv_id[older[j]] >= 0 && mv_id[older[j]] / 4 == slot) partner[i] = j;
        end
        if (partner[i] >= 0 && !released[partner[i]]
            && (round == 0 || rq_state[younger_request[i] % MAX_REQUESTS] >= RQ_COMPLETED)) begin
          id_hold_until[mv_id[older[partner[i]]]] = 0;
          released[partner[i]] = 1;
          freed++;
        end
      end
    end
    if (freed < moves) begin
      fail($sformatf("round %0d: %0d of %0d older moves still held after 10000 cycles, waiting for the younger move of their slot",
                     round, moves - freed, moves));
      foreach (older[i]) if (mv_id[older[i]] >= 0) id_hold_until[mv_id[older[i]]] = 0;
    end
    wait_all(older_request[0], request_count - 1);

    // the pass as the ports show it
    passes = 0;
    older_first = 0;
    foreach (younger_request[i]) begin
      if (partner[i] < 0) continue;
      page = older[partner[i]];
      index = older_request[partner[i]] % MAX_REQUESTS;
      if (w_edge[i] < mv_read_last_edge[page]) passes++;
      if (rq_done_edge[index] < rq_done_edge[younger_request[i] % MAX_REQUESTS]) older_first++;
      $display("round %0d, slot %0d: ID %0d wrote from edge %0d, ID %0d read its last beat at edge %0d and completed at %0d with status %0d, ID %0d at %0d",
               round, mv_id[younger[i]] / 4, mv_id[younger[i]], w_edge[i], mv_id[page], mv_read_last_edge[page],
               rq_done_edge[index], rq_status[index], mv_id[younger[i]], rq_done_edge[younger_request[i] % MAX_REQUESTS]);
    end
    $display("round %0d: %0d of %0d slots wrote a younger move ahead of an older one still reading, %0d older moves failed before the younger completed",
             round, passes, moves, older_first);
    require(passes == moves, "in every slot a younger move's first W beat before the last R beat of an older move of its slot");
  endtask

  // moves of 127 beats into every context, each needing a whole pool, so that any staging beat never returned stalls
  task automatic whole_pools(output bit stalled);
    int pages [$];
    int first;
    int index;
    int page;
    int set;
    int limit;
    int left;
    bit [63:0] used;
    set = random_below(256);
    for (int i = 0; i < 4 * moves; i++) begin
      new_page((set + 5 * i) % 256, span_vector(0, 0, 6, 504), page);
      pages.push_back(page);
    end
    if (span_beats(span_vector(0, 0, 6, 504), 0) != 127) fail("bench: the whole-pool span is not 127 beats");
    stalled = 0;

    // the first grow of each page fills its vector and the second hits, so that every context is bound at once
    for (int wave = 0; wave < 2; wave++) begin
      first = request_count;
      foreach (pages[i]) send_grow(pages[i], 0, 1, FAULT_NONE, 0, STATUS_OK, index);
      limit = cyc + 20000;
      do begin
        @(core_edge_done);
        left = 0;
        for (int k = first; k < request_count; k++) left += int'(rq_state[k % MAX_REQUESTS] < RQ_COMPLETED);
      end while (left > 0 && cyc < limit);
      if (left > 0) begin
        fail($sformatf("%0d of %0d moves of 127 beats did not complete in 20000 cycles from idle", left, pages.size()));
        stalled = 1;
        return;
      end
      used = '0;
      for (int k = first; k < request_count; k++) begin
        if (rq_state[k % MAX_REQUESTS] >= RQ_COMPLETED && rq_span_id[k % MAX_REQUESTS] >= 0)
          used[rq_span_id[k % MAX_REQUESTS]] = 1'b1;
      end
      $display("wave %0d: %0d moves of 127 beats on %0d of %0d contexts", wave, pages.size(), $countones(used), 4 * moves);
    end
    require(used == (64'd1 << (4 * moves)) - 64'd1, "moves of 127 beats in every context");
  endtask

  task automatic test_write_pass();
    bit stalled;
    lookup_rate = 30;
    ack_delay_low = 1;
    ack_delay_high = 6;
    standard_config(256, 8);
    for (int round = 0; round < 2; round++) begin
      slave_profile(100, 100, 100, 40, 60, 2, 10, 0, 0, 0);
      pass_round(round);
      drain();
      slave_profile(100, 100, 100, 64, 64, 2, 10, 0, 0, 0);
      whole_pools(stalled);
      if (stalled) return;
      drain();
    end
    check_counters();
    check_status_idle();
  endtask

  // In every slot a long older move returns its span whole and first, and a short younger move of the slot has its span
  // in staging while the older one writes. The younger move must ask for the W channel at once, so its first W beat
  // follows the older move's vector write. The moves of the other slots are held on their IDs meanwhile.
  task automatic test_write_follow();
    int older [$];
    int younger [$];
    int older_request [$];
    int younger_request [$];
    bit held [MAX_PAGES];
    int page;
    int index;
    int set;
    int limit;
    int a;
    int b;
    int beats;
    int last_older;
    int first_younger;
    int last_data;
    int gap;
    int gap_bound;
    int checked;
    bit started;
    bit sent;
    lookup_rate = 30;
    ack_delay_low = 1;
    ack_delay_high = 6;
    standard_config(256, 8);
    slave_profile(100, 100, 100, 40, 40, 4, 4, 0, 0, 0);
    set = random_below(256);
    for (int i = 0; i < moves; i++) begin
      new_page((set + 11 * i) % 256, span_vector(4, 20, 3, 400), page);
      older.push_back(page);
      new_page((set + 11 * i + 5) % 256, span_vector(4, 20, 3, 60), page);
      younger.push_back(page);
    end
    foreach (held[i]) held[i] = 0;

    // the older moves are bound first, so each slot holds one older and then one younger move
    foreach (older[i]) begin
      send_grow(older[i], 4, 1, FAULT_NONE, 0, STATUS_OK, index);
      older_request.push_back(index);
    end
    sent = 0;
    limit = cyc + 10000;
    do begin
      @(core_edge_done);
      foreach (older[i]) begin
        if (!held[older[i]] && rq_state[older_request[i] % MAX_REQUESTS] >= RQ_ACCEPTED && mv_id[older[i]] >= 0) begin
          id_hold_until[mv_id[older[i]]] = NEVER;
          held[older[i]] = 1;
        end
      end
      foreach (younger_request[i]) begin
        if (!held[younger[i]] && rq_state[younger_request[i] % MAX_REQUESTS] >= RQ_ACCEPTED && mv_id[younger[i]] >= 0) begin
          id_hold_until[mv_id[younger[i]]] = NEVER;
          held[younger[i]] = 1;
        end
      end
      started = 1;
      foreach (older[i]) if (!held[older[i]]) started = 0;
      if (started && !sent) begin
        foreach (younger[i]) begin
          send_grow(younger[i], 4, 1, FAULT_NONE, 0, STATUS_OK, index);
          younger_request.push_back(index);
        end
        sent = 1;
      end
      foreach (younger_request[i]) if (!held[younger[i]]) started = 0;
    end while (!(sent && started) && cyc < limit);
    require(sent && started, "every older and younger move held on its ID");

    // The frozen RTL and the ECO copy both put the younger move's first W beat on the edge after the older move's last, at
    // 1.25 and 1.111 ns, so the bound allows no idle edge between them.
    gap_bound = 1;
    checked = 0;

    // one slot at a time: the older move's reads, then the younger move's, then both complete
    for (int slot = 0; slot < moves && sent && started; slot++) begin
      a = -1;
      b = -1;
      foreach (older[i]) if (mv_id[older[i]] / 4 == slot) a = i;
      foreach (younger[i]) if (mv_id[younger[i]] / 4 == slot) b = i;
      if (a < 0 || b < 0) begin
        fail($sformatf("slot %0d holds no older and younger move pair", slot));
        break;
      end
      w_log_page.delete();
      w_log_vector.delete();
      w_log_edge.delete();
      w_logging = 1;
      id_hold_until[mv_id[older[a]]] = 0;
      beats = mv_plan[older[a]].read_last - mv_plan[older[a]].read_first + 1;
      limit = cyc + 5000;
      while (mv_read_returned[older[a]] < beats && cyc < limit) @(core_edge_done);
      id_hold_until[mv_id[younger[b]]] = 0;
      wait_request(older_request[a]);
      wait_request(younger_request[b]);
      w_logging = 0;

      last_older = -1;
      first_younger = -1;
      last_data = -1;
      foreach (w_log_page[k]) begin
        if (w_log_page[k] == older[a]) begin
          last_older = k;
          if (!w_log_vector[k]) last_data = w_log_edge[k];
        end
        if (w_log_page[k] == younger[b] && first_younger < 0) first_younger = k;
      end
      require(last_older >= 0 && first_younger >= 0 && mv_read_last_edge[younger[b]] < last_data,
              $sformatf("slot %0d: the younger move's span in staging before the older move's last span W beat", slot));
      if (last_older < 0 || first_younger < 0) break;
      checked++;
      gap = w_log_edge[first_younger] - w_log_edge[last_older];
      $display("slot %0d: ID %0d wrote its span to edge %0d and its last W beat (%s) at %0d; ID %0d read its last beat at %0d and wrote from %0d, %0d edges on",
               slot, mv_id[older[a]], last_data, w_log_vector[last_older] ? "vector write" : "span", w_log_edge[last_older],
               mv_id[younger[b]], mv_read_last_edge[younger[b]], w_log_edge[first_younger], gap);
      if (first_younger != last_older + 1)
        fail($sformatf("slot %0d: %0d W beats of other moves between ID %0d and ID %0d", slot, first_younger - last_older - 1,
                       mv_id[older[a]], mv_id[younger[b]]));
      else if (gap > gap_bound)
        fail($sformatf("slot %0d: ID %0d wrote %0d edges after the last W beat of ID %0d, more than %0d",
                       slot, mv_id[younger[b]], gap, mv_id[older[a]], gap_bound));
    end
    w_logging = 0;
    foreach (older[i]) if (mv_id[older[i]] >= 0) id_hold_until[mv_id[older[i]]] = 0;
    foreach (younger_request[i]) if (mv_id[younger[i]] >= 0) id_hold_until[mv_id[younger[i]]] = 0;
    require(checked == moves, "in every slot an older and a younger move writing one after the other");
    drain();
    check_counters();
    check_status_idle();
  endtask

  // a span of 127 beats among short moves
  task automatic test_long_span();
    int pages [$];
    int first;
    int index;
    int longs [2];
    int overlap;
    slave_profile(90, 90, 90, 20, 80, 0, 30, 5, 1, 1);
    lookup_rate = 50;
    standard_config(256, 8);
    short_pages(12, -1, pages);
    new_span_page(0, 0, 0, 7, 7, 504, 504, longs[0]);
    new_span_page(0, 0, 0, 3, 3, 504, 504, longs[1]);
    if (span_beats(span_vector(0, 0, 7, 504), 0) != 127) fail("bench: longest span is not 127 beats");
    overlap = 0;
    for (int round = 0; round < 2; round++) begin
      first = request_count;
      for (int i = 0; i < 6; i++) send_grow(pages[i], random_range(49, 63), 1, FAULT_NONE, 0, STATUS_OK, index);
      send_grow(longs[round], 0, 1, FAULT_NONE, 0, STATUS_OK, index);
      for (int i = 6; i < 12; i++) send_grow(pages[i], random_range(49, 63), 1, FAULT_NONE, 0, STATUS_OK, index);
      wait_all(first, request_count - 1);
      for (int k = first; k < request_count; k++) begin
        if (rq_page[k % MAX_REQUESTS] == longs[round]) continue;
        if (rq_done_edge[k % MAX_REQUESTS] > rq_first_ar[(first + 6) % MAX_REQUESTS]
            && rq_first_ar[k % MAX_REQUESTS] < rq_done_edge[(first + 6) % MAX_REQUESTS])
          overlap++;
      end
    end
    $display("%0d short moves overlapped a 127-beat move", overlap);
    require(overlap > 0, "short moves in flight beside a 127-beat move");
    drain();
    check_counters();
  endtask

  // lookups on the home window by one port and the overflow window by the other, every cycle
  task automatic both_windows(int page, int line, int growth, int fault, int resp);
    logic [255:0] vector;
    plan_t plan;
    int index;
    fetch_vector(page, vector);
    plan = make_plan(cfg_core, page_number[page], page_ovf[page], vector, line, code_of(vector, line),
                     code_of(vector, line) + growth);
    if (!plan.home_valid || !plan.ovf_valid) fail("bench: the span does not cross H");
    home_targets.delete();
    ovf_targets.delete();
    // the ends of each window, and up to four blocks beyond them
    for (int i = -4; i <= 4; i++) begin
      home_targets.push_back(plan.home_first + 34'(i));
      home_targets.push_back(plan.home_last + 34'(i));
      ovf_targets.push_back(plan.ovf_first + 34'(i));
      ovf_targets.push_back(plan.ovf_last + 34'(i));
    end
    home_targets.push_back(plan.home_first + (plan.home_last - plan.home_first) / 2);
    ovf_targets.push_back(plan.ovf_first + (plan.ovf_last - plan.ovf_first) / 2);
    send_grow(page, line, growth, fault, resp, -1, index);
    wait_request(index);
    wait_cycles(30);
  endtask

  task automatic test_both_windows();
    int pages [14];
    int line;
    slave_profile(100, 100, 100, 20, 50, 2, 10, 0, 1, 0);
    lookup_mode = 3;
    lookup_rate = 100;
    ack_delay_low = 1;
    ack_delay_high = 3;
    standard_config(256, 16);
    line = 20;
    for (int i = 0; i < 14; i++) new_span_page(line, 120, 150, 3, 3, 150, 250, pages[i]);
    for (int i = 0; i < 2; i++) held_ones[i] = 0;
    for (int i = 0; i < 2; i++) released_zeros[i] = 0;
    both_windows(pages[0], line, 1, FAULT_NONE, 0);
    both_windows(pages[1], line, 3, FAULT_NONE, 0);
    both_windows(pages[0], line, 2, FAULT_NONE, 0);
    both_windows(pages[2], line, 2, FAULT_READ, 2 | 3 << 2);
    both_windows(pages[3], line, 1, FAULT_WRITE, 3 | 2 << 2);
    both_windows(pages[4], line, 2, FAULT_VECTOR, 2);
    standard_config(256, 0);
    both_windows(pages[5], line, 1, FAULT_NONE, 0);
    standard_config(256, 40);
    both_windows(pages[5], line, 4, FAULT_NONE, 0);
    standard_config(256, 8);
    for (int i = 6; i < 14; i++) both_windows(pages[i], line, 1 + i % 4, FAULT_NONE, 0);
    $display("home window: %0d answers 1 while held, %0d answers 0 after release; overflow window: %0d and %0d",
             held_ones[0], released_zeros[0], held_ones[1], released_zeros[1]);
    require(held_ones[0] > 0 && held_ones[1] > 0 && released_zeros[0] > 0 && released_zeros[1] > 0,
            "lookups into both windows while held and after release");
    drain();
    check_counters();
  endtask

  // every context busy, both ways of one set in flight and a third page of that set queued behind them
  task automatic test_set_busy();
    int pages [$];
    int set;
    int a;
    int b;
    int c;
    int first;
    int index;
    int third [2];
    slave_profile(100, 100, 100, 300, 400, 2, 10, 0, 1, 1);
    lookup_rate = 30;
    ack_delay_low = 1;
    ack_delay_high = 6;
    standard_config(256, 8);
    set = random_below(256);
    new_page(set, crossing_vector(), a);
    new_page(set, crossing_vector(), b);
    new_page(set, crossing_vector(), c);
    short_pages(4 * moves - 2, set, pages);
    slave_profile(100, 100, 100, 20, 40, 2, 10, 0, 1, 1);
    first = request_count;
    foreach (pages[i]) send_grow(pages[i], 47, 1, FAULT_NONE, 0, STATUS_OK, index);
    wait_all(first, request_count - 1);
    for (int round = 0; round < 2; round++) begin
      // both ways of the set hold a and b, so that they hit and the third page misses
      slave_profile(100, 100, 100, 20, 40, 2, 10, 0, 1, 1);
      first = request_count;
      send_grow(a, 40 + round, 1, FAULT_NONE, 0, STATUS_OK, index);
      send_grow(b, 40 + round, 1, FAULT_NONE, 0, STATUS_OK, index);
      wait_all(first, request_count - 1);
      slave_profile(100, 100, 100, 700, 800, 2, 10, 0, 1, 1);
      moves_peak = moves_now;
      first = request_count;
      send_grow(a, 50 + round, 1, FAULT_NONE, 0, STATUS_OK, index);
      send_grow(b, 50 + round, 1, FAULT_NONE, 0, STATUS_OK, index);
      while (!(mv_started[a] && mv_started[b]) && cyc < first + 20000) @(core_edge_done);
      shuffle_queue(pages);
      foreach (pages[i]) send_grow(pages[i], 48 - round, 1, FAULT_NONE, 0, STATUS_OK, index);
      grow(c, 52, 1, third[0]);
      grow(c, 56, 1, third[1]);
      rq_expected[third[0] % MAX_REQUESTS] = STATUS_OK;
      rq_expected[third[1] % MAX_REQUESTS] = STATUS_OK;
      while (rq_state[third[0] % MAX_REQUESTS] < RQ_ACCEPTED && cyc < first + 20000) @(core_edge_done);
      require(rq_state[(first) % MAX_REQUESTS] < RQ_COMPLETED && rq_state[(first + 1) % MAX_REQUESTS] < RQ_COMPLETED,
              "both ways of the set in flight when the third page is queued");
      wait_all(first, request_count - 1);
      if (rq_first_ar[third[0] % MAX_REQUESTS] < rq_done_edge[first % MAX_REQUESTS]
          && rq_first_ar[third[0] % MAX_REQUESTS] < rq_done_edge[(first + 1) % MAX_REQUESTS])
        fail("the third page of a set started before either way was free");
      if (rq_done_edge[third[1] % MAX_REQUESTS] <= rq_done_edge[third[0] % MAX_REQUESTS])
        fail("the third page's requests completed out of order");
      $display("round %0d: at most %0d moves in flight; the set's pages completed at %0d and %0d, the third at %0d and %0d",
               round, moves_peak, rq_done_edge[first % MAX_REQUESTS], rq_done_edge[(first + 1) % MAX_REQUESTS],
               rq_done_edge[third[0] % MAX_REQUESTS], rq_done_edge[third[1] % MAX_REQUESTS]);
      require(moves_peak == 4 * moves, "4 x MOVES moves in flight at once");
    end
    drain();
    check_counters();
  endtask

  // B responses reordered across IDs and held long after the W beats
  task automatic test_b_order();
    int pages [12];
    int index;
    int page;
    int line;
    slave_profile(100, 90, 70, 10, 40, 0, 300, 0, 1, 1);
    lookup_rate = 40;
    ack_delay_low = 1;
    ack_delay_high = 10;
    standard_config(256, 8);
    for (int i = 0; i < 12; i++) new_span_page(10, 60, 60, 0, 5, 150, 300, pages[i]);
    b_overtaken = 0;
    for (int i = 0; i < 60; i++) begin
      wait_outstanding_below(14);
      page = pages[random_below(12)];
      line = random_range(0, 30);
      grow(page, line, random_range(1, 2), index);
      if (i % 10 == 9) rq_fault[index % MAX_REQUESTS] = FAULT_VECTOR;
      rq_fault_resp[index % MAX_REQUESTS] = 2;
      if (i % 10 == 9) page_synced[rq_page[index % MAX_REQUESTS]] = 0;
    end
    drain();
    $display("%0d B responses overtook an older write's", b_overtaken);
    require(b_overtaken > 0, "B responses out of AW order");
    check_counters();
    check_status_idle();
  endtask

  // eight moves await the acknowledge while four more are in flight: their OK completions wait for an entry
  // each page's grow, and its next one as soon as it completes, in three rounds of shuffled order
  task automatic follow_early(ref int pages [$], output int early);
    int first;
    int index;
    int limit;
    bit [63:0] followed;
    early = 0;
    for (int round = 0; round < 3; round++) begin
      shuffle_queue(pages);
      first = request_count;
      foreach (pages[i]) grow(pages[i], 48 - round, 1, index);
      followed = '0;
      limit = cyc + 20000;
      while (followed != (64'd1 << pages.size()) - 64'd1 && cyc < limit) begin
        @(core_edge_done);
        foreach (pages[i]) begin
          if (!followed[i] && rq_state[(first + i) % MAX_REQUESTS] >= RQ_COMPLETED) begin
            if (page_await[pages[i]] >= 0) early++;
            grow(pages[i], 44 - round, 1, index);
            followed[i] = 1'b1;
          end
        end
      end
      wait_all(first, request_count - 1);
    end
  endtask

  task automatic test_ack_full();
    int pages [$];
    int first;
    int index;
    int page;
    int pairs [$];
    int sparse [$];
    bit [63:0] followed;
    int early_followers;
    int held;
    int started;
    int limit;
    int earlier;
    slave_profile(100, 100, 100, 100, 200, 2, 10, 0, 1, 1);
    lookup_rate = 30;
    standard_config(256, 8);
    short_pages(12, -1, pages);
    ack_auto = 0;
    first = request_count;
    foreach (pages[i]) send_grow(pages[i], 48, 1, FAULT_NONE, 0, STATUS_OK, index);
    limit = cyc + 20000;
    while (awaiting < 8 && cyc < limit) @(core_edge_done);
    wait_cycles(800);
    held = 0;
    started = 0;
    for (int k = first; k < request_count; k++) begin
      if (rq_state[k % MAX_REQUESTS] < RQ_COMPLETED) held++;
      if (rq_state[k % MAX_REQUESTS] == RQ_STARTED) started++;
    end
    $display("8 moves await the acknowledge, %0d more held back, %0d of them with AXI traffic", held, started);
    if (held != 4) fail($sformatf("%0d of 12 grows completed while 8 await the acknowledge", 12 - held));
    require(started > 0, "a move in flight when the acknowledge table filled");
    for (int round = 0; round < 12; round++) begin
      earlier = completions;
      foreach (pages[i]) begin
        if (page_await[pages[i]] >= 0) begin
          release_ack(page_await[pages[i]]);
          break;
        end
      end
      wait_cycles(400);
      if (round < 4 && completions != earlier + 1)
        fail($sformatf("%0d completions after one acknowledge freed one entry", completions - earlier));
    end
    ack_auto = 1;
    drain();

    // A page's next grow, sent between the completion and the acknowledge of the one before, finds only the
    // acknowledge table to hold it, on every context in turn.
    short_pages(4 * moves, -1, pairs);
    ack_delay_low = 150;
    ack_delay_high = 250;
    slave_profile(100, 100, 100, 40, 80, 2, 10, 0, 1, 1);
    follow_early(pairs, early_followers);
    $display("%0d grows sent while the acknowledge of their page's previous move was awaited", early_followers);
    require(early_followers > 2 * moves, "grows sent between a completion and its acknowledge");
    drain();

    // The same on pages whose frame numbers are 0 from bit 5 up, so that a bit of the table's page that one context
    // sets wrongly lets that page's next grow out before its acknowledge.
    sparse.delete();
    for (int i = 1; i <= 4 * moves; i++) begin
      frame_page(28'(i), crossing_vector(), page);
      sparse.push_back(page);
    end
    follow_early(sparse, early_followers);
    $display("%0d grows on pages of low frame numbers sent while the previous acknowledge was awaited", early_followers);
    require(early_followers > 2 * moves, "grows on pages of low frame numbers sent between a completion and its acknowledge");
    drain();
    check_counters();
  endtask

  // span read order: once a move's first span AR is taken, every AR up to its last one is its own or a fill
  int span_run_page = -1;
  int span_run_request = -1;
  bit span_run_home = 0;
  bit span_run_ovf = 0;
  bit span_last_crossing = 0;
  int span_last_edge = 0;
  int span_runs = 0;
  int span_runs_crossing = 0;
  int span_runs_crossing_followed = 0;

  function automatic bit span_asked(int page);
    return mv_read_asked[page] == beat_range(mv_plan[page].read_first, mv_plan[page].read_last);
  endfunction

  function automatic void span_order(logic [39:0] address, int id);
    int page;
    int region;
    int beat;
    classify(address, page, region, beat);
    if (page < 0 || region == REGION_RECORD || region == REGION_NONE || !mv_active[page]) return;
    if (span_run_page >= 0 && (span_run_page != page || span_run_request != mv_request[page])) begin
      if (mv_active[span_run_page] && mv_request[span_run_page] == span_run_request && !mv_read_error[span_run_page])
        fail($sformatf("span AR of page %07h (ID %0d) between the span ARs of page %07h", page_number[page], id,
                       page_number[span_run_page]));
      span_run_page = -1;
    end
    if (span_run_page < 0) begin
      if (span_last_crossing && cyc - span_last_edge <= 2) span_runs_crossing_followed++;
      span_runs++;
      span_run_home = 0;
      span_run_ovf = 0;
      span_last_crossing = 0;
    end
    span_run_page = page;
    span_run_request = mv_request[page];
    if (region == REGION_HOME) span_run_home = 1;
    if (region == REGION_OVF) begin
      if (!span_run_ovf && span_run_home) span_runs_crossing++;
      span_run_ovf = 1;
    end
    if (span_asked(page)) begin
      span_last_crossing = span_run_home && span_run_ovf;
      span_last_edge = cyc;
      span_run_page = -1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n || core_in_reset(cyc)) begin
      span_run_page = -1;
      span_last_crossing = 0;
    end else if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      span_order(axi_araddr, int'(axi_arid));
    end
  end

  // every context reads a span across H at once, with ARREADY always high, so that span reads wait behind each other
  task automatic test_span_order();
    int pages [$];
    int first;
    int index;
    int crossing;
    int followed;
    slave_profile(100, 100, 100, 40, 80, 2, 10, 0, 1, 1);
    lookup_rate = 30;
    ack_delay_low = 1;
    ack_delay_high = 6;
    standard_config(256, 8);
    short_pages(4 * moves, -1, pages);
    first = request_count;
    foreach (pages[i]) send_grow(pages[i], 47, 1, FAULT_NONE, 0, STATUS_OK, index);
    wait_all(first, request_count - 1);
    crossing = span_runs_crossing;
    followed = span_runs_crossing_followed;
    for (int round = 0; round < 3; round++) begin
      shuffle_queue(pages);
      moves_peak = moves_now;
      first = request_count;
      foreach (pages[i]) send_grow(pages[i], 48 - round, 1, FAULT_NONE, 0, STATUS_OK, index);
      wait_all(first, request_count - 1);
      require(moves_peak == 4 * moves, "4 x MOVES moves in flight at once");
    end
    $display("%0d span reads across H, %0d of them followed by another move's span AR within 2 cycles",
             span_runs_crossing - crossing, span_runs_crossing_followed - followed);
    require(span_runs_crossing_followed > followed, "a span read across H followed closely by another move's");
    drain();
    check_counters();
  endtask

  // the directed runs of the move contexts and the staging pool, one after another
  task automatic test_contexts();
    test_write_pass();
    fresh_settings();
    test_write_follow();
    fresh_settings();
    test_read_error();
    fresh_settings();
    test_pool();
    fresh_settings();
    test_long_span();
    fresh_settings();
    test_both_windows();
    fresh_settings();
    test_set_busy();
    fresh_settings();
    test_b_order();
    fresh_settings();
    test_ack_full();
    fresh_settings();
    test_span_order();
  endtask

  task automatic fresh_settings();
    lookup_mode = 0;
    lookup_pair_percent = 0;
    lookup_targets.delete();
    ack_auto = 1;
    r_hold_cycles = 0;
  endtask

  real workload_gbps;

  // run selection, clocks and watchdog
  initial begin
    rst_n = 1;
    reg_rst_n = 1;
    req_valid = 0;
    req_data = '0;
    req_written_valid = 0;
    req_written_id = 0;
    hz_rd_valid = 0;
    hz_rd_addr = '0;
    hz_wr_valid = 0;
    hz_wr_addr = '0;
    axi_arready = 0;
    axi_rid = 0;
    axi_rdata = '0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_rvalid = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bid = 0;
    axi_bresp = 0;
    axi_bvalid = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    for (int id = 0; id < 256; id++) id_request[id] = -1;
    for (int id = 0; id < MAX_IDS; id++) begin
      id_busy[id] = 0;
      id_moves[id] = 0;
      id_holder[id] = -1;
      id_held_by_move[id] = 0;
      id_hold_until[id] = 0;
    end
    for (int k = 0; k < MAX_BURSTS; k++) begin
      rb_used[k] = 0;
      wb_used[k] = 0;
    end
    for (int k = 0; k < MAX_WINDOWS; k++) win_used[k] = 0;
    for (int page = 0; page < MAX_PAGES; page++) mv_active[page] = 0;
    for (int fifo = 0; fifo < FIFOS; fifo++) fifo_clear(fifo);
    for (int when = 0; when < RING; when++) begin
      core_reset_at[when] = 1;
      reg_reset_at[when] = 1;
    end
    for (int port = 0; port < 2; port++) for (int i = 0; i < 16; i++) lk_valid[port][i] = 0;
    lookup_target_next[0] = 0;
    lookup_target_next[1] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    if (!$value$plusargs("moves=%d", moves)) moves = 4;
    id_width = $clog2(4 * moves + 4);
    id_count = 1 << id_width;
    if (id_count > MAX_IDS) fail("bench: more IDs than the bench keeps");
    if ($value$plusargs("rorder=%s", r_order_name)) begin
      case (r_order_name)
        "bursts": r_order_forced = R_BURSTS;
        "random": r_order_forced = R_RANDOM;
        "alternate": r_order_forced = R_ALTERNATE;
        default: fail($sformatf("unknown R order %s", r_order_name));
      endcase
      r_order = r_order_forced;
    end
    if (!$value$plusargs("trace=%h", trace_page)) trace_page = '1;
    if (!$value$plusargs("reg_period_ns=%f", reg_period)) reg_period = 5.0;
    reg_phase = 1.1;

    // minimum reset length: 16 clk cycles and 4 reg_clk cycles, at the nominal periods
    reset_ns = 16.0 * clk_period > 4.0 * reg_period ? 16.0 * clk_period : 4.0 * reg_period;

    // the sweep's register clock runs 36 ps slow, so that its edges walk across the core clock's
    if (test_name == "resetsweep") reg_period = reg_period + 0.036;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 20) ^ 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) random_state = mix64(random_state ^ 64'(test_name[i]));
    if (random_state == 0) random_state = 64'h2545F4914F6CDD1D;
    watchdog_us = 200;

    // Each edge is placed at its exact time and rounded once, so that a period that is not a whole number of
    // picoseconds twice over (1.111 ns) keeps its mean instead of a rounded half period.
    fork
      begin
        realtime edge_at;
        edge_at = 0.0;
        forever begin
          edge_at += clk_period / 2.0;
          #(edge_at - $realtime) clk = ~clk;
        end
      end
      begin
        realtime edge_at;
        edge_at = reg_phase;
        #(reg_phase);
        forever begin
          edge_at += reg_period / 2.0;
          #(edge_at - $realtime) reg_clk = ~reg_clk;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR watchdog: run %s did not finish in %0d us", test_name, watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    wait (u_ref_check.done);
    if (u_ref_check.failures != 0) fail("the bench's reference functions differ from the model's cases");
    $display("run %s seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, clk_period, reg_period);
    power_up();
    case (test_name)
      "workload": test_workload(0, workload_gbps);
      "interleaved": test_interleaved();
      "random": test_random();
      "grow": test_grow();
      "hazard": test_hazard();
      "cache": test_cache();
      "order": test_order();
      "errors": test_errors();
      "registers": test_registers();
      "reset": test_reset();
      "resetsweep": test_reset_sweep();
      "contexts": test_contexts();
      "readerror": test_read_error();
      "ackfull": test_ack_full();
      "pool": test_pool();
      "writepass": test_write_pass();
      "writefollow": test_write_follow();
      "longspan": test_long_span();
      "bothwindows": test_both_windows();
      "setbusy": test_set_busy();
      "border": test_b_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  string moves_by_id;

  task automatic finish_run();
    drain();
    check_memory();
    $display("%0d clk cycles, %0d completions (%0d OK, %0d failed since the last core reset), %0d R and %0d W beats, %0d of %0d lookups blocked",
             cyc, completions, completed_ok, completed_failed, r_beats, w_beats, lookups_blocked, lookups_total);
    $display("at most %0d moves and %0d IDs in flight, %0d R beats that changed ID inside a burst", moves_peak, ids_peak,
             r_switches);
    moves_by_id = "";
    for (int id = 0; id < id_count; id++) moves_by_id = {moves_by_id, $sformatf(" %0d", id_moves[id])};
    $display("moves by ID:%s", moves_by_id);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic check_memory();
    int bad;
    bad = 0;
    foreach (memory[key]) begin
      if (memory[key] !== shadow_read({key, 3'd0})) begin
        bad++;
        if (bad <= 5) $display("sector %010h holds %016h, expected %016h", {key, 3'd0}, memory[key], shadow_read({key, 3'd0}));
      end
    end
    foreach (shadow[key]) begin
      if (shadow[key] !== memory_read({key, 3'd0})) begin
        bad++;
        if (bad <= 5) $display("sector %010h holds %016h, expected %016h", {key, 3'd0}, memory_read({key, 3'd0}), shadow[key]);
      end
    end
    if (bad != 0) fail($sformatf("final memory differs from the expected in %0d sectors", bad));
  endtask

endmodule
