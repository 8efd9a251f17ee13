// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  scan_clear_dff stage1 (
    .clk       (clk),
    .clear_n   (rst_in_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .d         (1'b1),
    .q         (stage1_q)
  );

  scan_clear_dff stage2 (
    .clk       (clk),
    .clear_n   (rst_in_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .d         (stage1_q),
    .q         (stage2_q)
  );

  // Test mode passes the port reset straight through, so scan controls it.
  // The stages are not cleared in test mode, so the output is a mux, built of
  // a kept kit cell: synthesis would add the mux's consensus term of stage2
  // and the raw reset, a path from rst_in_n that test_mode does not stop.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (stage2_q),
    .A2 (~test_mode),
    .B1 (rst_in_n),
    .B2 (test_mode),
    .Y  (rst_out_n)
  );

endmodule
