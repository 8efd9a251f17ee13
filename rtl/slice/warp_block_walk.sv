// Position of a pass in the block order of its strip, with its mesh cell.
module warp_block_walk (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,
  input  logic       odd_strip,
  input  logic       advance,
  output logic [8:0] band,
  output logic [6:0] column,
  output logic [3:0] cell_block,
  output logic [2:0] cell_column,
  output logic [3:0] row_block,
  output logic [4:0] cell_row,
  output logic [1:0] slot_top,
  output logic [1:0] slot_bottom,
  output logic [2:0] index
);

  // Odd strips start halfway across a cell, at block 6 of its 12.
  logic [3:0] first_cell_block;

  assign first_cell_block = odd_strip ? 4'd6 : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      band <= 9'd0;
      column <= 7'd0;
      cell_block <= first_cell_block;
      cell_column <= 3'd0;
      row_block <= 4'd0;
      cell_row <= 5'd0;
      slot_top <= 2'd0;
      slot_bottom <= 2'd1;
      index <= 3'd0;
    end else if (advance) begin
      index <= index + 3'd1;
      if (column == 7'd89) begin
        column <= 7'd0;
        cell_block <= first_cell_block;
        cell_column <= 3'd0;
        band <= band + 9'd1;
        if (row_block == 4'd11) begin
          row_block <= 4'd0;
          cell_row <= cell_row + 5'd1;
          slot_top <= slot_bottom;
          slot_bottom <= (slot_bottom == 2'd2) ? 2'd0 : slot_bottom + 2'd1;
        end else begin
          row_block <= row_block + 4'd1;
        end
      end else begin
        column <= column + 7'd1;
        if (cell_block == 4'd11) begin
          cell_block <= 4'd0;
          cell_column <= cell_column + 3'd1;
        end else begin
          cell_block <= cell_block + 4'd1;
        end
      end
    end
  end

endmodule
