`timescale 1ns/1ps

package rce_ref_pkg;

  localparam int STATUS_OK = 0;
  localparam int STATUS_REQUEST = 1;
  localparam int STATUS_RECORD = 2;
  localparam int STATUS_BUS = 3;

  localparam int OP_GROW = 0;
  localparam int OP_INVALIDATE = 1;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [63:0] DIGEST_START = 64'hCBF29CE484222325;

  // a variable rather than a constant, so that the simulator keeps the loops over lines as loops
  int line_count = 64;

  typedef struct {
    logic [27:0] page;
    int line;
    int new_code;
    int old_code;
    int id;
    int op;
    logic [43:0] rsvd;
  } request_t;

  typedef struct {
    logic [39:0] meta_base;
    logic [39:0] ovf_base;
    int home;
    int hz_drain;
  } config_t;

  typedef struct {
    int span_start;
    int span_end;
    int growth;
    int read_first;
    int read_last;
    int write_first;
    int write_last;
    logic [255:0] new_vector;
    logic home_valid;
    logic [33:0] home_first;
    logic [33:0] home_last;
    logic ovf_valid;
    logic [33:0] ovf_first;
    logic [33:0] ovf_last;
  } plan_t;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 30);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [63:0] initial_sector(logic [39:0] address);
    return mix64({27'd0, address[39:3]});
  endfunction

  function automatic logic [63:0] grown_sector(logic [27:0] page, int id, int sector);
    logic [63:0] key;
    key = ({36'd0, page} << 20) ^ (64'(id) << 12) ^ 64'(sector) ^ (64'd1 << 62);
    return mix64(key);
  endfunction

  function automatic logic [63:0] fold(logic [63:0] value, logic [63:0] word);
    return (value ^ word) * 64'h100000001B3;
  endfunction

  function automatic request_t decode_request(logic [95:0] word);
    request_t request;
    request.page = word[27:0];
    request.line = int'(word[33:28]);
    request.new_code = int'(word[37:34]);
    request.old_code = int'(word[41:38]);
    request.id = int'(word[49:42]);
    request.op = int'(word[51:50]);
    request.rsvd = word[95:52];
    return request;
  endfunction

  function automatic logic [95:0] encode_request(logic [27:0] page, int line, int new_code, int old_code, int id,
                                                 int op, logic [43:0] rsvd);
    logic [95:0] word;
    word = '0;
    word[27:0] = page;
    word[33:28] = 6'(line);
    word[37:34] = 4'(new_code);
    word[41:38] = 4'(old_code);
    word[49:42] = 8'(id);
    word[51:50] = 2'(op);
    word[95:52] = rsvd;
    return word;
  endfunction

  function automatic int code_of(logic [255:0] vector, int line);
    return int'(vector[4 * line +: 4]);
  endfunction

  function automatic int offset_of(logic [255:0] vector, int line);
    int sum;
    sum = 0;
    for (int i = 0; i < line; i++) sum += code_of(vector, i);
    return sum;
  endfunction

  // REQUEST status that needs no vector, else -1
  function automatic int static_error(request_t request);
    if (request.rsvd != 0 || request.op > OP_INVALIDATE) return STATUS_REQUEST;
    if (request.op == OP_GROW && (request.new_code > 8 || request.new_code <= request.old_code)) return STATUS_REQUEST;
    return -1;
  endfunction

  function automatic logic record_legal(logic [255:0] beat0, logic [255:0] beat1);
    for (int i = 0; i < line_count; i++) begin
      if (code_of(beat0, i) > 8) return 1'b0;
    end
    return beat1[255:12] == '0;
  endfunction

  function automatic logic [39:0] stream_address(config_t cfg, logic [27:0] page, logic [11:0] ovf, int sector);
    if (sector < cfg.home) return {page, 12'd0} + 40'(8 * sector);
    return cfg.ovf_base + {16'd0, ovf, 12'd0} + 40'(8 * (sector - cfg.home));
  endfunction

  function automatic logic [39:0] beat_address(config_t cfg, logic [27:0] page, logic [11:0] ovf, int beat);
    return stream_address(cfg, page, ovf, 4 * beat);
  endfunction

  function automatic plan_t make_plan(config_t cfg, logic [27:0] page, logic [11:0] ovf, logic [255:0] vector,
                                      int line, int old_code, int new_code);
    plan_t plan;
    int window_end;
    int low;
    int high;
    plan.span_start = offset_of(vector, line + 1);
    plan.span_end = offset_of(vector, line_count);
    plan.growth = new_code - old_code;
    plan.new_vector = vector;
    plan.new_vector[4 * line +: 4] = 4'(new_code);
    plan.read_first = plan.span_start / 4;
    plan.read_last = plan.span_start < plan.span_end ? (plan.span_end - 1) / 4 : plan.read_first - 1;
    plan.write_first = (plan.span_start + plan.growth) / 4;
    plan.write_last = plan.span_start < plan.span_end ? (plan.span_end + plan.growth - 1) / 4 : plan.write_first - 1;
    window_end = plan.span_end + plan.growth;
    high = window_end < cfg.home ? window_end : cfg.home;
    plan.home_valid = plan.span_start < high;
    plan.home_first = stream_address(cfg, page, ovf, plan.span_start) >> 6;
    plan.home_last = stream_address(cfg, page, ovf, high - 1) >> 6;
    low = plan.span_start > cfg.home ? plan.span_start : cfg.home;
    plan.ovf_valid = low < window_end;
    plan.ovf_first = stream_address(cfg, page, ovf, low) >> 6;
    plan.ovf_last = stream_address(cfg, page, ovf, window_end - 1) >> 6;
    if (!plan.home_valid) begin
      plan.home_first = '0;
      plan.home_last = '0;
    end
    if (!plan.ovf_valid) begin
      plan.ovf_first = '0;
      plan.ovf_last = '0;
    end
    return plan;
  endfunction

  function automatic logic [31:0] write_strobe(plan_t plan, int beat);
    logic [31:0] strobe;
    int sector;
    strobe = '0;
    for (int lane = 0; lane < 4; lane++) begin
      sector = 4 * beat + lane;
      if (sector >= plan.span_start + plan.growth && sector < plan.span_end + plan.growth) strobe[8 * lane +: 8] = 8'hFF;
    end
    return strobe;
  endfunction

  function automatic logic window_holds(plan_t plan, logic [33:0] block);
    return (plan.home_valid && block >= plan.home_first && block <= plan.home_last)
        || (plan.ovf_valid && block >= plan.ovf_first && block <= plan.ovf_last);
  endfunction


endpackage
