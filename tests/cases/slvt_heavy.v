module txpm (a, b, c, y, z);
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_L u_and (.A(n2), .B(c), .Y(y));
  BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(z));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
