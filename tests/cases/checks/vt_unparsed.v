module cpr (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(y));
  always @(a) y = a;
endmodule
