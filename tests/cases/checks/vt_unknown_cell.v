module cpr (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_HVT u_1 (.A(n1), .Y(y));
endmodule
