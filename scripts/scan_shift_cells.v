// SEQUENTIAL CELLS
// These replace the kit's models in Verilator runs only, because Verilator cannot run the
// user-defined primitives that the kit's sequential models are built from.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(negedge CLK) QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
