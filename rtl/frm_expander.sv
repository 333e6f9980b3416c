// Slot re-expander rebuilding the full column structure from the aligned line stream.
module frm_expander #(
  parameter int SRC_WINDOW = 48                  // bytes, 32, 48 or 64
) (
  input  logic         clk,                      // ck_lane
  input  logic         rst_n,                    // lane domain, synchronous
  input  logic         rate_sel,                 // 1 = FUNC600

  // MAP
  input  logic [19:0]  committed_map,
  input  logic         map_apply,                // one-cycle pulse

  // LINE WORDS FROM THE MULTIFRAME STAGE
  input  logic [127:0] line_data,                // descrambled, unrotated
  input  logic         line_valid,
  input  logic         line_start,               // FAS expected at line_offset of this word
  input  logic [3:0]   line_offset,              // FAS byte lane, static while in frame
  input  logic [7:0]   line_mfas,                // levels of the frame, read on its MFAS word
  input  logic         line_in_frame,
  input  logic         line_mf_lock,

  // BUFFER WRITE PORT
  output logic [127:0] wr_data,
  output logic         wr_valid,
  output logic         wr_fs,
  output logic         wr_mfs,
  output logic         wr_lock,
  output logic [7:0]   wr_mfas,

  // EVENTS
  output logic         fifo_overflow,            // one-cycle pulses
  output logic         window_overflow
);

  localparam int SLOTS    = SRC_WINDOW / 16;
  localparam int ROW_LAST = 238;                 // word index of the last word of a row

  // A payload word starts at slot 0, 16, 12, 8 or 4 (phase 0 to 4, held one-hot).
  localparam int PHASES = 5;

  function automatic logic [4:0] ones(input logic [19:0] bits, input int first, input int count);
    logic [4:0] total;
    total = 5'd0;
    for (int s = first; s < first + count; s++) begin
      total = total + 5'(bits[s]);
    end
    return total;
  endfunction

  function automatic logic [63:0] identity_prefix();
    logic [63:0] prefix;
    for (int j = 0; j < 16; j++) begin
      prefix[4 * j +: 4] = 4'(j);
    end
    return prefix;
  endfunction

  localparam logic [63:0] IDENTITY = identity_prefix();

  // MAP TABLES
  // sum[i] is the number of line bytes taken by slots 0 to i-1, extended past slot 19
  // as sum[20] + sum[i-20], so that every payload column finds its prefix by one lookup.
  // The committed table is built in two register stages from the committed map. The
  // apply pulse is delayed to match, so that a pending apply always sees its own table.

  logic [19:0] take_bits;
  logic [19:0] stage_map;
  logic [19:0] stage_take;
  logic [4:1][4:0]  stage_group;                 // takes before group g of four slots
  logic [19:0] committed_mask;
  logic [32:0][4:0] committed_sum;
  logic [19:0] active_mask;
  logic [32:0][4:0] active_sum;
  logic [32:0][4:0] build_sum;
  logic [3:0][4:0]  group_count;
  logic [20:0][4:0] slot_sum;
  logic [11:0][4:0] wrap_sum;

  assign take_bits = rate_sel ? committed_map : 20'hfffff;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_count[g] = ones(take_bits, 4 * g, 4);
  end

  // TABLE STAGE 1
  always_ff @(posedge clk) begin
    stage_map      <= committed_map;
    stage_take     <= take_bits;
    stage_group[1] <= group_count[0];
    stage_group[2] <= group_count[0] + group_count[1];
    stage_group[3] <= group_count[0] + group_count[1] + group_count[2];
    stage_group[4] <= group_count[0] + group_count[1] + group_count[2] + group_count[3];
  end

  // TABLE STAGE 2
  assign slot_sum[0] = 5'd0;

  for (genvar i = 1; i <= 20; i++) begin : g_sum
    if (i <= 4) begin : g_first
      assign slot_sum[i] = ones(stage_take, 0, i);
    end else begin : g_later
      assign slot_sum[i] = stage_group[(i - 1) / 4] + ones(stage_take, 4 * ((i - 1) / 4), (i - 1) % 4 + 1);
    end
  end

  for (genvar i = 21; i <= 32; i++) begin : g_sum_wrap
    assign wrap_sum[i - 21] = slot_sum[20] + slot_sum[i - 20];
  end

  assign build_sum = {wrap_sum, slot_sum};

  always_ff @(posedge clk) begin
    committed_mask <= stage_map;
    committed_sum  <= build_sum;
  end

  // MAP CONTROL
  logic apply_stage;
  logic apply_late;
  logic pending;
  logic running;
  logic map_switch;
  logic map_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_stage <= 1'b0;
      apply_late  <= 1'b0;
    end else begin
      apply_stage <= map_apply;
      apply_late  <= apply_stage;
    end
  end

  // The active copy follows the committed one while idle or in reset, and otherwise
  // only at the first word of a frame (map_switch, below).
  assign map_load = map_switch | ~running | ~rst_n;

  always_ff @(posedge clk) begin
    if (map_load) begin
      active_mask <= committed_mask;
      active_sum  <= committed_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (apply_late) begin
      pending <= 1'b1;
    end else if (map_load) begin
      pending <= 1'b0;
    end
  end

  // LINE WORD FIFO
  logic         fifo_read;
  logic [127:0] fifo_data;
  logic         fifo_nonempty;
  logic         fifo_full;
  logic         fifo_flush;

  frm_line_fifo u_line_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (fifo_flush),
    .write      (line_valid),
    .write_data (line_data),
    .read       (fifo_read),
    .read_data  (fifo_data),
    .nonempty   (fifo_nonempty),
    .full       (fifo_full)
  );

  // WINDOW STATE
  logic [127:0] window [SLOTS];                  // no reset, datapath
  logic [1:0]   write_slot;                      // slot of the next window load
  logic [1:0]   tail_slot;                       // slot of the next word written to the FIFO
  logic [1:0]   base_slot;                       // slot and lane of the first unconsumed byte
  logic [3:0]   base_lane;
  logic signed [7:0] avail;                      // loaded bytes at and after the base
  logic [2:0]   used;                            // slots holding unconsumed bytes
  logic         load;
  logic         emit;
  logic         stop;
  logic         go_idle;
  logic         start_run;
  logic         overflow;
  logic [1:0]   released;
  logic [5:0]   lane_sum;

  function automatic logic [1:0] slot_step(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    if (sum >= 3'(SLOTS)) begin
      sum = sum - 3'(SLOTS);
    end
    return sum[1:0];
  endfunction

  // CANDIDATE WORD
  // The candidate is the next output word. Its take prefix, fill mask, need and advance
  // are registered one word ahead, so the emit decision and the select add start from flops.
  logic [15:0][3:0] cand_prefix;
  logic [15:0]  cand_mask;                       // 1 = line byte, 0 = fill
  logic [4:0]   cand_need;
  logic [4:0]   cand_advance;
  logic         cand_first;                      // word 0 of a frame
  logic         cand_overhead;                   // word 0 of a row
  logic         cand_row_end;
  logic [7:0]   cand_word;                       // word index in the row
  logic [1:0]   cand_row;
  logic [PHASES-1:0] cand_phase;

  // FRAME START AND MFAS OF THE NEXT FRAME
  logic         start_valid;
  logic [1:0]   start_slot;
  logic [3:0]   start_lane;
  logic         info_pending;
  logic         info_valid;
  logic         info_confirm;
  logic         info_lock;
  logic [7:0]   info_mfas;
  logic         info_mfas_zero;
  logic         info_take;
  logic         frame_go;

  // EMIT DECISION (STAGE 5)
  logic signed [7:0] avail_loaded;

  assign load          = running & fifo_nonempty & (used < 3'(SLOTS));
  assign fifo_read     = running ? load : fifo_nonempty;
  assign avail_loaded  = load ? avail + 8'sd16 : avail;

  assign frame_go = start_valid & info_valid & info_confirm & (start_slot == base_slot)
                  & (start_lane == base_lane);

  always_comb begin
    emit = 1'b0;
    stop = 1'b0;
    if (running && avail_loaded >= $signed({3'b000, cand_need})) begin
      if (!cand_first || frame_go) begin
        emit = 1'b1;
      end else begin
        stop = 1'b1;
      end
    end
  end

  // A line word that finds the FIFO full is lost, and so is the frame.
  assign overflow   = running & line_valid & fifo_full & ~load;
  assign go_idle    = stop | overflow;
  assign fifo_flush = go_idle;
  assign start_run  = ~running & line_valid & line_start;

  assign map_switch = emit & cand_first & (~info_lock | (pending & info_mfas_zero));

  assign lane_sum = {2'b00, base_lane} + {1'b0, cand_advance};
  assign released = emit ? lane_sum[5:4] : 2'd0;

  // EVENTS
  // A window overflow is a frame start that is not where the byte count of the last frame
  // ends, as with a FUNC600 map that does not equip 15 slots. The frame is dropped and the
  // expander restarts on the next FAS.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_overflow   <= 1'b0;
      window_overflow <= 1'b0;
    end else begin
      fifo_overflow   <= overflow;
      window_overflow <= stop & start_valid & info_valid & info_confirm;
    end
  end

  // RUN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (go_idle) begin
      running <= 1'b0;
    end else if (start_run) begin
      running <= 1'b1;
    end
  end

  // WINDOW POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      tail_slot  <= 2'd0;
      base_slot  <= 2'd0;
      base_lane  <= 4'd0;
      avail      <= 8'sd0;
      used       <= 3'd0;
    end else if (go_idle || (!running && !start_run)) begin
      tail_slot <= write_slot;
      base_slot <= write_slot;
      base_lane <= 4'd0;
      avail     <= 8'sd0;
      used      <= 3'd0;
    end else if (start_run) begin
      tail_slot <= slot_step(write_slot, 2'd1);
      base_slot <= write_slot;
      base_lane <= line_offset;
      avail     <= -$signed({4'b0000, line_offset});
      used      <= 3'd0;
    end else begin
      if (load) begin
        write_slot <= slot_step(write_slot, 2'd1);
      end
      if (line_valid && (!fifo_full || load)) begin
        tail_slot <= slot_step(tail_slot, 2'd1);
      end
      if (emit) begin
        base_slot <= slot_step(base_slot, lane_sum[5:4]);
        base_lane <= lane_sum[3:0];
        avail     <= avail_loaded - $signed({3'b000, cand_advance});
      end else begin
        avail <= avail_loaded;
      end
      used <= used + 3'(load) - {1'b0, released};
    end
  end

  // WINDOW LOAD
  for (genvar w = 0; w < SLOTS; w++) begin : g_slot
    always_ff @(posedge clk) begin
      if (load && write_slot == 2'(w)) begin
        window[w] <= fifo_data;
      end
    end
  end

  // FRAME START CAPTURE
  // The start word is known on its FIFO write. The in-frame decision, MFAS and lock are
  // read on the word that holds MFAS, which is the next word when the offset is 10 or more.
  assign info_take = line_valid & ((line_start & (line_offset < 4'd10)) | info_pending);

  always_ff @(posedge clk) begin
    if (!rst_n || go_idle) begin
      start_valid  <= 1'b0;
      info_pending <= 1'b0;
      info_valid   <= 1'b0;
    end else begin
      if (line_valid && line_start && (running || start_run)) begin
        start_valid  <= 1'b1;
        info_pending <= line_offset >= 4'd10;
      end else if (emit && cand_first) begin
        start_valid <= 1'b0;
      end
      if (info_take && (running || start_run)) begin
        info_valid   <= 1'b1;
        info_pending <= 1'b0;
      end else if (emit && cand_first) begin
        info_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid && line_start) begin
      start_slot <= running ? tail_slot : write_slot;
      start_lane <= line_offset;
    end
    if (info_take) begin
      info_confirm   <= line_in_frame;
      info_lock      <= line_mf_lock;
      info_mfas      <= line_mfas;
      info_mfas_zero <= line_mfas == 8'd0;
    end
  end

  // NEXT CANDIDATE
  logic [15:0][3:0] next_prefix;
  logic [15:0]       next_mask;
  logic [4:0]        next_need;
  logic [4:0]        next_advance;
  logic              next_first;
  logic              next_overhead;
  logic              next_row_end;
  logic [7:0]        next_word;
  logic [1:0]        next_row;
  logic [PHASES-1:0] next_phase;
  logic [32:0][4:0] table_sum;
  logic [19:0]       table_mask;
  logic [4:0]        phase_base;
  logic [16:0][4:0]  phase_column;

  // The first payload word of a frame takes the committed tables when the map switches.
  always_comb begin
    if (cand_first && (~info_lock || (pending && info_mfas_zero))) begin
      table_sum  = committed_sum;
      table_mask = committed_mask;
    end else begin
      table_sum  = active_sum;
      table_mask = active_mask;
    end
  end

  // WORD SEQUENCE
  assign next_first    = cand_row_end & (cand_row == 2'd3);
  assign next_overhead = cand_row_end;
  assign next_row_end  = cand_word == 8'(ROW_LAST - 1);
  assign next_word     = cand_row_end ? 8'd0 : cand_word + 8'd1;
  assign next_row      = cand_row_end ? cand_row + 2'd1 : cand_row;
  assign next_phase    = cand_overhead ? PHASES'(1) : {cand_phase[PHASES-2:0], cand_phase[PHASES-1]};

  // PREFIX LOOKUP
  // Column j of a word at slot phase p takes sum[p + j] - sum[p] line bytes before it.
  logic [PHASES-1:0][16:0][4:0] phase_term;
  logic [PHASES-1:0][15:0]      phase_mask;
  logic [15:0]                  payload_mask;

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    localparam int FIRST = (20 - 4 * p) % 20;
    for (genvar j = 0; j <= 16; j++) begin : g_column
      assign phase_term[p][j] = table_sum[FIRST + j] & {5{next_phase[p]}};
    end
    for (genvar j = 0; j < 16; j++) begin : g_mask
      assign phase_mask[p][j] = table_mask[(FIRST + j) % 20] & next_phase[p];
    end
  end

  for (genvar j = 0; j <= 16; j++) begin : g_phase_column
    assign phase_column[j] = phase_term[0][j] | phase_term[1][j] | phase_term[2][j] | phase_term[3][j]
                           | phase_term[4][j];
  end

  assign phase_base   = phase_column[0];
  assign payload_mask = phase_mask[0] | phase_mask[1] | phase_mask[2] | phase_mask[3] | phase_mask[4];

  // The last word of a row ends with the 8 stuff columns, and FUNC600 then skips the
  // 6 pad bytes of the line row.
  for (genvar j = 0; j < 16; j++) begin : g_next_prefix
    if (j > 8) begin : g_stuff
      assign next_prefix[j] = next_overhead ? 4'(j)
                            : next_row_end  ? 4'(phase_column[8] - phase_base) + 4'(j - 8)
                            : 4'(phase_column[j] - phase_base);
    end else begin : g_payload
      assign next_prefix[j] = next_overhead ? 4'(j) : 4'(phase_column[j] - phase_base);
    end
  end

  logic [4:0] payload_need;
  logic [4:0] row_end_need;

  assign payload_need = phase_column[16] - phase_base;
  assign row_end_need = phase_column[8] - phase_base + 5'd8;

  assign next_mask = next_overhead ? 16'hffff
                   : next_row_end  ? {8'hff, payload_mask[7:0]}
                   : payload_mask;

  always_comb begin
    next_need    = payload_need;
    next_advance = payload_need;
    if (next_overhead) begin
      next_need    = 5'd16;
      next_advance = 5'd16;
    end else if (next_row_end) begin
      next_need    = row_end_need;
      next_advance = rate_sel ? row_end_need + 5'd6 : row_end_need;
    end
  end

  // CANDIDATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      cand_first    <= 1'b1;
      cand_overhead <= 1'b1;
      cand_row_end  <= 1'b0;
      cand_word     <= 8'd0;
      cand_row      <= 2'd0;
      cand_phase    <= PHASES'(1);
    end else if (emit) begin
      cand_first    <= next_first;
      cand_overhead <= next_overhead;
      cand_row_end  <= next_row_end;
      cand_word     <= next_word;
      cand_row      <= next_row;
      cand_phase    <= next_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      cand_prefix  <= IDENTITY;
      cand_mask    <= '1;
      cand_need    <= 5'd16;
      cand_advance <= 5'd16;
    end else if (emit) begin
      cand_prefix  <= next_prefix;
      cand_mask    <= next_mask;
      cand_need    <= next_need;
      cand_advance <= next_advance;
    end
  end

  // FRAME FLAGS
  logic       frame_lock;
  logic [7:0] frame_mfas;

  always_ff @(posedge clk) begin
    if (!rst_n || go_idle) begin
      frame_lock <= 1'b0;
      frame_mfas <= 8'd0;
    end else if (emit && cand_first) begin
      frame_lock <= info_lock;
      frame_mfas <= info_mfas;
    end
  end

  // WINDOW READ AND LANE ALIGNMENT (STAGE 6)
  logic [SLOTS-1:0] read_hot;                    // slot holding the base, one-hot
  logic [SLOTS-1:0] read_hot_next;               // the slot after it
  logic [3:0]   read_lane;
  logic [15:0][3:0] read_prefix;
  logic [15:0]  read_fill;
  logic         read_valid;
  logic         read_first;
  logic         read_mfs;
  logic         read_lock;
  logic [7:0]   read_mfas;

  always_ff @(posedge clk) begin
    read_lane      <= base_lane;
    read_prefix    <= cand_prefix;
    read_fill      <= ~cand_mask;
    read_first     <= cand_first;
    read_mfs       <= info_mfas_zero;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_lock  <= 1'b0;
      read_mfas  <= 8'd0;
    end else begin
      read_valid <= emit;
      read_lock  <= (emit && cand_first) ? info_lock : frame_lock & ~go_idle;
      read_mfas  <= (emit && cand_first) ? info_mfas : frame_mfas;
    end
  end

  logic [255:0] pair_bytes;
  logic [127:0] aligned_next;
  logic [127:0] aligned;
  logic [15:0][3:0] align_prefix;
  logic [15:0]  align_fill;
  logic         align_valid;
  logic         align_first;
  logic         align_mfs;
  logic         align_lock;
  logic [7:0]   align_mfas;

  logic [SLOTS-1:0][127:0] read_term;
  logic [SLOTS-1:0][127:0] read_term_next;
  logic [127:0]            read_word;
  logic [127:0]            read_word_next;

  for (genvar w = 0; w < SLOTS; w++) begin : g_read
    always_ff @(posedge clk) begin
      read_hot[w]      <= base_slot == 2'(w);
      read_hot_next[w] <= slot_step(base_slot, 2'd1) == 2'(w);
    end
    assign read_term[w]      = window[w] & {128{read_hot[w]}};
    assign read_term_next[w] = window[w] & {128{read_hot_next[w]}};
  end

  always_comb begin
    read_word      = '0;
    read_word_next = '0;
    for (int w = 0; w < SLOTS; w++) begin
      read_word      = read_word | read_term[w];
      read_word_next = read_word_next | read_term_next[w];
    end
  end

  // Bytes from the base on: the slot holding the base, then the one after it.
  assign pair_bytes   = {read_word_next, read_word};
  assign aligned_next = 128'(pair_bytes >> {read_lane, 3'b000});

  always_ff @(posedge clk) begin
    aligned      <= aligned_next;
    align_prefix <= read_prefix;
    align_fill   <= read_fill;
    align_first  <= read_first;
    align_mfs    <= read_mfs;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_lock  <= 1'b0;
      align_mfas  <= 8'd0;
    end else begin
      align_valid <= read_valid;
      align_lock  <= read_lock;
      align_mfas  <= read_mfas;
    end
  end

  // BYTE CROSSBAR WITH FILL AND OUTPUT REGISTER (STAGE 7)
  // Column j takes aligned byte prefix[j], which is never above j. Choices above j repeat
  // byte j, so their multiplexers fold away and column j keeps j + 1 inputs.
  logic [127:0] crossbar;

  for (genvar j = 0; j < 16; j++) begin : g_column
    logic [15:0][7:0] choice;
    logic [7:0][7:0]  pick_one;
    logic [3:0][7:0]  pick_two;
    logic [1:0][7:0]  pick_three;
    logic [7:0]       picked;

    for (genvar i = 0; i < 16; i++) begin : g_choice
      localparam int LANE = i <= j ? i : j;
      assign choice[i] = aligned[8 * LANE +: 8];
    end
    for (genvar i = 0; i < 8; i++) begin : g_one
      assign pick_one[i] = align_prefix[j][0] ? choice[2 * i + 1] : choice[2 * i];
    end
    for (genvar i = 0; i < 4; i++) begin : g_two
      assign pick_two[i] = align_prefix[j][1] ? pick_one[2 * i + 1] : pick_one[2 * i];
    end
    for (genvar i = 0; i < 2; i++) begin : g_three
      assign pick_three[i] = align_prefix[j][2] ? pick_two[2 * i + 1] : pick_two[2 * i];
    end
    assign picked = align_prefix[j][3] ? pick_three[1] : pick_three[0];
    assign crossbar[8 * j +: 8] = align_fill[j] ? 8'd0 : picked;
  end

  always_ff @(posedge clk) begin
    wr_data <= crossbar;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_fs    <= 1'b0;
      wr_mfs   <= 1'b0;
      wr_lock  <= 1'b0;
      wr_mfas  <= 8'd0;
    end else begin
      wr_valid <= align_valid;
      wr_fs    <= align_valid & align_first;
      wr_mfs   <= align_valid & align_first & align_mfs;
      wr_lock  <= align_lock;
      wr_mfas  <= align_mfas;
    end
  end

endmodule
