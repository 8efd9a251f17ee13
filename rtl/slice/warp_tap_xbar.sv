// Tap crossbar: the 16 taps of one channel from the eight bank words, one cycle.
module warp_tap_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,

  input  logic         in_valid,
  input  logic [319:0] in_words,         // bank b, pixel k at 40 b + 10 k
  input  logic [2:0]   in_xs,            // window start bits 2:0
  input  logic [1:0]   in_ys,            // window start bits 1:0
  input  logic [7:0]   in_colsel,
  input  logic [7:0]   in_rowsel,
  input  logic [5:0]   in_fx,
  input  logic [5:0]   in_fy,
  input  logic [9:0]   in_tag,

  output logic         out_valid,
  output logic [159:0] out_taps,
  output logic [5:0]   out_fx,
  output logic [5:0]   out_fy,
  output logic [9:0]   out_tag
);

  // WINDOW COLUMNS
  // Per bank pair, the eight pixels of word columns w0 and w0 + 1, then the four that start at xs.
  logic [9:0] span [4][8];
  logic [9:0] window [4][4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        if (in_xs[2]) begin
          span[q][k] = in_words[40 * (2 * q + 1) + 10 * k +: 10];
          span[q][k + 4] = in_words[40 * (2 * q) + 10 * k +: 10];
        end else begin
          span[q][k] = in_words[40 * (2 * q) + 10 * k +: 10];
          span[q][k + 4] = in_words[40 * (2 * q + 1) + 10 * k +: 10];
        end
      end
      for (int c = 0; c < 4; c++) begin
        case (in_xs[1:0])
          2'd0: window[q][c] = span[q][c];
          2'd1: window[q][c] = span[q][c + 1];
          2'd2: window[q][c] = span[q][c + 2];
          default: window[q][c] = span[q][c + 3];
        endcase
      end
    end
  end

  // TAPS
  // Window row r is row class (ys + r) mod 4.
  logic [1:0] row_pair [4];
  logic [9:0] tap_row [4][4];
  logic [159:0] taps;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_pair[i] = in_ys + in_rowsel[2 * i +: 2];
      for (int c = 0; c < 4; c++) begin
        tap_row[i][c] = window[row_pair[i]][c];
      end
      for (int j = 0; j < 4; j++) begin
        taps[10 * (4 * i + j) +: 10] = tap_row[i][in_colsel[2 * j +: 2]];
      end
    end
  end

  // OUTPUT REGISTER
  logic gated_clk;

  clock_gate u_cg (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // A pixel of a span-error block carries zero taps, so the filter gives 0.
  always_ff @(posedge gated_clk) begin
    out_taps <= in_tag[9] ? 160'd0 : taps;
    out_fx <= in_fx;
    out_fy <= in_fy;
    out_tag <= in_tag;
  end

endmodule
