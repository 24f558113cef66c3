module rce_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic reset_n_sync;
  logic test_mode_n;
  logic reset_n_selected;

  rce_sync #(
    .WIDTH(1),
    .CLEAR(1)
  ) u_sync (
    .clk(clk),
    .clear_n(reset_n),
    .d(1'b1),
    .q(reset_n_sync)
  );

  // test bypass
  // A kit cell keeps the select two-level, since synthesis otherwise adds a consensus term
  // from the raw reset that timing cannot see cut by test_mode = 0.
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(reset_n),
    .B1(test_mode_n),
    .B2(reset_n_sync),
    .Y(reset_n_selected)
  );

  assign rst = ~reset_n_selected;

endmodule
