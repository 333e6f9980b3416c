// Two-word line FIFO in front of the expander window.
module frm_line_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         write,
  input  logic [127:0] write_data,
  input  logic         read,
  output logic [127:0] read_data,
  output logic         nonempty,
  output logic         full
);

  logic [127:0] entry [2];                       // no reset, datapath
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         accept;
  logic         take;

  // HANDSHAKE
  assign nonempty = count != 2'd0;
  assign full     = count == 2'd2;
  assign take     = read & nonempty;
  assign accept   = write & (~full | take);

  assign read_data = entry[read_pointer];

  // STORAGE
  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= write_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (take) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + {1'b0, accept} - {1'b0, take};
    end
  end

endmodule
