// Reassembly buffer of one slice, 64 words of 128 bits in two register file macros.
module frm_rbuf (
  input  logic         write_clk,          // ck_lane
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_clk,           // core clock
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data           // held until the next read
);

  // LOW HALF
  frm_sram_64x64 u_sram_low (
    .wr_clk  (write_clk),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data[63:0]),
    .rd_clk  (read_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[63:0])
  );

  // HIGH HALF
  frm_sram_64x64 u_sram_high (
    .wr_clk  (write_clk),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data[127:64]),
    .rd_clk  (read_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[127:64])
  );

endmodule
