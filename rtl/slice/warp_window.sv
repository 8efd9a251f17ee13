// Footprint window start, tap selects and phase of one source coordinate.
module warp_window (
  input  logic signed [19:0] coord,
  output logic [11:0]        start,
  output logic [7:0]         select,
  output logic [5:0]         phase
);

  localparam logic signed [14:0] LAST_START = 15'sd2876;

  // FIRST TAP
  logic signed [13:0] whole;
  logic signed [14:0] first;
  logic signed [14:0] past_end;

  assign whole = coord[19:6];
  assign first = whole - 15'sd1;
  assign past_end = first - LAST_START;
  assign phase = coord[5:0];

  // CLAMP
  // The offset of the first tap from the window start saturates at 3, where every tap is the edge pixel.
  logic signed [2:0] offset;

  always_comb begin
    if (first < 0) begin
      start = 12'd0;
      offset = (first < -15'sd3) ? -3'sd3 : first[2:0];
    end else if (past_end > 0) begin
      start = LAST_START[11:0];
      offset = (past_end > 15'sd3) ? 3'sd3 : past_end[2:0];
    end else begin
      start = first[11:0];
      offset = 3'sd0;
    end
  end

  // TAP SELECTS
  always_comb begin
    case (offset)
      -3'sd3: select = {2'd0, 2'd0, 2'd0, 2'd0};
      -3'sd2: select = {2'd1, 2'd0, 2'd0, 2'd0};
      -3'sd1: select = {2'd2, 2'd1, 2'd0, 2'd0};
      3'sd1: select = {2'd3, 2'd3, 2'd2, 2'd1};
      3'sd2: select = {2'd3, 2'd3, 2'd3, 2'd2};
      3'sd3: select = {2'd3, 2'd3, 2'd3, 2'd3};
      default: select = {2'd3, 2'd2, 2'd1, 2'd0};
    endcase
  end

endmodule
