// Tile directory: tags, fill states and block references of the tile cache entries.
module warp_tile_dir #(
  parameter int TILE_ENTRIES = 64,
  localparam int ENTRY_BITS = (TILE_ENTRIES == 32) ? 5 : (TILE_ENTRIES == 64) ? 6 : 7
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_start,

  input  logic       box_valid,
  output logic       box_ready,
  input  logic [8:0] box_tx_lo,
  input  logic [8:0] box_tx_hi,
  input  logic [8:0] box_ty_lo,
  input  logic [8:0] box_ty_hi,
  input  logic       box_span_err,

  input  logic       block_release,      // last footprint of the oldest block
  output logic       block_walked,       // every tile of the oldest block is allocated to it
  output logic       block_filled,       // and every one of them is valid
  output logic [TILE_ENTRIES-1:0] entry_valid,

  input  logic       fill_done,
  input  logic [ENTRY_BITS-1:0] fill_done_entry,

  output logic       req_valid,
  input  logic       req_ready,
  output logic [6:0] req_entry,
  output logic [8:0] req_tile_x,
  output logic [8:0] req_tile_y,
  output logic [3:0] req_block        // frame block number of the box, modulo 16
);

  localparam int COL_BITS = ENTRY_BITS - 3;
  localparam int TAG_X_BITS = 9 - COL_BITS;
  localparam int TAG_Y_BITS = 6;
  localparam int BOXES = 4;

  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_PENDING = 2'd1;
  localparam logic [1:0] ST_VALID = 2'd2;

  // ENTRY TABLE
  logic [TAG_X_BITS-1:0] tag_x [TILE_ENTRIES];
  logic [TAG_Y_BITS-1:0] tag_y [TILE_ENTRIES];
  logic [1:0]            state [TILE_ENTRIES];
  logic [2:0]            refs [TILE_ENTRIES];

  // BLOCKS IN FLIGHT
  logic [TILE_ENTRIES-1:0] box_cover [BOXES];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;

  // WALKER
  logic       walking;
  logic [1:0] walk_slot;
  logic [8:0] cur_tx;
  logic [8:0] cur_ty;
  logic [8:0] lo_tx;
  logic [8:0] hi_tx;
  logic [8:0] hi_ty;
  logic [3:0] box_number;             // boxes taken since frame start
  logic [3:0] walk_block;

  logic [ENTRY_BITS-1:0] walk_entry;
  logic [TAG_X_BITS-1:0] walk_tag_x;
  logic [TAG_Y_BITS-1:0] walk_tag_y;
  logic [1:0] look_state;
  logic [2:0] look_refs;
  logic       look_tag_match;
  logic       hit;
  logic       can_allocate;
  logic       allocate;
  logic       advance;
  logic       row_end;
  logic       box_end;
  logic       box_take;
  logic       head_walked;
  logic [TILE_ENTRIES-1:0] head_cover;

  assign walk_entry = {cur_ty[2:0], cur_tx[COL_BITS-1:0]};
  assign walk_tag_x = cur_tx[8:COL_BITS];
  assign walk_tag_y = cur_ty[8:3];

  // LOOKUP
  assign look_state = state[walk_entry];
  assign look_refs = refs[walk_entry];
  assign look_tag_match = (tag_x[walk_entry] == walk_tag_x) && (tag_y[walk_entry] == walk_tag_y);

  // A pending entry is never taken over, even without references, because its fill is still on the way.
  assign hit = look_tag_match && ((look_state == ST_PENDING) || (look_state == ST_VALID));
  assign can_allocate = (look_refs == 3'd0) && ((look_state == ST_INVALID) || (look_state == ST_VALID));
  assign allocate = walking && !frame_start && !hit && can_allocate && (!req_valid || req_ready);
  assign advance = walking && !frame_start && (hit || allocate);

  assign row_end = (cur_tx == hi_tx);
  assign box_end = row_end && (cur_ty == hi_ty);

  assign box_ready = !walking && (count != 3'd4);
  assign box_take = box_valid && box_ready && !frame_start;

  // WALK
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      walking <= 1'b0;
    end else if (box_take) begin
      walking <= !box_span_err;
    end else if (advance && box_end) begin
      walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (box_take) begin
      cur_tx <= box_tx_lo;
      cur_ty <= box_ty_lo;
      lo_tx <= box_tx_lo;
      hi_tx <= box_tx_hi;
      hi_ty <= box_ty_hi;
      walk_slot <= tail;
      walk_block <= box_number;
    end else if (advance) begin
      if (row_end) begin
        cur_tx <= lo_tx;
        cur_ty <= cur_ty + 9'd1;
      end else begin
        cur_tx <= cur_tx + 9'd1;
      end
    end
  end

  // Span error boxes are counted too, so the number stays the frame block number.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      box_number <= 4'd0;
    end else if (box_take) begin
      box_number <= box_number + 4'd1;
    end
  end

  // BLOCK LIST
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (box_take) begin
        tail <= tail + 2'd1;
      end
      if (block_release) begin
        head <= head + 2'd1;
      end
      if (box_take && !block_release) begin
        count <= count + 3'd1;
      end else if (block_release && !box_take) begin
        count <= count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BOXES; slot++) begin
      if (box_take && (tail == slot[1:0])) begin
        box_cover[slot] <= '0;
      end else if (advance && (walk_slot == slot[1:0])) begin
        box_cover[slot][walk_entry] <= 1'b1;
      end
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    for (int e = 0; e < TILE_ENTRIES; e++) begin
      if (!rst_n) begin
        state[e] <= ST_INVALID;
      end else if (frame_start) begin
        state[e] <= ST_INVALID;
      end else if (allocate && (walk_entry == e[ENTRY_BITS-1:0])) begin
        state[e] <= ST_PENDING;
      end else if (fill_done && (fill_done_entry == e[ENTRY_BITS-1:0])) begin
        state[e] <= ST_VALID;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TILE_ENTRIES; e++) begin
      if (allocate && (walk_entry == e[ENTRY_BITS-1:0])) begin
        tag_x[e] <= walk_tag_x;
        tag_y[e] <= walk_tag_y;
      end
    end
  end

  assign head_cover = box_cover[head];

  always_ff @(posedge clk) begin
    for (int e = 0; e < TILE_ENTRIES; e++) begin
      if (!rst_n || frame_start) begin
        refs[e] <= 3'd0;
      end else if (advance && (walk_entry == e[ENTRY_BITS-1:0])) begin
        if (!(block_release && head_cover[e])) begin
          refs[e] <= refs[e] + 3'd1;
        end
      end else if (block_release && head_cover[e]) begin
        refs[e] <= refs[e] - 3'd1;
      end
    end
  end

  // OLDEST BLOCK
  // Once the oldest box is walked, each entry that it covers holds its tile and keeps it until
  // the release, so the cache can take a valid flag of such an entry without a tag compare.
  always_comb begin
    for (int e = 0; e < TILE_ENTRIES; e++) begin
      entry_valid[e] = (state[e] == ST_VALID);
    end
  end

  assign head_walked = !walking || (walk_slot != head);

  // The flags are one cycle old, so they are held low in the cycle after a release.
  // An entry of the walked oldest box stays valid until the release, so an old
  // block_filled is never too early.
  logic head_filled;

  assign head_filled = &(entry_valid | ~head_cover);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start || block_release) begin
      block_walked <= 1'b0;
      block_filled <= 1'b0;
    end else begin
      block_walked <= (count != 3'd0) && head_walked;
      block_filled <= (count != 3'd0) && head_walked && head_filled;
    end
  end

  // TILE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (allocate) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      req_entry <= 7'(walk_entry);
      req_tile_x <= cur_tx;
      req_tile_y <= cur_ty;
      req_block <= walk_block;
    end
  end

endmodule
