module cpr (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_3 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  DECAPx2_ASAP7_75t_R u_decap_0 ();
  fakeregfile_64x64 u_macro (.rclk(a));
endmodule
