// Vertex broadcaster of one eye: mesh rows 0 to 30 on the eye's vertex bus.
module spine_vertex_bcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic [3:0]   credit,          // one per slice of the eye

  output logic         read_valid,
  output logic         read_half,
  output logic [7:0]   read_word,
  input  logic [255:0] read_data,

  output logic         vtx_valid,
  output logic         vtx_frame_start,
  output logic [4:0]   vtx_row,
  output logic [4:0]   vtx_col,
  output logic [119:0] vtx_data
);

  localparam logic [4:0] LAST_ROW = 5'd30;

  // ROW CREDITS
  // Rows 0 and 1 go out together, column by column, so that the first cell
  // of each strip is complete after two vertices per column and the corner
  // pass can start early in the frame. That pair takes two credits.
  logic       active;     // rows left in this frame
  logic       sending;
  logic       pair;       // sending rows 0 and 1 interleaved
  logic       second;     // the current vertex is the pair's second row
  logic [4:0] row;
  logic [4:0] col;
  logic [4:0] send_row;
  logic [1:0] row_credits;
  logic [1:0] credits [4];
  logic       all_credits;
  logic       row_start;

  assign row_credits = (row == 5'd0) ? 2'd2 : 2'd1;

  always_comb begin
    all_credits = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (credits[s] < row_credits)
        all_credits = 1'b0;
    end
  end

  assign row_start = active && !sending && all_credits && !frame_start;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n)
        credits[s] <= '0;
      else if (frame_start)
        credits[s] <= 2'd3;
      else if (row_start)
        credits[s] <= credits[s] - row_credits + 2'(credit[s]);
      else
        credits[s] <= credits[s] + 2'(credit[s]);
    end
  end

  // ROW AND COLUMN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      sending <= 1'b0;
      pair <= 1'b0;
      second <= 1'b0;
      row <= '0;
      col <= '0;
    end else if (frame_start) begin
      active <= 1'b1;
      sending <= 1'b0;
      pair <= 1'b0;
      second <= 1'b0;
      row <= '0;
      col <= '0;
    end else if (row_start) begin
      sending <= 1'b1;
      pair <= (row == 5'd0);
      second <= 1'b0;
      col <= '0;
    end else if (sending && pair && !second) begin
      second <= 1'b1;
    end else if (sending) begin
      second <= 1'b0;
      col <= col + 5'd1;
      if (col == 5'd31) begin
        sending <= 1'b0;
        row <= row + (pair ? 5'd2 : 5'd1);
        if (row == LAST_ROW)
          active <= 1'b0;
      end
    end
  end

  assign send_row = row + 5'(second);

  // MESH READ
  // A word holds two vertices and is read once for each, so that the bus
  // register always takes read data in the cycle after its SRAM edge.
  assign read_valid = sending;
  assign read_half = send_row[4];
  assign read_word = {send_row[3:0], col[4:1]};

  // Read data arrives two edges after the request, with row and column
  // carried alongside.
  logic [1:0]      delay_valid;
  logic [1:0][4:0] delay_row;
  logic [1:0][4:0] delay_col;

  always_ff @(posedge clk) begin
    if (!rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[0], sending};
  end

  always_ff @(posedge clk) begin
    delay_row <= {delay_row[0], send_row};
    delay_col <= {delay_col[0], col};
  end

  // BUS REGISTER
  logic gated_clk;
  logic unused_pad_bits;

  assign unused_pad_bits = ^{read_data[255:248], read_data[127:120]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vtx_valid <= 1'b0;
      vtx_frame_start <= 1'b0;
    end else begin
      vtx_valid <= delay_valid[1];
      vtx_frame_start <= frame_start;
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (delay_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    vtx_row <= delay_row[1];
    vtx_col <= delay_col[1];
    vtx_data <= delay_col[1][0] ? read_data[247:128] : read_data[119:0];
  end

endmodule
