// Tile request arbiter, fabric request port, beat credits and tag FIFO.
module spine_req_arb #(
  parameter int TILE_ENTRIES   = 64,
  parameter int READY_STAGES   = 2,    // spine registers from treq_ready here to the slice pin
  parameter int REQUEST_STAGES = 2     // spine registers from the slice pin to treq_valid here
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_async_n,      // port flop, cleared at once
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic            scan_in,          // the port flop's scan input

  input  logic [7:0]      treq_valid,
  input  logic [7:0][6:0] treq_entry,
  input  logic [7:0][8:0] treq_tile_x,
  input  logic [7:0][8:0] treq_tile_y,
  input  logic [7:0][3:0] treq_block,       // frame block number, modulo 16
  output logic [7:0]      treq_ready,

  input  logic [39:0]     base_l,
  input  logic [39:0]     base_r,

  output logic            fab_req_valid,
  input  logic            fab_req_ready,
  output logic [47:0]     fab_req_data,

  output logic            tag_valid,
  output logic [2:0]      tag_slice,
  output logic [6:0]      tag_entry,
  input  logic            tag_pop,
  input  logic            beat_done,
  output logic            drain
);

  localparam int PAIRS      = 128 / TILE_ENTRIES;
  localparam int TILE_BEATS = 8 * PAIRS;
  localparam int TILE_COLS  = 360 / PAIRS;
  localparam int TILE_SHIFT = 8 + $clog2(PAIRS);
  localparam int CREDITS    = 256;
  localparam int DRAIN_CYCLES = 1024;

  // A ready bit set here lets its slice send one request READY_STAGES + 1
  // cycles later, and that request is written REQUEST_STAGES + 1 cycles
  // after that. Ready is set only while the buffer can take every request
  // that the ready bits still in flight may bring, so a few entries suffice.
  localparam int DEPTH  = 2;
  localparam int WINDOW = READY_STAGES + REQUEST_STAGES + 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + WINDOW + 1);

  localparam int TAG_BODY = 31;  // plus the head register makes 32

  localparam logic [5:0] BEATS_MINUS_ONE = 6'(TILE_BEATS - 1);

  // POST-RESET DRAIN
  logic [9:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b1;
      drain_count <= '0;
    end else if (drain) begin
      drain_count <= drain_count + 10'd1;
      if (drain_count == 10'(DRAIN_CYCLES - 1))
        drain <= 1'b0;
    end
  end

  // PER-SLICE REQUEST BUFFERS
  logic [28:0] buffer [8][DEPTH];
  logic [POINTER_BITS-1:0] buffer_wr [8];
  logic [POINTER_BITS-1:0] buffer_rd [8];
  logic [COUNT_BITS-1:0]   buffer_count [8];
  logic [COUNT_BITS-1:0]   buffer_next [8];
  logic [COUNT_BITS-1:0]   in_flight [8];
  logic [WINDOW-1:0]       permits [8];      // ready bits of the last WINDOW cycles
  logic [7:0]  grant;
  logic [7:0]  pending;
  logic [28:0] buffer_head [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pending[k] = buffer_count[k] != '0;
      buffer_head[k] = buffer[k][buffer_rd[k]];
      buffer_next[k] = buffer_count[k] + COUNT_BITS'(treq_valid[k]) - COUNT_BITS'(grant[k]);
      in_flight[k] = '0;
      for (int i = 0; i < WINDOW; i++)
        in_flight[k] = in_flight[k] + COUNT_BITS'(permits[k][i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (treq_valid[k])
        buffer[k][buffer_wr[k]] <= {treq_block[k], treq_entry[k], treq_tile_y[k], treq_tile_x[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        buffer_wr[k] <= '0;
        buffer_rd[k] <= '0;
        buffer_count[k] <= '0;
        permits[k] <= '0;
      end else begin
        if (treq_valid[k])
          buffer_wr[k] <= buffer_wr[k] + POINTER_BITS'(1);
        if (grant[k])
          buffer_rd[k] <= buffer_rd[k] + POINTER_BITS'(1);
        buffer_count[k] <= buffer_next[k];
        permits[k] <= {permits[k][WINDOW-2:0], buffer_next[k] + in_flight[k] < COUNT_BITS'(DEPTH)};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      treq_ready[k] = permits[k][0];
  end

  // DEADLINE ORDER
  // Slice k owns strip k mod 4, and slices 0 to 3 are the left eye. Head a is
  // due before head b when its block number is earlier modulo 16, or equal
  // with a lower strip. The heads of one eye lie within 7 block numbers, so
  // the eye has one earliest head. The eyes can drift further apart, so only
  // their earliest heads are compared across. When that compare does not
  // decide (equal keys, or 8 blocks apart) both are offered, and the round
  // robin alternates between them.
  logic [3:0] head_block [8];
  logic [7:0] beaten;
  logic [7:0] earliest;
  logic [7:0] offered;
  logic       left_first;
  logic       right_first;
  logic [7:0] choice;

  function automatic logic due_before(input logic [3:0] block_a, input logic [1:0] strip_a,
                                      input logic [3:0] block_b, input logic [1:0] strip_b);
    logic [3:0] distance;
    distance = block_a - block_b;
    return distance[3] || (distance == 4'd0 && strip_a < strip_b);
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++)
      head_block[k] = buffer_head[k][28:25];

    for (int b = 0; b < 8; b++) begin
      beaten[b] = 1'b0;
      for (int a = 0; a < 8; a++) begin
        if (a / 4 == b / 4 && a != b && pending[a] && due_before(head_block[a], 2'(a), head_block[b], 2'(b)))
          beaten[b] = 1'b1;
      end
    end
    earliest = pending & ~beaten;

    // An eye with requests but no earliest head would break the bound above.
    // All its requests are offered then, so a grant is never withheld.
    offered[3:0] = (earliest[3:0] != 4'd0) ? earliest[3:0] : pending[3:0];
    offered[7:4] = (earliest[7:4] != 4'd0) ? earliest[7:4] : pending[7:4];

    left_first = 1'b0;
    right_first = 1'b0;
    for (int l = 0; l < 4; l++) begin
      for (int r = 4; r < 8; r++) begin
        logic left_ahead;
        logic right_ahead;
        left_ahead = due_before(head_block[l], 2'(l), head_block[r], 2'(r));
        right_ahead = due_before(head_block[r], 2'(r), head_block[l], 2'(l));
        if (offered[l] && offered[r] && left_ahead && !right_ahead)
          left_first = 1'b1;
        if (offered[l] && offered[r] && right_ahead && !left_ahead)
          right_first = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      choice <= '0;
    else if (left_first)
      choice <= {4'd0, offered[3:0]};
    else if (right_first)
      choice <= {offered[7:4], 4'd0};
    else
      choice <= offered;
  end

  // ROUND ROBIN
  logic [2:0] next_first;
  logic [8:0] credits;
  logic       select;
  logic [2:0] winner;
  logic       sel_valid;
  logic       sel_moves;
  logic       found;
  logic       chosen;

  always_comb begin
    found = 1'b0;
    winner = next_first;
    for (int i = 0; i < 8; i++) begin
      if (!found && choice[3'(next_first + 3'(i))]) begin
        found = 1'b1;
        winner = 3'(next_first + 3'(i));
      end
    end
  end

  assign select = found && !chosen && !drain && credits >= 9'(TILE_BEATS) && (!sel_valid || sel_moves);

  always_comb begin
    grant = '0;
    if (select)
      grant[winner] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_first <= '0;
    else if (select)
      next_first <= winner + 3'd1;
  end

  // The choice is a cycle old, and a grant changes its slice's head, so no
  // grant follows in the next cycle. That costs nothing, since the port
  // takes a request at most every second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      chosen <= 1'b0;
    else
      chosen <= select;
  end

  // BEAT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 9'(CREDITS);
    else
      credits <= credits - (select ? 9'(TILE_BEATS) : 9'd0) + 9'(beat_done);
  end

  // SELECT, INDEX AND PORT STAGES
  logic [2:0]  sel_slice;
  logic [6:0]  sel_entry;
  logic [8:0]  sel_tile_x;
  logic [8:0]  sel_tile_y;
  logic        index_valid;
  logic        index_moves;
  logic [2:0]  index_slice;
  logic [6:0]  index_entry;
  logic [16:0] tile_index;
  logic [39:0] request_addr;
  logic [2:0]  out_slice;
  logic [6:0]  out_entry;

  assign index_moves = index_valid && !fab_req_valid;
  assign sel_moves = sel_valid && (!index_valid || index_moves);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      index_valid <= 1'b0;
    end else begin
      if (select)
        sel_valid <= 1'b1;
      else if (sel_moves)
        sel_valid <= 1'b0;

      if (sel_moves)
        index_valid <= 1'b1;
      else if (index_moves)
        index_valid <= 1'b0;
    end
  end

  // The port valid falls as soon as rst_n is asserted, so the fabric sees no
  // request from logic in reset.
  logic fab_req_valid_next;

  always_comb begin
    if (!rst_n)
      fab_req_valid_next = 1'b0;
    else if (index_moves)
      fab_req_valid_next = 1'b1;
    else if (fab_req_ready)
      fab_req_valid_next = 1'b0;
    else
      fab_req_valid_next = fab_req_valid;
  end

  scan_clear_dff u_valid_port (
    .clk       (clk),
    .clear_n   (rst_async_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .d         (fab_req_valid_next),
    .q         (fab_req_valid)
  );

  always_ff @(posedge clk) begin
    if (select) begin
      sel_slice <= winner;
      sel_entry <= buffer_head[winner][24:18];
      sel_tile_y <= buffer_head[winner][17:9];
      sel_tile_x <= buffer_head[winner][8:0];
    end
    if (sel_moves) begin
      index_slice <= sel_slice;
      index_entry <= sel_entry;
      tile_index <= 17'(sel_tile_y) * 17'(TILE_COLS) + 17'(sel_tile_x);
    end
    if (index_moves) begin
      out_slice <= index_slice;
      out_entry <= index_entry;
      request_addr <= (index_slice[2] ? base_r : base_l) + (40'(tile_index) << TILE_SHIFT);
    end
  end

  assign fab_req_data = {2'b00, BEATS_MINUS_ONE, request_addr};

  // TAG FIFO
  // The head sits in its own register, so the fill side has the slice and
  // entry of the next beat at the edge that captures it. The pop comes late
  // in the cycle from the fabric port, so it only selects the head's next
  // value, and the body's read side follows a cycle later. That is safe
  // because two pops are at least a tile's beats apart. A push while the
  // head is valid always enters the body. If it meets a pop of the last
  // entry, the head takes it at once as well, and the body drops it again
  // with the delayed read.
  logic [9:0] tag_body [TAG_BODY];
  logic [4:0] body_wr;
  logic [4:0] body_rd;
  logic [5:0] body_count;
  logic       push;
  logic       pop;
  logic       body_empty;
  logic       to_body;
  logic       from_body;           // the body's read of the last pop
  logic [9:0] pop_head;
  logic [9:0] hold_head;
  logic [5:0] count_plus;
  logic [5:0] count_minus;

  assign push = fab_req_valid && fab_req_ready;
  assign pop = tag_pop && tag_valid;
  assign body_empty = body_count == 6'd0;
  assign to_body = push && tag_valid;
  assign count_plus = body_count + 6'd1;
  assign count_minus = body_count - 6'd1;

  assign hold_head = (push && !tag_valid) ? {out_slice, out_entry} : {tag_slice, tag_entry};
  assign pop_head = body_empty ? {out_slice, out_entry} : tag_body[body_rd];

  function automatic logic [4:0] body_next(input logic [4:0] pointer);
    return (pointer == 5'(TAG_BODY - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (push)
      tag_body[body_wr] <= {out_slice, out_entry};
    {tag_slice, tag_entry} <= pop ? pop_head : hold_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      from_body <= 1'b0;
      body_wr <= '0;
      body_rd <= '0;
      body_count <= '0;
    end else begin
      tag_valid <= pop ? (!body_empty || push) : (tag_valid || push);
      from_body <= pop && (!body_empty || push);
      if (to_body)
        body_wr <= body_next(body_wr);
      if (from_body)
        body_rd <= body_next(body_rd);
      // The push comes late from fab_req_ready, so it only selects.
      if (to_body)
        body_count <= from_body ? body_count : count_plus;
      else
        body_count <= from_body ? count_minus : body_count;
    end
  end

  // The delayed read is safe only while pops come at least two cycles apart.
  pop_spacing: assert property (@(posedge clk) disable iff (!rst_n) pop |=> !pop);

endmodule
