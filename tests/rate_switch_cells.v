// Line clock path cells with a 1 fs time precision, so that SDF delays are not rounded
`timescale 1ns/1fs

module rate_switch_buffer (Y, A);
  output Y;
  input A;

  buf (Y, A);

  specify
    (A => Y) = 0;
  endspecify
endmodule

module rate_switch_inverter (Y, A);
  output Y;
  input A;

  not (Y, A);

  specify
    (A => Y) = 0;
  endspecify
endmodule

module rate_switch_nand2 (Y, A, B);
  output Y;
  input A, B;

  nand (Y, A, B);

  specify
    (A => Y) = 0;
    (B => Y) = 0;
  endspecify
endmodule
