// Top ring node with the rate, enable, apply and status registers
module frm_top_ring (
  input  logic       clk,                 // ring clock after the scan select
  input  logic       rst_n,               // ring transport
  input  logic       cfg_rst_n,           // ring domain configuration
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_sop,
  output logic [7:0] ring_out_data,
  output logic       ring_out_sop,
  output logic       rate_sel,
  output logic       enable,
  output logic       apply_request,
  input  logic       apply_done,          // top lane domain
  input  logic [7:0] wr_lock,             // lane domain
  input  logic [7:0] overflow,            // lane domain, sticky levels
  input  logic       arm,                 // core domain
  input  logic       released,            // core domain
  input  logic [7:0] target               // lane domain, static while armed
);

  localparam logic [2:0] CONTROL  = 3'd0;
  localparam logic [2:0] STATUS   = 3'd1;
  localparam logic [2:0] OVERFLOW = 3'd2;
  localparam logic [2:0] TARGET   = 3'd3;

  logic        apply_done_sync;
  logic [7:0]  wr_lock_sync;
  logic [7:0]  overflow_sync;
  logic        arm_sync;
  logic        released_sync;
  logic [7:0]  target_sync;
  logic        header_write;
  logic [2:0]  header_hop;
  logic [2:0]  header_address;
  logic        header_accept;
  logic [2:0]  reg_address;
  logic [23:0] reg_read_data;
  logic        reg_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] reg_write_data;         // the top's registers take bits 7:0
  /* verilator lint_on UNUSEDSIGNAL */
  logic        control_write;
  logic        overflow_write;
  logic        apply_pending;
  logic        apply_busy;
  logic        map_write;
  logic [7:0]  overflow_sticky;

  // SYNCHRONIZERS
  frm_sync2 #(.WIDTH(1)) u_done_sync     (.clk (clk), .d (apply_done),         .q (apply_done_sync));
  frm_sync2 #(.WIDTH(8)) u_lock_sync     (.clk (clk), .d (wr_lock),            .q (wr_lock_sync));
  frm_sync2 #(.WIDTH(8)) u_overflow_sync (.clk (clk), .d (overflow),           .q (overflow_sync));
  frm_sync2 #(.WIDTH(2)) u_core_sync     (.clk (clk), .d ({released, arm}),    .q ({released_sync, arm_sync}));

  // The target only changes when the arm rises, long before software can see
  // the arm in STATUS, so a per-bit synchronizer returns a whole value.
  frm_sync2 #(.WIDTH(8)) u_target_sync   (.clk (clk), .d (target),             .q (target_sync));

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

  assign control_write  = reg_write & (reg_address == CONTROL);
  assign overflow_write = reg_write & (reg_address == OVERFLOW);

  // ACCESS CHECK
  // A request written in this cycle already counts as pending, so a map write
  // right behind it on the ring is refused as well.
  assign apply_busy = apply_pending | (control_write & reg_write_data[2]);
  assign map_write  = header_write & (header_hop <= 3'd4) & (header_address <= 3'd1);

  always_comb begin
    if (header_hop != 3'd0) begin
      header_accept = ~(map_write & apply_busy);
    end else if (header_write) begin
      header_accept = (header_address == CONTROL) | (header_address == OVERFLOW);
    end else begin
      header_accept = header_address <= TARGET;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      rate_sel <= 1'b0;
      enable   <= 1'b0;
    end else if (control_write) begin
      rate_sel <= reg_write_data[0];
      enable   <= reg_write_data[1];
    end
  end

  // APPLY HANDSHAKE
  // Four phases: request up, done up, request down, done down. The apply
  // stays pending until the synchronized done has fallen again.
  assign apply_pending = apply_request | apply_done_sync;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      apply_request <= 1'b0;
    end else if (apply_done_sync) begin
      apply_request <= 1'b0;
    end else if (control_write && reg_write_data[2] && !apply_pending) begin
      apply_request <= 1'b1;
    end
  end

  // OVERFLOW
  // A set from the lane wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      overflow_sticky <= 8'd0;
    end else if (overflow_write) begin
      overflow_sticky <= (overflow_sticky & ~reg_write_data[7:0]) | overflow_sync;
    end else begin
      overflow_sticky <= overflow_sticky | overflow_sync;
    end
  end

  // READ DATA
  always_comb begin
    case (reg_address)
      CONTROL:  reg_read_data = {21'd0, apply_pending, enable, rate_sel};
      STATUS:   reg_read_data = {13'd0, apply_pending, released_sync, arm_sync, wr_lock_sync};
      OVERFLOW: reg_read_data = {16'd0, overflow_sticky};
      TARGET:   reg_read_data = {16'd0, target_sync};
      default:  reg_read_data = 24'd0;
    endcase
  end

endmodule
