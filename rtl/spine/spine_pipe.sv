// Register stage on a spine bus.
module spine_pipe #(
  parameter int WIDTH = 1,
  parameter int VALID = 0,      // low bits that are valid bits, cleared by reset
  parameter bit GATED = 1'b0    // other bits load only while a valid bit is set
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Plain stages leave the reset and the test enable unconnected inside.
  logic unused_controls;
  assign unused_controls = rst_n ^ scan_en;

  // VALID BITS
  if (VALID > 0) begin : g_valid
    logic [VALID-1:0] valid_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= '0;
      else
        valid_q <= d[VALID-1:0];
    end

    assign q[VALID-1:0] = valid_q;
  end

  // DATA BITS
  if (WIDTH > VALID) begin : g_data
    logic                   data_clk;
    logic [WIDTH-VALID-1:0] data_q;

    if (GATED && VALID > 0) begin : g_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (|d[VALID-1:0]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );
    end else begin : g_free
      assign data_clk = clk;
    end

    always_ff @(posedge data_clk) begin
      data_q <= d[WIDTH-1:VALID];
    end

    assign q[WIDTH-1:VALID] = data_q;
  end

endmodule
