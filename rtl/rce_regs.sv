module rce_regs (
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk,
  input  logic         rst,
  input  logic         core_drained,
  input  logic         core_queue_empty,
  input  logic         core_init_done,
  input  logic         cpl_ok,
  input  logic         cpl_fail,
  output logic         cfg_hold,
  output logic         cfg_loaded,
  output logic         cfg_flush,
  output logic [39:6]  cfg_meta_base,
  output logic [39:12] cfg_ovf_base,
  output logic [9:0]   cfg_home_sectors,
  output logic [7:0]   cfg_hz_drain
);

  typedef struct packed {
    logic [39:6]  meta;
    logic [39:12] ovf;
    logic [9:0]   home;
    logic [7:0]   drain;
  } config_t;

  typedef struct packed {
    logic        idle;
    logic        applied;
    logic        ready;
    logic [31:0] done;
    logic [31:0] failed;
  } status_t;

  localparam config_t RESET_CONFIG = '{meta: '0, ovf: '0, home: 10'd512, drain: 8'd16};

  localparam logic [13:0] ADDR_ID = 14'h0;
  localparam logic [13:0] ADDR_STATUS = 14'h1;
  localparam logic [13:0] ADDR_META_LO = 14'h2;
  localparam logic [13:0] ADDR_META_HI = 14'h3;
  localparam logic [13:0] ADDR_OVF_LO = 14'h4;
  localparam logic [13:0] ADDR_OVF_HI = 14'h5;
  localparam logic [13:0] ADDR_HOME = 14'h6;
  localparam logic [13:0] ADDR_DRAIN = 14'h7;
  localparam logic [13:0] ADDR_DONE = 14'h8;
  localparam logic [13:0] ADDR_FAILED = 14'h9;

  localparam logic [31:0] BLOCK_ID = 32'h5243_4501;

  // port registers
  logic        port_req;
  logic        port_req_last;
  logic        port_we;
  logic [13:0] port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_req <= 1'b0;
      port_req_last <= 1'b0;
      port_we <= 1'b0;
      port_addr <= '0;
      port_wdata <= '0;
    end else begin
      port_req <= reg_req;
      port_req_last <= port_req;
      port_we <= reg_we;
      port_addr <= reg_addr[15:2];
      port_wdata <= reg_wdata;
    end
  end

  // one access per rising request
  logic access;
  logic write;
  logic home_legal;

  assign access = port_req && !port_req_last;
  assign write = access && port_we;
  assign home_legal = (port_wdata[31:10] == '0) && (port_wdata[9:0] >= 10'd128) && (port_wdata[9:0] <= 10'd512) && (port_wdata[1:0] == 2'd0);

  // register file
  logic [31:6]  meta_lo;
  logic [31:12] ovf_lo;
  config_t      file;
  config_t      file_next;

  always_comb begin
    file_next = file;
    if (write) begin
      case (port_addr)
        ADDR_META_HI: file_next.meta = {port_wdata[7:0], meta_lo};
        ADDR_OVF_HI: file_next.ovf = {port_wdata[7:0], ovf_lo};
        ADDR_HOME: begin
          if (home_legal) begin
            file_next.home = port_wdata[9:0];
          end
        end
        ADDR_DRAIN: file_next.drain = port_wdata[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      meta_lo <= '0;
      ovf_lo <= '0;
      file <= RESET_CONFIG;
    end else begin
      if (write && (port_addr == ADDR_META_LO)) begin
        meta_lo <= port_wdata[31:6];
      end
      if (write && (port_addr == ADDR_OVF_LO)) begin
        ovf_lo <= port_wdata[31:12];
      end
      file <= file_next;
    end
  end

  // status copy from the core
  logic        status_idle;
  logic        status_applied;
  logic        status_ready;
  logic [31:0] status_done;
  logic [31:0] status_failed;

  logic [31:0] read_data;

  always_comb begin
    case (port_addr)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_STATUS: read_data = {29'd0, status_ready, status_applied, status_idle};
      ADDR_META_LO: read_data = {meta_lo, 6'd0};
      ADDR_META_HI: read_data = {24'd0, file.meta[39:32]};
      ADDR_OVF_LO: read_data = {ovf_lo, 12'd0};
      ADDR_OVF_HI: read_data = {24'd0, file.ovf[39:32]};
      ADDR_HOME: read_data = {22'd0, file.home};
      ADDR_DRAIN: read_data = {24'd0, file.drain};
      ADDR_DONE: read_data = status_done;
      ADDR_FAILED: read_data = status_failed;
      default: read_data = '0;
    endcase
  end

  // acknowledge two cycles after the request is registered
  logic access_done;
  logic ack;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      access_done <= 1'b0;
      ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      access_done <= access;
      ack <= access_done;
      if (access) begin
        reg_rdata <= port_we ? '0 : read_data;
      end
    end
  end

  // The reset is asserted asynchronously, so the acknowledge is masked until the
  // register takes it at the next edge.
  assign reg_ack = ack && !reg_rst;

  // crossing, register side: the committed set goes out, the status comes back
  logic    xfer_req;
  logic    xfer_ack;
  logic    xfer_ack_sync;
  config_t xfer_config;
  status_t xfer_status;
  logic    xfer_start;
  logic    xfer_done;

  rce_sync u_ack_sync (
    .clk(reg_clk),
    .clear_n(1'b1),
    .d(xfer_ack),
    .q(xfer_ack_sync)
  );

  assign xfer_start = !xfer_req && !xfer_ack_sync;
  assign xfer_done = xfer_req && xfer_ack_sync;

  // A reset leaves the held set alone while the request may still be seen high
  // by the core, so that the core never samples it while it changes.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      xfer_req <= 1'b0;
      if (!xfer_req) begin
        xfer_config <= RESET_CONFIG;
      end
    end else if (xfer_start) begin
      xfer_req <= 1'b1;
      xfer_config <= file;
    end else if (xfer_done) begin
      xfer_req <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      status_idle <= 1'b0;
      status_applied <= 1'b0;
      status_ready <= 1'b0;
      status_done <= '0;
      status_failed <= '0;
    end else if (xfer_done) begin
      status_idle <= xfer_status.idle;
      status_applied <= xfer_status.applied && (xfer_config == file_next);
      status_ready <= xfer_status.ready;
      status_done <= xfer_status.done;
      status_failed <= xfer_status.failed;
    end else begin
      status_applied <= status_applied && (file_next == file);
    end
  end

  // crossing, core side
  logic xfer_req_sync;
  logic taken;

  rce_sync u_req_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(xfer_req),
    .q(xfer_req_sync)
  );

  config_t     received;
  logic        received_valid;
  config_t     active;
  logic        differs;
  logic        apply_first;
  logic        apply_change;
  logic [31:0] moves_done;
  logic [31:0] moves_failed;

  assign differs = received != active;
  assign apply_first = received_valid && !cfg_loaded;
  assign apply_change = cfg_loaded && cfg_hold && differs && core_drained;

  // A core reset leaves the held status alone while the register side may still
  // take it, which ends once the core sees the request low.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      xfer_ack <= 1'b0;
      received <= RESET_CONFIG;
      received_valid <= 1'b0;
      if (!xfer_req_sync) begin
        xfer_status <= '0;
      end
    end else begin
      if (xfer_req_sync && !taken && !xfer_ack) begin
        taken <= 1'b1;
        received <= xfer_config;
        received_valid <= 1'b1;
      end
      if (taken && !xfer_ack && xfer_req_sync) begin
        xfer_ack <= 1'b1;
        xfer_status <= '{idle: core_queue_empty && core_drained, applied: cfg_loaded && !differs, ready: core_init_done && cfg_loaded, done: moves_done, failed: moves_failed};
      end
      if (taken && !xfer_req_sync) begin
        taken <= 1'b0;
        xfer_ack <= 1'b0;
      end
    end
  end

  // active configuration, taken while no move is in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= RESET_CONFIG;
      cfg_loaded <= 1'b0;
      cfg_hold <= 1'b1;
      cfg_flush <= 1'b0;
    end else begin
      if (apply_first || apply_change) begin
        active <= received;
      end
      if (apply_first) begin
        cfg_loaded <= 1'b1;
      end
      cfg_hold <= cfg_loaded ? (differs && !apply_change) : !apply_first;
      cfg_flush <= apply_change && ((received.meta != active.meta) || (received.home != active.home));
    end
  end

  assign cfg_meta_base = active.meta;
  assign cfg_ovf_base = active.ovf;
  assign cfg_home_sectors = active.home;
  assign cfg_hz_drain = active.drain;

  // completion counters
  always_ff @(posedge clk) begin
    if (rst) begin
      moves_done <= '0;
      moves_failed <= '0;
    end else begin
      if (cpl_ok) begin
        moves_done <= moves_done + 32'd1;
      end
      if (cpl_fail) begin
        moves_failed <= moves_failed + 32'd1;
      end
    end
  end

endmodule
