// Multiframe tracking on the descrambled slice words and the write into the line FIFO.
module frm_mfas (
  input  logic         clk,                      // ck_lane
  input  logic         rst_n,                    // lane domain, synchronous

  // DESCRAMBLED WORD AND FRAMER STATUS (STAGE 3)
  input  logic [127:0] word_data,
  input  logic         word_valid,
  input  logic         start,                    // FAS expected in this word
  input  logic [3:0]   start_offset,
  input  logic         in_frame,
  input  logic         frame_loss,

  // LINE FIFO WRITE (STAGE 4)
  output logic [127:0] line_data,
  output logic         line_valid,
  output logic         line_start,
  output logic [3:0]   line_offset,
  output logic [7:0]   line_mfas,
  output logic         line_in_frame,
  output logic         line_mf_lock,

  // STATUS
  output logic         mf_lock
);

  localparam int ERRORED_FRAMES = 5;             // locked to unlocked
  localparam int MFAS_LANE      = 6;             // after the six FAS bytes

  logic       known;                             // a previous MFAS value is held
  logic [7:0] last;                              // MFAS of the last frame
  logic [7:0] expected;                          // last + 1
  logic [2:0] errored;
  logic       after_start;                       // MFAS sits in the word after the start word
  logic       mfas_word;
  logic [15:0] mfas_lane;                      // one-hot lane of MFAS
  logic [7:0] received;
  logic       match;
  logic       lock_next;
  logic [7:0] last_next;

  // MFAS WORD
  // MFAS is at lane offset + 6, which moves into the next word for an offset of 10 or more.
  assign mfas_word = word_valid & (start & (start_offset < 4'd10) | after_start);
  assign match     = received == expected;

  // The lane is decoded a cycle early. The offset only moves while the framer hunts.
  always_ff @(posedge clk) begin
    mfas_lane <= 16'd1 << (start_offset + 4'(MFAS_LANE));
  end

  always_comb begin
    received = 8'd0;
    for (int j = 0; j < 16; j++) begin
      received = received | word_data[8 * j +: 8] & {8{mfas_lane[j]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_start <= 1'b0;
    end else if (word_valid) begin
      after_start <= start & (start_offset >= 4'd10);
    end
  end

  // TRACKER
  // Once locked, the count runs on by itself, and received values are only compared.
  always_comb begin
    lock_next = mf_lock;
    last_next = received;
    if (mf_lock) begin
      last_next = expected;
      if (!match && errored == 3'(ERRORED_FRAMES - 1)) begin
        lock_next = 1'b0;
        last_next = received;
      end
    end else if (known && match) begin
      lock_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_loss) begin
      mf_lock <= 1'b0;
      known   <= 1'b0;
      errored <= 3'd0;
    end else if (mfas_word && in_frame) begin
      mf_lock <= lock_next;
      known   <= 1'b1;
      errored <= (!mf_lock || match || !lock_next) ? 3'd0 : errored + 3'd1;
    end
  end

  // Both increments start from a register or the received byte, not from last_next.
  always_ff @(posedge clk) begin
    if (mfas_word && in_frame) begin
      last     <= last_next;
      expected <= (mf_lock && lock_next) ? expected + 8'd1 : received + 8'd1;
    end
  end

  // FIFO WRITE
  assign line_data     = word_data;
  assign line_valid    = word_valid;
  assign line_start    = word_valid & start;
  assign line_offset   = start_offset;
  assign line_in_frame = in_frame;
  assign line_mfas     = mfas_word ? last_next : last;
  assign line_mf_lock  = mfas_word ? lock_next : mf_lock;

endmodule
