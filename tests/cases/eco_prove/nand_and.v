module top (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  NAND2 g1 (.A(a), .B(b), .Y(n1));
  INV g2 (.A(n1), .Y(y));
  INV g3 (.A(c), .Y(n2));
  NAND2 g4 (.A(n2), .B(y), .Y(n3));
  INV g5 (.A(n3), .Y(z));
endmodule
