// Register ring packet transport shared by the top and the lane partitions
module frm_ring_node (
  input  logic        clk,
  input  logic        rst_n,           // ring transport reset
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_sop,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_sop,

  // HEADER TO THE OWNER
  output logic        header_write,    // decode of ring_in while a packet with done = 0 starts
  output logic [2:0]  header_hop,
  output logic [2:0]  header_address,
  input  logic        header_accept,   // hop 0: execute without error; hop > 0: pass on

  // REGISTER ACCESS
  output logic [2:0]  reg_address,
  input  logic [23:0] reg_read_data,   // value of reg_address, sampled with byte 1
  output logic        reg_write,       // one cycle, after byte 4
  output logic [23:0] reg_write_data
);

  localparam int DONE_BIT  = 6;
  localparam int ERROR_BIT = 7;

  logic [2:0]  next_byte;              // index of the next byte in a packet, 0 when idle
  logic        header_valid;
  logic        failed;                 // done and error were set here
  logic        reading;
  logic        writing;
  logic [23:0] data;
  logic        here;
  logic        body;
  logic [7:0]  out_next;

  // HEADER DECODE
  assign header_valid   = ring_in_sop & ~ring_in_data[DONE_BIT];
  assign header_write   = ring_in_data[7];
  assign header_hop     = ring_in_data[5:3];
  assign header_address = ring_in_data[2:0];

  assign here = header_valid & (header_hop == 3'd0);
  assign body = ~ring_in_sop & (next_byte != 3'd0);

  // OUTPUT BYTE
  always_comb begin
    out_next = ring_in_data;
    if (header_valid) begin
      if (here || !header_accept) begin
        out_next[DONE_BIT] = 1'b1;
      end else begin
        out_next[5:3] = header_hop - 3'd1;
      end
    end else if (body && next_byte == 3'd1) begin
      out_next[ERROR_BIT] = ring_in_data[ERROR_BIT] | failed;
    end else if (body && reading) begin
      out_next = data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_sop  <= 1'b0;
    end else begin
      ring_out_data <= out_next;
      ring_out_sop  <= ring_in_sop;
    end
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_byte <= 3'd0;
    end else if (ring_in_sop) begin
      next_byte <= 3'd1;
    end else if (next_byte == 3'd4) begin
      next_byte <= 3'd0;
    end else if (next_byte != 3'd0) begin
      next_byte <= next_byte + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed      <= 1'b0;
      reading     <= 1'b0;
      writing     <= 1'b0;
      reg_address <= 3'd0;
    end else if (ring_in_sop) begin
      failed      <= header_valid & ~header_accept;
      reading     <= here & header_accept & ~header_write;
      writing     <= here & header_accept & header_write;
      reg_address <= header_address;
    end
  end

  // DATA BYTES
  // Read data is taken while byte 1 passes and shifted out over bytes 2 to 4.
  // Write data is shifted in over the same bytes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data <= 24'd0;
    end else if (body && next_byte == 3'd1) begin
      data <= reg_read_data;
    end else if (body) begin
      data <= {ring_in_data, data[23:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= body & (next_byte == 3'd4) & writing;
    end
  end

  assign reg_write_data = data;

endmodule
