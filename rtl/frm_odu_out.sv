// Skid buffer and ODU port register behind the reassembly buffers.
module frm_odu_out (
  input  logic          clk,               // core clock
  input  logic          rst_n,             // core domain, synchronous
  input  logic          released,          // low drops every word behind the port

  // READ ISSUE
  input  logic          read_enable,
  input  logic          read_fs,
  input  logic          read_mfs,
  input  logic [1023:0] read_data,         // registered macro outputs, held between reads
  output logic          ready_q,

  // ODU PORT
  input  logic          odu_ready,
  output logic [1023:0] odu_data,
  output logic          odu_valid,
  output logic [7:0]    odu_fs,
  output logic [7:0]    odu_mfs
);

  logic          macro_valid;
  logic          macro_fs;
  logic          macro_mfs;
  logic [1023:0] skid_word;
  logic          skid_valid;
  logic          skid_empty;
  logic          skid_next;
  logic          skid_fs;
  logic          skid_mfs;
  logic          port_take;
  logic          port_next;
  logic          port_from_skid;
  logic          port_from_macro;
  logic          port_hold;
  logic          port_fs;
  logic          port_mfs;

  // READY COPY
  // The registered copy stops the read issue, and the raw port holds the
  // port register. Two words can therefore be in flight behind a held one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= odu_ready;
    end
  end

  // MACRO OUTPUT
  // The macro output register is the read stage. It keeps its word until the
  // next read, so it holds the second word in flight while the skid is full.
  // No read is issued then, because the skid only fills in a cycle in which
  // odu_ready was low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_fs    <= 1'b0;
      macro_mfs   <= 1'b0;
    end else begin
      macro_valid <= released & (read_enable | (macro_valid & skid_valid));

      if (read_enable) begin
        macro_fs  <= read_fs;
        macro_mfs <= read_mfs;
      end
    end
  end

  // SKID BUFFER
  // While empty it copies the macro output, and it keeps that word when the
  // port register does not take it. Both polarities of its state are
  // registered, so each data bit maps to one AND-OR cell.
  assign port_take  = ~odu_valid | odu_ready;
  assign skid_next  = released & (skid_valid | macro_valid) & ~port_take;

  always_ff @(posedge clk) begin
    skid_word <= ({1024{skid_empty}} & read_data) | ({1024{skid_valid}} & skid_word);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_empty <= 1'b1;
      skid_fs    <= 1'b0;
      skid_mfs   <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      skid_empty <= ~skid_next;

      if (skid_empty) begin
        skid_fs  <= macro_fs;
        skid_mfs <= macro_mfs;
      end
    end
  end

  // PORT REGISTER
  // An offered word and its flags change only when accepted. A fall of
  // released stops new words but never withdraws the offered one. The data
  // selects are one-hot, for a single AND-OR per bit.
  assign port_next       = released & (skid_valid | macro_valid);
  assign port_from_skid  = port_take & skid_valid;
  assign port_from_macro = port_take & skid_empty & macro_valid;
  assign port_hold       = ~(port_from_skid | port_from_macro);

  always_ff @(posedge clk) begin
    odu_data <= ({1024{port_from_skid}} & skid_word)
              | ({1024{port_from_macro}} & read_data)
              | ({1024{port_hold}} & odu_data);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odu_valid <= 1'b0;
      port_fs   <= 1'b0;
      port_mfs  <= 1'b0;
    end else if (port_take) begin
      odu_valid <= port_next;
      port_fs   <= port_next & (skid_valid ? skid_fs : macro_fs);
      port_mfs  <= port_next & (skid_valid ? skid_mfs : macro_mfs);
    end
  end

  assign odu_fs  = {8{port_fs}};
  assign odu_mfs = {8{port_mfs}};

endmodule
