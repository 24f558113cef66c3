module rce (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_R u_buf (.A(n2), .Y(y));
  TIELOx1_ASAP7_75t_L u_tie (.L());
  FILLER_ASAP7_75t_R FILLER_0_1 ();
  DECAPx10_ASAP7_75t_R FILLER_0_2 ();
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
