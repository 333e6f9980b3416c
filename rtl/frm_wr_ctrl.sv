// Reassembly buffer write control of one slice.
module frm_wr_ctrl (
  input  logic       clk,                  // ck_lane
  input  logic       rst_n,                // lane domain, synchronous
  input  logic       armed,                // synchronized arm, target valid
  input  logic [7:0] target_before,        // target MFAS minus one
  input  logic [6:0] read_gray,            // common read pointer, synchronized

  // PARTITION OUTPUTS
  input  logic       wr_valid,
  input  logic       wr_fs,
  input  logic [7:0] wr_mfas,

  // BUFFER WRITE PORT
  output logic       write_enable,
  output logic [5:0] write_address,

  // TO THE CORE SIDE
  output logic       align_flag,
  output logic       overflow,             // sticky while armed
  output logic [6:0] write_gray
);

  logic       pending;                     // frame before the target seen
  logic       open;                        // writing and not full
  logic [6:0] write_pointer;
  logic [6:0] pointer_next;
  logic [6:0] gray_next;
  logic [6:0] full_pattern;
  logic       full_now;
  logic       full_after;
  logic       writing;
  logic       start;
  logic       overflow_event;
  logic [3:0] overflow_hold;               // lane cycles left before the flag drops

  // WRITE ENABLE
  // The partition outputs meet only registered state here, because the path
  // into the macro pins has little setup left. The target frame is found from
  // the MFAS of the frame before it, which multiframe lock makes exact, and the
  // full test is made one write early into open.
  assign start         = wr_valid & wr_fs & pending;
  assign write_enable  = wr_valid & (open | (wr_fs & pending));
  assign write_address = write_pointer[5:0];

  // FULL TEST
  // Full means the next write would land on the oldest unread word.
  assign pointer_next = write_pointer + 7'd1;
  assign gray_next    = pointer_next ^ (pointer_next >> 1);
  assign full_pattern = {~read_gray[6:5], read_gray[4:0]};
  assign full_now     = write_gray == full_pattern;
  assign full_after   = write_enable ? (gray_next == full_pattern) : full_now;

  assign writing        = align_flag & ~overflow;
  assign overflow_event = wr_valid & writing & ~open;

  // STATE
  // Everything returns to zero while the arm is low, so the pointer moves to
  // the first address only between releases.
  always_ff @(posedge clk) begin
    if (!rst_n || !armed) begin
      pending       <= 1'b0;
      open          <= 1'b0;
      write_pointer <= 7'd0;
      write_gray    <= 7'd0;
      align_flag    <= 1'b0;
    end else begin
      if (wr_valid) begin
        pending <= ~align_flag & (wr_mfas == target_before);
      end

      open <= ~overflow_event & (writing | start) & ~full_after;

      if (write_enable) begin
        write_pointer <= pointer_next;
        write_gray    <= gray_next;
      end

      align_flag <= align_flag | start;
    end
  end

  // OVERFLOW FLAG
  // The flag outlives the arm by 16 lane cycles. The arm falls a few nanoseconds after an overflow,
  // and without the hold the flag could be shorter than one ring cycle and be missed by OVERFLOW.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow      <= 1'b0;
      overflow_hold <= 4'd0;
    end else if (armed) begin
      overflow      <= overflow | overflow_event;
      overflow_hold <= 4'd15;
    end else if (overflow_hold != 4'd0) begin
      overflow_hold <= overflow_hold - 4'd1;
    end else begin
      overflow      <= 1'b0;
    end
  end

endmodule
