// Lane partition ring node with staged maps, slice status and sticky errors
module frm_lane_ring (
  input  logic        clk,                // ring clock after the scan select
  input  logic        rst_n,              // ring transport
  input  logic        cfg_rst_n,          // ring domain configuration
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_sop,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_sop,
  output logic [19:0] staged_map_a,
  output logic [19:0] staged_map_b,

  // LANE DOMAIN
  input  logic        lane_clk,
  input  logic        lane_cfg_rst_n,
  input  logic        map_apply,
  input  logic [19:0] committed_map_a,    // held between applies
  input  logic [19:0] committed_map_b,
  input  logic [1:0]  in_frame,           // bit 0 slice a, bit 1 slice b
  input  logic [1:0]  mf_lock,
  input  logic [13:0] fas_position_a,     // held while in frame
  input  logic [13:0] fas_position_b,
  input  logic [1:0]  fifo_overflow,      // one-cycle events
  input  logic [1:0]  window_overflow,
  input  logic [1:0]  frame_loss
);

  localparam logic [2:0] MAP_A       = 3'd0;
  localparam logic [2:0] MAP_B       = 3'd1;
  localparam logic [2:0] STATUS_A    = 3'd2;
  localparam logic [2:0] STATUS_B    = 3'd3;
  localparam logic [2:0] ERRORS      = 3'd4;
  localparam logic [2:0] COMMITTED_A = 3'd5;
  localparam logic [2:0] COMMITTED_B = 3'd6;

  logic        header_write;
  logic [2:0]  header_hop;
  logic [2:0]  header_address;
  logic        header_accept;
  logic [2:0]  reg_address;
  logic [23:0] reg_read_data;
  logic        reg_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] reg_write_data;         // the maps take bits 19:0
  /* verilator lint_on UNUSEDSIGNAL */

  logic [5:0]  events;
  logic [5:0]  event_pending;
  logic [5:0]  event_toggle;
  logic [5:0]  event_ready;
  logic [5:0]  event_launch;
  logic [5:0]  event_ack_sync;
  logic [5:0]  event_toggle_sync;
  logic [5:0]  event_ack;
  logic [5:0]  event_seen;
  logic [5:0]  errors;
  logic        errors_write;

  logic        committed_toggle;
  logic        committed_toggle_sync;
  logic        committed_toggle_last;
  logic        committed_load;
  logic [19:0] committed_view_a;
  logic [19:0] committed_view_b;

  logic [1:0]  in_frame_sync;
  logic [1:0]  in_frame_seen;
  logic [1:0]  mf_lock_sync;
  logic [1:0]  fas_load;
  logic [13:0] fas_held_a;
  logic [13:0] fas_held_b;

  logic        map_a_clock;
  logic        map_b_clock;
  logic        committed_clock;
  logic        fas_a_clock;
  logic        fas_b_clock;

  // PACKET TRANSPORT
  frm_ring_node u_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_sop   (ring_out_sop),
    .header_write   (header_write),
    .header_hop     (header_hop),
    .header_address (header_address),
    .header_accept  (header_accept),
    .reg_address    (reg_address),
    .reg_read_data  (reg_read_data),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data)
  );

  // ACCESS CHECK
  always_comb begin
    if (header_hop != 3'd0) begin
      header_accept = 1'b1;
    end else if (header_write) begin
      header_accept = (header_address == MAP_A) | (header_address == MAP_B) | (header_address == ERRORS);
    end else begin
      header_accept = header_address <= COMMITTED_B;
    end
  end

  // STAGED MAPS
  frm_clk_gate u_map_a_gate (
    .clk         (clk),
    .enable      ((reg_write & (reg_address == MAP_A)) | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (map_a_clock)
  );

  frm_clk_gate u_map_b_gate (
    .clk         (clk),
    .enable      ((reg_write & (reg_address == MAP_B)) | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (map_b_clock)
  );

  always_ff @(posedge map_a_clock) begin
    if (!cfg_rst_n) begin
      staged_map_a <= 20'hfffff;
    end else begin
      staged_map_a <= reg_write_data[19:0];
    end
  end

  always_ff @(posedge map_b_clock) begin
    if (!cfg_rst_n) begin
      staged_map_b <= 20'hfffff;
    end else begin
      staged_map_b <= reg_write_data[19:0];
    end
  end

  // EVENT HANDSHAKE, LANE SIDE
  // Each event flips a request toggle once the ring has acknowledged the
  // previous flip. Events that arrive meanwhile wait in event_pending and
  // flip it again later, so a clear in the ring cannot hide a later event.
  assign events       = {frame_loss, window_overflow, fifo_overflow};
  assign event_ready  = ~(event_ack_sync ^ event_toggle);
  assign event_launch = event_ready & (event_pending | events);

  frm_sync2 #(.WIDTH(6)) u_event_ack_sync (.clk (lane_clk), .d (event_ack), .q (event_ack_sync));

  always_ff @(posedge lane_clk) begin
    if (!lane_cfg_rst_n) begin
      event_toggle  <= 6'd0;
      event_pending <= 6'd0;
    end else begin
      event_toggle  <= event_toggle ^ event_launch;
      event_pending <= (event_pending | events) & ~event_launch;
    end
  end

  // EVENT HANDSHAKE, RING SIDE
  frm_sync2 #(.WIDTH(6)) u_event_sync (.clk (clk), .d (event_toggle), .q (event_toggle_sync));

  assign event_seen = event_toggle_sync ^ event_ack;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      event_ack <= 6'd0;
    end else begin
      event_ack <= event_toggle_sync;
    end
  end

  // ERRORS
  // A new event wins over a clear in the same cycle.
  assign errors_write = reg_write & (reg_address == ERRORS);

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      errors <= 6'd0;
    end else if (errors_write) begin
      errors <= (errors & ~reg_write_data[5:0]) | event_seen;
    end else begin
      errors <= errors | event_seen;
    end
  end

  // COMMITTED MAP VIEW
  // The committed maps change only on map_apply, which flips a toggle. The
  // ring copies them after the synchronized toggle has moved, when they have
  // been stable for at least one ring cycle.
  always_ff @(posedge lane_clk) begin
    if (!lane_cfg_rst_n) begin
      committed_toggle <= 1'b0;
    end else if (map_apply) begin
      committed_toggle <= ~committed_toggle;
    end
  end

  frm_sync2 #(.WIDTH(1)) u_committed_sync (.clk (clk), .d (committed_toggle), .q (committed_toggle_sync));

  assign committed_load = committed_toggle_sync ^ committed_toggle_last;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      committed_toggle_last <= 1'b0;
    end else begin
      committed_toggle_last <= committed_toggle_sync;
    end
  end

  frm_clk_gate u_committed_gate (
    .clk         (clk),
    .enable      (committed_load | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    if (!cfg_rst_n) begin
      committed_view_a <= 20'hfffff;
      committed_view_b <= 20'hfffff;
    end else begin
      committed_view_a <= committed_map_a;
      committed_view_b <= committed_map_b;
    end
  end

  // SLICE STATUS
  frm_sync2 #(.WIDTH(4)) u_status_sync (.clk (clk), .d ({mf_lock, in_frame}), .q ({mf_lock_sync, in_frame_sync}));

  // The FAS position is held by the slice while it is in frame. It is copied
  // once, one ring cycle after the synchronized in-frame bit rises.
  assign fas_load = in_frame_sync & ~in_frame_seen;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      in_frame_seen <= 2'd0;
    end else begin
      in_frame_seen <= in_frame_sync;
    end
  end

  frm_clk_gate u_fas_a_gate (
    .clk         (clk),
    .enable      (fas_load[0] | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (fas_a_clock)
  );

  frm_clk_gate u_fas_b_gate (
    .clk         (clk),
    .enable      (fas_load[1] | ~cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (fas_b_clock)
  );

  always_ff @(posedge fas_a_clock) begin
    if (!cfg_rst_n) begin
      fas_held_a <= 14'd0;
    end else begin
      fas_held_a <= fas_position_a;
    end
  end

  always_ff @(posedge fas_b_clock) begin
    if (!cfg_rst_n) begin
      fas_held_b <= 14'd0;
    end else begin
      fas_held_b <= fas_position_b;
    end
  end

  // READ DATA
  always_comb begin
    case (reg_address)
      MAP_A:       reg_read_data = {4'd0, staged_map_a};
      MAP_B:       reg_read_data = {4'd0, staged_map_b};
      STATUS_A:    reg_read_data = {6'd0, fas_held_a & {14{in_frame_seen[0]}}, 2'd0, mf_lock_sync[0], in_frame_seen[0]};
      STATUS_B:    reg_read_data = {6'd0, fas_held_b & {14{in_frame_seen[1]}}, 2'd0, mf_lock_sync[1], in_frame_seen[1]};
      ERRORS:      reg_read_data = {18'd0, errors};
      COMMITTED_A: reg_read_data = {4'd0, committed_view_a};
      COMMITTED_B: reg_read_data = {4'd0, committed_view_b};
      default:     reg_read_data = 24'd0;
    endcase
  end

endmodule
