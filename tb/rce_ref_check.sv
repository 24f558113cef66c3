`timescale 1ns/1ps

// compares the bench's reference functions with the cases that the reference model wrote
module rce_ref_check;
  import rce_ref_pkg::*;

  localparam int MAX_CASES = 512;

  logic [255:0] words [1 + 6 * MAX_CASES];
  int cases;
  int failures;
  bit done;

  function automatic logic [63:0] read_digest(config_t cfg, request_t request, logic [11:0] ovf, plan_t plan);
    logic [63:0] value;
    value = DIGEST_START;
    for (int beat = plan.read_first; beat <= plan.read_last; beat++) begin
      value = fold(value, {24'd0, beat_address(cfg, request.page, ovf, beat)});
    end
    return value;
  endfunction

  function automatic logic [63:0] write_digest(config_t cfg, request_t request, logic [11:0] ovf, plan_t plan);
    logic [63:0] value;
    logic [31:0] strobe;
    value = DIGEST_START;
    for (int beat = plan.write_first; beat <= plan.write_last; beat++) begin
      strobe = write_strobe(plan, beat);
      value = fold(value, {24'd0, beat_address(cfg, request.page, ovf, beat)});
      value = fold(value, {32'd0, strobe});
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[8 * lane]) begin
          value = fold(value, initial_sector(stream_address(cfg, request.page, ovf, 4 * beat + lane - plan.growth)));
        end
      end
    end
    return value;
  endfunction

  function automatic int check_case(int index);
    logic [255:0] vector;
    logic [255:0] beat1;
    logic [255:0] inputs;
    logic [255:0] expected;
    logic [255:0] windows;
    logic [255:0] new_vector;
    request_t request;
    config_t cfg;
    logic [11:0] ovf;
    plan_t plan;
    int status;
    int error;
    logic legal;
    int bad;
    vector = words[1 + 6 * index];
    beat1 = words[1 + 6 * index + 1];
    inputs = words[1 + 6 * index + 2];
    expected = words[1 + 6 * index + 3];
    windows = words[1 + 6 * index + 4];
    new_vector = words[1 + 6 * index + 5];
    request = decode_request(inputs[95:0]);
    ovf = inputs[107:96];
    cfg.meta_base = '0;
    cfg.home = int'(inputs[117:108]);
    cfg.ovf_base = inputs[157:118];
    cfg.hz_drain = 16;
    bad = 0;

    error = static_error(request);
    legal = record_legal(vector, beat1);
    if ((error >= 0) != expected[26] || legal != expected[27]) bad = 1;
    if (error >= 0) status = error;
    else if (!legal) status = STATUS_RECORD;
    else if (request.op == OP_INVALIDATE) status = STATUS_OK;
    else if (code_of(vector, request.line) != request.old_code) status = STATUS_REQUEST;
    else status = STATUS_OK;
    if (status != int'(expected[25:24])) bad = 1;

    if (status == STATUS_OK && request.op == OP_GROW) begin
      plan = make_plan(cfg, request.page, ovf, vector, request.line, request.old_code, request.new_code);
      if (plan.span_start != int'(expected[9:0]) || plan.span_end != int'(expected[19:10])
          || plan.growth != int'(expected[23:20])) bad = 1;
      if (plan.read_last - plan.read_first + 1 != int'(expected[35:28])
          || plan.write_last - plan.write_first + 1 != int'(expected[43:36])) bad = 1;
      if (plan.write_last >= plan.write_first && (write_strobe(plan, plan.write_first) != expected[75:44]
          || write_strobe(plan, plan.write_last) != expected[107:76])) bad = 1;
      if (read_digest(cfg, request, ovf, plan) != expected[171:108]) bad = 1;
      if (write_digest(cfg, request, ovf, plan) != expected[235:172]) bad = 1;
      if (plan.home_valid != windows[0] || plan.ovf_valid != windows[69]) bad = 1;
      if (plan.home_valid && (plan.home_first != windows[34:1] || plan.home_last != windows[68:35])) bad = 1;
      if (plan.ovf_valid && (plan.ovf_first != windows[103:70] || plan.ovf_last != windows[137:104])) bad = 1;
      if (plan.new_vector != new_vector) bad = 1;
    end
    return bad;
  endfunction

  initial begin
    for (int i = 0; i <= 6 * MAX_CASES; i++) words[i] = '0;
    $readmemh("tb/vectors/cases.hex", words);
    cases = int'(words[0]);
    failures = cases > 0 && cases <= MAX_CASES ? 0 : 1;
    for (int i = 0; i < cases && i < MAX_CASES; i++) begin
      if (check_case(i) != 0) begin
        failures++;
        if (failures < 5) $display("reference case %0d differs from the model", i);
      end
    end
    $display("reference cases: %0d checked, %0d differ", cases, failures);
    done = 1;
  end

endmodule
