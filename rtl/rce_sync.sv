module rce_sync #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 0
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  if (CLEAR) begin : g_clear
    // reset synchronizer, the only flops with an asynchronous clear
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        meta <= '0;
        q <= '0;
      end else begin
        meta <= d;
        q <= meta;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
