// Frame alignment search and in-frame hysteresis at every byte offset of a slice.
module frm_framer (
  input  logic         clk,                      // ck_lane
  input  logic         rst_n,                    // lane domain, synchronous
  input  logic         rate_sel,                 // 1 = FUNC600

  // CAPTURED LINE WORD (STAGE 1)
  input  logic [127:0] line_data,
  input  logic         line_valid,
  input  logic         line_fs,

  // FRAMER WORD (STAGE 2)
  output logic [127:0] word_data,
  output logic         word_valid,
  output logic         seed_now,                 // FAS expected in this word
  output logic         seed_next,                // FAS expected in the next valid word
  output logic [3:0]   offset,                   // byte lane of the expected FAS

  // STATUS (STAGE 3, WITH THE DESCRAMBLED WORD)
  output logic         start,                    // this word was the expected FAS word
  output logic [3:0]   start_offset,
  output logic         in_frame,
  output logic         frame_loss,               // one-cycle pulse
  output logic [13:0]  fas_position              // 16 x word index since line_fs + byte lane
);

  localparam logic [7:0] FAS_FIRST  = 8'hf6;
  localparam logic [7:0] FAS_SECOND = 8'h28;
  localparam int         ERRORED_FRAMES = 5;     // in frame to hunt

  // PATTERN COMPARE (STAGE 2)
  // A FAS that starts at lane 10 or below lies inside one word and is compared on its own
  // word. One that starts at lane 11 to 15 spans into the next word, so it is compared
  // from the last word's high lanes and the low lanes of the word after it.
  logic [15:0] is_first;
  logic [15:0] is_second;
  logic [10:0] inside_match;
  logic [15:11] span_match;
  logic [15:11] last_first;                      // lanes 11..15 of the last valid word
  logic [15:11] last_second;
  logic [9:0]   span_first;                      // last word's lanes 11..15, then lanes 0..4
  logic [9:0]   span_second;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      is_first[j]  = line_data[8 * j +: 8] == FAS_FIRST;
      is_second[j] = line_data[8 * j +: 8] == FAS_SECOND;
    end
    for (int k = 0; k <= 10; k++) begin
      inside_match[k] = &{is_first[k +: 3], is_second[k + 3 +: 3]};
    end
  end

  assign span_first  = {is_first[4:0], last_first};
  assign span_second = {is_second[4:0], last_second};

  always_comb begin
    for (int k = 11; k < 16; k++) begin
      span_match[k] = &{span_first[k - 11 +: 3], span_second[k - 8 +: 3]};
    end
  end

  logic [10:0]  word_inside;
  logic [15:11] word_span;
  logic [9:0]   word_index;                      // valid words since line_fs

  always_ff @(posedge clk) begin
    if (line_valid) begin
      word_data   <= line_data;
      word_inside <= inside_match;
      word_span   <= span_match;
    end
  end

  // The line capture runs through a reset, so these are cleared, or the first word after it
  // could complete a FAS from a word before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_first  <= 5'd0;
      last_second <= 5'd0;
    end else if (line_valid) begin
      last_first  <= is_first[15:11];
      last_second <= is_second[15:11];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= 10'd0;
    end else begin
      word_valid <= line_valid;
      if (line_valid) begin
        word_index <= line_fs ? 10'd0 : word_index + 10'd1;
      end
    end
  end

  // HYSTERESIS (STAGE 3)
  logic        candidate;                        // a FAS position is being followed
  logic [15:0] offset_hot;
  logic [9:0]  count;                            // valid words to the expected FAS word
  logic [2:0]  errored;
  logic        late_check;                       // a spanning FAS is checked on this word
  logic [10:0] last_inside;
  logic [9:0]  last_index;
  logic [15:0] pair_match;                       // FAS at lane k of the last word
  logic [9:0]  period;
  logic        early_check;
  logic        check;
  logic        hit;
  logic        keep;
  logic        lose;
  logic        search;
  logic        found;
  logic [3:0]  found_offset;

  assign period     = rate_sel ? 10'd720 : 10'd956;
  assign pair_match = {word_span, last_inside};
  assign seed_now   = candidate & (count == 10'd0);
  assign seed_next  = candidate & (count == 10'd1);

  assign early_check = word_valid & seed_now & (offset <= 4'd10);
  assign check       = early_check | word_valid & late_check;
  assign hit         = late_check ? |(pair_match & offset_hot) : |(word_inside & offset_hot[10:0]);
  assign keep        = hit | in_frame & (errored != 3'(ERRORED_FRAMES - 1));
  assign lose        = check & in_frame & ~keep;

  // After a failed pair check the same pair is searched again. The lowest lane wins.
  assign search = word_valid & (~candidate | late_check & ~keep);

  always_comb begin
    found        = |pair_match;
    found_offset = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (pair_match[k]) begin
        found_offset = 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate  <= 1'b0;
      offset     <= 4'd0;
      offset_hot <= 16'd1;
      count      <= 10'd0;
      errored    <= 3'd0;
      late_check <= 1'b0;
      in_frame   <= 1'b0;
    end else if (word_valid) begin
      count <= seed_now ? period - 10'd1 : count - 10'd1;
      late_check <= seed_now & (offset > 4'd10);
      if (check) begin
        if (keep) begin
          errored  <= hit ? 3'd0 : errored + 3'd1;
          in_frame <= 1'b1;
        end else begin
          errored   <= 3'd0;
          in_frame  <= 1'b0;
          candidate <= 1'b0;
        end
      end
      if (search && found) begin
        candidate  <= 1'b1;
        offset     <= found_offset;
        offset_hot <= 16'd1 << found_offset;
        count      <= period - 10'd2;
      end
    end
  end

  // Two good frames are the candidate and one hit, so no good counter is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_inside <= 11'd0;
    end else if (word_valid) begin
      last_inside <= word_inside;
    end
  end

  // Read only on a late check, which follows a valid word
  always_ff @(posedge clk) begin
    if (word_valid) begin
      last_index <= word_index;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start        <= 1'b0;
      start_offset <= 4'd0;
      frame_loss   <= 1'b0;
    end else begin
      start        <= word_valid & seed_now;
      start_offset <= offset;
      frame_loss   <= lose;
    end
  end

  // The ring copies the position after in_frame rises, and a reset must not change it under
  // that copy. It is loaded in the cycle in_frame rises, so it needs no reset.
  always_ff @(posedge clk) begin
    if (check && keep) begin
      fas_position <= {late_check ? last_index : word_index, offset};
    end
  end

endmodule
