module top (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  AND2 g1 (.A(b), .B(a), .Y(y));
  NAND2 g2 (.A(a), .B(b), .Y(n1));
  NOR2 g3 (.A(c), .B(n1), .Y(z));
endmodule
