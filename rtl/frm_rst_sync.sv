// Reset synchronizer giving a synchronous active-low reset for one clock domain
module frm_rst_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  // The pin is sampled like data because the kit has no scan flop with an
  // asynchronous clear. Assertion therefore needs two clock edges.
  always_ff @(posedge clk) begin
    meta <= rst_n_pin;
    held <= meta;
  end

  // SCAN OVERRIDE
  assign rst_n = held | test_mode;

endmodule
