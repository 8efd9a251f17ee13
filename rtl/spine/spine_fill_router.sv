// Fabric response port register that drives the shared fill bus.
module spine_fill_router #(
  parameter int TILE_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,      // port flop, cleared at once
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_in,          // the port flop's scan input

  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [255:0] fab_rsp_data,

  input  logic         drain,
  input  logic         tag_valid,
  input  logic [2:0]   tag_slice,
  input  logic [6:0]   tag_entry,
  output logic         tag_pop,
  output logic         beat_done,

  output logic [7:0]   fill_valid,
  output logic [6:0]   fill_entry,
  output logic [4:0]   fill_beat,
  output logic [255:0] fill_data
);

  localparam int TILE_BEATS = 8 * (128 / TILE_ENTRIES);

  // BEAT COUNT
  // A beat belongs to the tag FIFO head. Beats with no head, and every beat
  // of the drain, are taken and dropped.
  logic       take;
  logic       last_beat;
  logic [4:0] beat;

  assign take = fab_rsp_valid && fab_rsp_ready && tag_valid && !drain;
  assign last_beat = beat == 5'(TILE_BEATS - 1);
  assign tag_pop = take && last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat <= '0;
    else if (take)
      beat <= last_beat ? 5'd0 : beat + 5'd1;
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      beat_done <= 1'b0;
    end else begin
      fill_valid <= take ? 8'(1) << tag_slice : 8'd0;
      beat_done <= take;
    end
  end

  // Ready falls as soon as rst_n is asserted, so no beat is taken in reset.
  scan_clear_dff u_ready_port (
    .clk       (clk),
    .clear_n   (rst_async_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .d         (rst_n),
    .q         (fab_rsp_ready)
  );

  always_ff @(posedge clk) begin
    fill_entry <= tag_entry;
    fill_beat <= beat;
    fill_data <= fab_rsp_data;
  end

endmodule
