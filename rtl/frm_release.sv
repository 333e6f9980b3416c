// Common release of the eight slices and read issue on the core clock.
module frm_release (
  input  logic        clk,                 // core clock
  input  logic        rst_n,               // core domain, synchronous

  // LANE AND RING LEVELS
  input  logic [7:0]  wr_lock,             // lane domain
  input  logic        enable,              // ring domain
  input  logic [7:0]  align_flag,          // lane domain
  input  logic [7:0]  overflow,            // lane domain
  input  logic [55:0] write_gray,          // lane domain, 7 bits a slice
  input  logic [7:0]  target,              // lane domain, held from arm to release

  // READ SIDE
  input  logic        ready_q,             // registered odu_ready
  output logic        arm,
  output logic        released,
  output logic [6:0]  read_gray,
  output logic        read_enable,
  output logic [5:0]  read_address,
  output logic        read_fs,             // flags of the word read in this cycle
  output logic        read_mfs
);

  localparam logic [9:0] LAST_WORD = 10'd955;

  logic [7:0]  lock_sync;
  logic        enable_sync;
  logic [7:0]  flag_sync;
  logic [7:0]  overflow_sync;
  logic [55:0] write_sync;
  logic        lock_all;
  logic        flag_all;
  logic        flag_none;
  logic        overflow_none;
  logic [3:0]  low_count;
  logic        low_done;
  logic        arm_drop;
  logic        arm_raise;
  logic        release_next;
  logic        release_start;
  logic [6:0]  read_pointer;
  logic [6:0]  pointer_next;
  logic [6:0]  gray_next;
  logic [7:0]  ahead_now;
  logic [7:0]  ahead_after;
  logic        ahead;
  logic [9:0]  word_count;
  logic [7:0]  mfas_count;
  logic        frame_end;

  // SYNCHRONIZERS
  frm_sync2 #(.WIDTH(8)) u_lock_sync (
    .clk (clk),
    .d   (wr_lock),
    .q   (lock_sync)
  );

  frm_sync2 #(.WIDTH(1)) u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_sync)
  );

  frm_sync2 #(.WIDTH(8)) u_flag_sync (
    .clk (clk),
    .d   (align_flag),
    .q   (flag_sync)
  );

  frm_sync2 #(.WIDTH(8)) u_overflow_sync (
    .clk (clk),
    .d   (overflow),
    .q   (overflow_sync)
  );

  frm_sync2 #(.WIDTH(56)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_sync)
  );

  assign lock_all      = &lock_sync;
  assign flag_all      = &flag_sync;
  assign flag_none     = ~|flag_sync;
  assign overflow_none = ~|overflow_sync;

  // ARM
  // After a fall the arm stays low for 16 cycles even when the flags are
  // already low. In that time the lane side sees it low, clears its writers
  // and returns the cleared flags, so no flag of the old arm can be taken
  // for a new one.
  assign low_done  = low_count == 4'd15;
  assign arm_drop  = ~lock_all | ~overflow_none | ~enable_sync | (released & ~flag_all);
  assign arm_raise = low_done & lock_all & enable_sync & flag_none & overflow_none;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm       <= 1'b0;
      low_count <= 4'd0;
    end else if (arm) begin
      arm       <= ~arm_drop;
      low_count <= 4'd0;
    end else begin
      arm <= arm_raise;

      if (!low_done) begin
        low_count <= low_count + 4'd1;
      end
    end
  end

  // RELEASE
  // The AND of the synchronized flags is loaded in one cycle, so all slices
  // start at the same buffer address.
  assign release_next  = arm & ~arm_drop & flag_all;
  assign release_start = release_next & ~released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= release_next;
    end
  end

  // READ ISSUE
  assign read_enable  = released & ahead & ready_q;
  assign read_address = read_pointer[5:0];

  // READ POINTER
  // The pointer returns to zero on the arm's rise, while the writers are
  // still cleared, so its multi-bit step is never seen by a full test. The
  // core reset leaves it alone for the same reason: the writers may still be
  // armed for a few lane cycles after the reset is applied.
  assign pointer_next = read_pointer + 7'd1;
  assign gray_next    = pointer_next ^ (pointer_next >> 1);

  always_ff @(posedge clk) begin
    if (!arm && arm_raise) begin
      read_pointer <= 7'd0;
      read_gray    <= 7'd0;
    end else if (read_enable) begin
      read_pointer <= pointer_next;
      read_gray    <= gray_next;
    end
  end

  // WRITE POINTERS AHEAD
  // The test is made one cycle early for both outcomes of this cycle's read.
  // Write pointers only grow while released, so the answer stays true.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ahead_now[s]   = write_sync[7*s +: 7] != read_gray;
      ahead_after[s] = write_sync[7*s +: 7] != gray_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= 1'b0;
    end else if (read_enable) begin
      ahead <= &ahead_after;
    end else begin
      ahead <= &ahead_now;
    end
  end

  // FRAME POSITION
  // The target crosses as held data: it is static from the arm until long
  // after the release, which the flag synchronizers qualify.
  assign frame_end = word_count == LAST_WORD;
  assign read_fs   = word_count == 10'd0;
  assign read_mfs  = read_fs & (mfas_count == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 10'd0;
      mfas_count <= 8'd0;
    end else if (release_start) begin
      word_count <= 10'd0;
      mfas_count <= target;
    end else if (read_enable) begin
      if (frame_end) begin
        word_count <= 10'd0;
        mfas_count <= mfas_count + 8'd1;
      end else begin
        word_count <= word_count + 10'd1;
      end
    end
  end

endmodule
