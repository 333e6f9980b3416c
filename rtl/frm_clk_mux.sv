// Glitch-free lane clock select between CK_LF and CK_LS, with CK_SCAN in test mode
module frm_clk_mux (
  input  logic ck_lf,
  input  logic ck_ls,
  input  logic ck_scan,
  input  logic rate_sel,   // asynchronous, 1 = CK_LS
  input  logic test_mode,
  output logic ck_out
);

  logic lf_clock_n;
  logic lf_clock;
  logic ls_clock_n;
  logic ls_clock;
  logic rate_sel_n;
  logic lf_request;
  logic ls_request;
  logic lf_meta_n;
  logic ls_meta_n;
  logic lf_enable;
  logic ls_enable;
  logic lf_gated_n;
  logic ls_gated_n;
  logic func_clock;
  logic test_mode_n;
  logic scan_gated_n;
  logic func_gated_n;

  // INPUT BRANCHES
  // Each branch passes two equal inverters, so their rise and fall delays
  // cancel and the duty cycle of the line clock is kept.
  INVx2_ASAP7_75t_R u_lf_inv0 (.A (ck_lf),      .Y (lf_clock_n));
  INVx2_ASAP7_75t_R u_lf_inv1 (.A (lf_clock_n), .Y (lf_clock));
  INVx2_ASAP7_75t_R u_ls_inv0 (.A (ck_ls),      .Y (ls_clock_n));
  INVx2_ASAP7_75t_R u_ls_inv1 (.A (ls_clock_n), .Y (ls_clock));

  // CROSS-COUPLED REQUESTS
  INVx1_ASAP7_75t_R    u_sel_inv (.A (rate_sel),   .Y (rate_sel_n));
  NOR2xp33_ASAP7_75t_R u_lf_nor  (.A (rate_sel),   .B (ls_enable), .Y (lf_request));
  NOR2xp33_ASAP7_75t_R u_ls_nor  (.A (rate_sel_n), .B (lf_enable), .Y (ls_request));

  // ENABLE SYNCHRONIZERS
  // The flops take the branch clock after its inverters, so an enable moves
  // only while the NAND input it gates is already low. They have no reset,
  // because the cross-coupling settles from any state within two cycles of each side.
  DFFLQNx1_ASAP7_75t_R u_lf_sync0 (.CLK (lf_clock), .D (lf_request), .QN (lf_meta_n));
  DFFLQNx1_ASAP7_75t_R u_lf_sync1 (.CLK (lf_clock), .D (lf_meta_n),  .QN (lf_enable));
  DFFLQNx1_ASAP7_75t_R u_ls_sync0 (.CLK (ls_clock), .D (ls_request), .QN (ls_meta_n));
  DFFLQNx1_ASAP7_75t_R u_ls_sync1 (.CLK (ls_clock), .D (ls_meta_n),  .QN (ls_enable));

  // FUNCTIONAL COMBINE
  NAND2x1_ASAP7_75t_R u_lf_nand   (.A (lf_clock),   .B (lf_enable),  .Y (lf_gated_n));
  NAND2x1_ASAP7_75t_R u_ls_nand   (.A (ls_clock),   .B (ls_enable),  .Y (ls_gated_n));
  NAND2x1_ASAP7_75t_R u_func_nand (.A (lf_gated_n), .B (ls_gated_n), .Y (func_clock));

  // SCAN SELECT
  INVx1_ASAP7_75t_R   u_tm_inv    (.A (test_mode),  .Y (test_mode_n));
  NAND2x1_ASAP7_75t_R u_scan_nand (.A (ck_scan),    .B (test_mode),   .Y (scan_gated_n));
  NAND2x1_ASAP7_75t_R u_tm_nand   (.A (func_clock), .B (test_mode_n), .Y (func_gated_n));
  NAND2x1_ASAP7_75t_R u_out_nand  (.A (func_gated_n), .B (scan_gated_n), .Y (ck_out));

endmodule
