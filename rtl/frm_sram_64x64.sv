// Wrapper of one 64 x 64 register file macro with its write mask tied high
module frm_sram_64x64 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic mask_high;

  // One tie cell drives the whole mask bus, so no bit-level writes exist.
  TIEHIx1_ASAP7_75t_R u_mask_tie (
    .H (mask_high)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{mask_high}}),
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
