// Static select of a functional clock or CK_SCAN by test_mode
module frm_scan_clk_sel (
  input  logic ck_func,
  input  logic ck_scan,
  input  logic test_mode,
  output logic ck_out
);

  logic test_mode_n;
  logic func_gated_n;
  logic scan_gated_n;

  // test_mode is static in every mode, so the select needs no glitch protection.
  INVx1_ASAP7_75t_R   u_tm_inv    (.A (test_mode), .Y (test_mode_n));
  NAND2x1_ASAP7_75t_R u_func_nand (.A (ck_func),   .B (test_mode_n), .Y (func_gated_n));
  NAND2x1_ASAP7_75t_R u_scan_nand (.A (ck_scan),   .B (test_mode),   .Y (scan_gated_n));
  NAND2x1_ASAP7_75t_R u_out_nand  (.A (func_gated_n), .B (scan_gated_n), .Y (ck_out));

endmodule
