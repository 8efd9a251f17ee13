// Flop with an asynchronous clear, on a scan chain through a mux ahead of it.
module scan_clear_dff (
  input  logic clk,
  input  logic clear_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  input  logic d,
  output logic q
);

  // The scan input passes a buffer cell of its own, which synthesis keeps and
  // the layout's chain stitch finds by name. Without it, synthesis shares one
  // gate among the muxes of several flops that take the same chain input.
  logic scan_in_kept;

  BUFx2_ASAP7_75t_L u_scan_input (
    .A (scan_in),
    .Y (scan_in_kept)
  );

  // Test mode holds the clear inactive, so a reset can't disturb shift or
  // capture. ASAP7 has no scan flop with an asynchronous clear, hence the mux.
  // The gate is a kept kit cell beside each flop: synthesis would share one
  // among flops at both ends of the spine and route the reset through it.
  logic clear_held_n;

  OR2x2_ASAP7_75t_L u_clear_hold (
    .A (clear_n),
    .B (test_mode),
    .Y (clear_held_n)
  );

  always_ff @(posedge clk or negedge clear_held_n) begin
    if (!clear_held_n)
      q <= 1'b0;
    else
      q <= scan_en ? scan_in_kept : d;
  end

endmodule
