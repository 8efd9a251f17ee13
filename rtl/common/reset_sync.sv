// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode passes the port reset straight through, so scan controls it.
  // An OR rather than a mux, because stage2 is already low while rst_in_n
  // is low, and a mux leaves the raw reset on a glitch-guard term.
  assign rst_out_n = stage2 | (test_mode & rst_in_n);

endmodule
