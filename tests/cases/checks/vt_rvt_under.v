module cpr (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_3 (.A(n3), .Y(y));
  FILLER_ASAP7_75t_R u_fill_0 ();
  FILLER_ASAP7_75t_R u_fill_1 ();
  FILLER_ASAP7_75t_R u_fill_2 ();
  FILLER_ASAP7_75t_R u_fill_3 ();
endmodule
