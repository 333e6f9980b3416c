module slvt_heavy (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  BUFx2_ASAP7_75t_SL u_buffer0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buffer1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inverter0 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inverter1 (.A(n3), .Y(y));
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
