module rce (clk, scan_en, req_valid, cpl_valid);
  input clk;
  input scan_en;
  input req_valid;
  output cpl_valid;
  wire gated;
  wire enable;
  wire next;
  wire tree;
  ICGx2_ASAP7_75t_L clockgate$_1 (
    .GCLK(gated),
    .CLK(tree),
    .ENA(enable),
    .SE(scan_en)
  );
  BUFx4_ASAP7_75t_L clkbuf_leaf_0_clk (
    .A(clk),
    .Y(tree)
  );
  AND2x2_ASAP7_75t_R _000101_ (
    .A(req_valid),
    .B(req_valid),
    .Y(enable)
  );
  INVx1_ASAP7_75t_R _000102_ (
    .A(req_valid),
    .Y(next)
  );
  SDFHx1_ASAP7_75t_R \u_hazard.valid_q[0]$_DFFE_PP_  (
    .CLK(gated),
    .D(next),
    .SE(scan_en),
    .SI(req_valid),
    .QN(cpl_valid)
  );
  BUFx4_ASAP7_75t_R output1 (
    .A(cpl_valid),
    .Y(cpl_valid)
  );
  fakeram7_64x256 \g_slot[0].u_slot.g_stage[0].u_sram.u_macro  (
    .clk(tree)
  );
endmodule
