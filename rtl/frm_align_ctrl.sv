// Arm crossing, common target multiframe and map apply issue on the top's lane clock.
module frm_align_ctrl (
  input  logic        clk,                 // ck_lane
  input  logic        rst_n,               // lane domain
  input  logic        cfg_rst_n,           // lane domain configuration
  input  logic        arm,                 // core domain level
  input  logic        apply_request,       // ring domain level

  // PARTITION OUTPUTS
  input  logic [7:0]  wr_valid,
  input  logic [7:0]  wr_lock,
  input  logic [63:0] wr_mfas,

  // TO THE WRITE CONTROLLERS
  output logic        armed,
  output logic [7:0]  target,
  output logic [7:0]  target_before,       // target minus one

  // TO THE PARTITIONS AND THE RING NODE
  output logic        map_apply,
  output logic        apply_done
);

  localparam int TARGET_HOLD = 8;               // lane cycles

  logic       arm_sync;
  logic       arm_seen;
  logic [TARGET_HOLD-1:0] reset_history;
  logic       capture_rst_n;
  logic       target_rst_n;
  logic       capture;
  logic       capture_late;
  logic [7:0] mfas_seen [8];
  logic [7:0] first_next;
  logic [7:0] ahead;
  logic       ahead_any;
  logic [7:0] first_mfas;
  logic       apply_sync;
  logic [7:0] window_ok;
  logic       window_all;

  // ARM CROSSING
  frm_sync2 #(.WIDTH(1)) u_arm_sync (
    .clk (clk),
    .d   (arm),
    .q   (arm_sync)
  );

  // MFAS OF THE LAST VALID WORD
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        mfas_seen[s] <= 8'd0;
      end else if (wr_valid[s]) begin
        mfas_seen[s] <= wr_mfas[8*s +: 8];
      end
    end
  end

  // MOST ADVANCED SLICE
  // Locked slices lie less than one frame apart, because the buffers cover
  // only 64 words of skew. The most advanced one is therefore slice 0 or a
  // slice that is one MFAS ahead of it, which also holds across the wrap.
  assign first_next = mfas_seen[0] + 8'd1;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ahead[s] = mfas_seen[s] == first_next;
    end
  end

  // TARGET RESET
  // The core loads the target at a release that its synchronized flags still show for up to
  // three core cycles after a lane reset has dropped them. So the target is cleared only
  // TARGET_HOLD lane cycles after the reset starts, and no new target is captured until
  // TARGET_HOLD lane cycles after it ends.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[TARGET_HOLD-2:0], rst_n};
  end

  assign capture_rst_n = rst_n & (&reset_history);
  assign target_rst_n  = reset_history[TARGET_HOLD-1];

  // TARGET CAPTURE
  // The target is taken in two steps on the arm's rise, and armed rises with
  // the target in place.
  assign capture = arm_sync & ~arm_seen;

  always_ff @(posedge clk) begin
    if (!capture_rst_n) begin
      arm_seen     <= 1'b0;
      capture_late <= 1'b0;
      first_mfas   <= 8'd0;
      ahead_any    <= 1'b0;
      armed        <= 1'b0;
    end else begin
      arm_seen     <= arm_sync;
      capture_late <= capture;

      if (capture) begin
        first_mfas <= mfas_seen[0];
        ahead_any  <= |ahead;
      end

      armed <= arm_sync & (armed | capture_late);
    end
  end

  always_ff @(posedge clk) begin
    if (!target_rst_n) begin
      target        <= 8'd0;
      target_before <= 8'd0;
    end else if (capture_late) begin
      target        <= first_mfas + (ahead_any ? 8'd3 : 8'd2);
      target_before <= first_mfas + (ahead_any ? 8'd2 : 8'd1);
    end
  end

  // APPLY REQUEST CROSSING
  frm_sync2 #(.WIDTH(1)) u_apply_sync (
    .clk (clk),
    .d   (apply_request),
    .q   (apply_sync)
  );

  // APPLY WINDOW
  // Every locked slice must be between MFAS 2 and 250, so all eight see the
  // apply before the same multiframe start.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      window_ok  <= 8'd0;
      window_all <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        window_ok[s] <= ~wr_lock[s] | ((mfas_seen[s] >= 8'd2) & (mfas_seen[s] <= 8'd250));
      end
      window_all <= &window_ok;
    end
  end

  // APPLY HANDSHAKE
  // map_apply is issued once per request, and done follows the request down.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      map_apply  <= 1'b0;
      apply_done <= 1'b0;
    end else begin
      map_apply  <= apply_sync & ~apply_done & window_all;
      apply_done <= apply_sync & (apply_done | window_all);
    end
  end

endmodule
