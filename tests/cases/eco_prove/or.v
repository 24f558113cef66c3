module top (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  OR2 g1 (.A(a), .B(b), .Y(y));
  INV g2 (.A(c), .Y(n1));
  AND2 g3 (.A(n1), .B(y), .Y(z));
endmodule
