module rce_offsets (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [255:0] in_vector,
  input  logic [5:0]   in_line,
  input  logic [3:0]   in_old,
  input  logic [3:0]   in_new,
  input  logic [9:0]   in_home_sectors,

  output logic         out_valid,
  output logic [9:0]   out_start,
  output logic [9:0]   out_end,
  output logic [3:0]   out_growth,
  output logic [9:0]   out_new_end,
  output logic         out_stale,
  output logic         out_grows,
  output logic         out_home_en,
  output logic [6:0]   out_home_lo,
  output logic [6:0]   out_home_hi,
  output logic         out_ovf_en,
  output logic [6:0]   out_ovf_lo,
  output logic [6:0]   out_ovf_hi
);

  // input registers
  logic         a_valid;
  logic [255:0] a_vector;
  logic [5:0]   a_line;
  logic [3:0]   a_old;
  logic [3:0]   a_new;
  logic [9:0]   a_home;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_vector <= '0;
      a_line <= '0;
      a_old <= '0;
      a_new <= '0;
      a_home <= '0;
    end else begin
      a_valid <= in_valid;
      a_vector <= in_vector;
      a_line <= in_line;
      a_old <= in_old;
      a_new <= in_new;
      a_home <= in_home_sectors;
    end
  end

  // group sums of eight codes, whole and up to the line
  logic [6:0] group_all [8];
  logic [6:0] group_part [8];
  logic [3:0] line_code;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [6:0] sum_all;
    logic [6:0] sum_part;

    always_comb begin
      sum_all = '0;
      sum_part = '0;
      for (int i = 0; i < 8; i++) begin
        sum_all = sum_all + 7'(a_vector[32*g+4*i +: 4]);
        if (6'(8 * g + i) <= a_line) begin
          sum_part = sum_part + 7'(a_vector[32*g+4*i +: 4]);
        end
      end
    end

    assign group_all[g] = sum_all;
    assign group_part[g] = sum_part;
  end

  assign line_code = a_vector[4*a_line +: 4];

  logic       b_valid;
  logic [6:0] b_group_all [8];
  logic [6:0] b_group_part [8];
  logic       b_stale;
  logic       b_grows;
  logic [3:0] b_growth;
  logic [9:0] b_home;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      for (int g = 0; g < 8; g++) begin
        b_group_all[g] <= '0;
        b_group_part[g] <= '0;
      end
      b_stale <= 1'b0;
      b_grows <= 1'b0;
      b_growth <= '0;
      b_home <= '0;
    end else begin
      b_valid <= a_valid;
      b_group_all <= group_all;
      b_group_part <= group_part;
      b_stale <= line_code != a_old;
      b_grows <= a_new > a_old;
      b_growth <= a_new - a_old;
      b_home <= a_home;
    end
  end

  // span start, end and new end
  logic [9:0] start;
  logic [9:0] span_end;
  logic [9:0] new_end;

  // the new end is summed on its own so that the growth joins the same adder tree
  always_comb begin
    start = '0;
    span_end = '0;
    new_end = 10'(b_growth);
    for (int g = 0; g < 8; g++) begin
      start = start + 10'(b_group_part[g]);
      span_end = span_end + 10'(b_group_all[g]);
      new_end = new_end + 10'(b_group_all[g]);
    end
  end

  logic       c_valid;
  logic [9:0] c_start;
  logic [9:0] c_end;
  logic [9:0] c_new_end;
  logic       c_stale;
  logic       c_grows;
  logic [3:0] c_growth;
  logic [9:0] c_home;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_start <= '0;
      c_end <= '0;
      c_new_end <= '0;
      c_stale <= 1'b0;
      c_grows <= 1'b0;
      c_growth <= '0;
      c_home <= '0;
    end else begin
      c_valid <= b_valid;
      c_start <= start;
      c_end <= span_end;
      c_new_end <= new_end;
      c_stale <= b_stale;
      c_grows <= b_grows;
      c_growth <= b_growth;
      c_home <= b_home;
    end
  end

  // windows in 64-byte blocks, home part [S, min(E+d, H)) and overflow part [max(S, H) - H, E+d - H)
  logic [9:0] home_end;
  logic [9:0] ovf_end;
  logic [6:0] home_hi;
  logic [6:0] ovf_lo;
  logic [6:0] ovf_hi;

  assign home_end = (c_new_end < c_home) ? c_new_end : c_home;
  assign ovf_lo = (c_start > c_home) ? 7'((c_start - c_home) >> 3) : '0;
  assign ovf_end = c_new_end - c_home;
  assign home_hi = home_end[9:3] + 7'(|home_end[2:0]);
  assign ovf_hi = ovf_end[9:3] + 7'(|ovf_end[2:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_start <= '0;
      out_end <= '0;
      out_growth <= '0;
      out_new_end <= '0;
      out_stale <= 1'b0;
      out_grows <= 1'b0;
      out_home_en <= 1'b0;
      out_home_lo <= '0;
      out_home_hi <= '0;
      out_ovf_en <= 1'b0;
      out_ovf_lo <= '0;
      out_ovf_hi <= '0;
    end else begin
      out_valid <= c_valid;
      out_start <= c_start;
      out_end <= c_end;
      out_growth <= c_growth;
      out_new_end <= c_new_end;
      out_stale <= c_stale;
      out_grows <= c_grows;
      out_home_en <= c_start < c_home;
      out_home_lo <= c_start[9:3];
      out_home_hi <= home_hi;
      out_ovf_en <= c_new_end > c_home;
      out_ovf_lo <= ovf_lo;
      out_ovf_hi <= ovf_hi;
    end
  end

endmodule
