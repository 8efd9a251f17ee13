// Output collector of one eye: block grants, stop, skid FIFO and pixel port.
module spine_out_collect #(
  parameter int ROUND_TRIP = 9   // grant register to collector input register
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_async_n,      // port flop, cleared at once
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic            scan_in,          // the port flop's scan input

  input  logic            px_valid,         // merged over the four slices
  input  logic [29:0]     px_data,
  input  logic [8:0]      px_block_x,
  input  logic [8:0]      px_block_y,
  input  logic            px_span_err,
  input  logic [3:0]      px_avail,         // one per slice
  output logic [3:0]      px_grant,
  output logic            px_stop,

  output logic            pix_valid,
  input  logic            pix_ready,
  output logic [31:0]     pix_data,
  output logic [8:0]      pix_block_x,
  output logic [8:0]      pix_block_y,

  output logic            frame_done,
  output logic            span_err
);

  localparam int FIFO_DEPTH = 16;
  localparam int BLOCK_PIXELS = 64;
  localparam logic [16:0] LAST_BLOCK = 17'(360 * 360 - 1);

  // A slice's avail is ignored for a while after its grant, so that a value
  // from before the grant is not taken for a new block. The margin over the
  // round trip covers a slice whose avail register lags, and costs nothing
  // because the same slice is granted again only three blocks later.
  localparam logic [4:0] AVAIL_BLANK = 5'(ROUND_TRIP + 6);

  // INPUT REGISTER
  logic        in_valid;
  logic [47:0] in_word;
  logic [3:0]  in_avail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_avail <= '0;
      span_err <= 1'b0;
    end else begin
      in_valid <= px_valid;
      in_avail <= px_avail;
      span_err <= px_valid && px_span_err;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {px_block_y, px_block_x, px_data};
  end

  // PORT REGISTER AND SKID FIFO
  // The FIFO holds pixel values only. Its pixels are consecutive in the
  // stream, so they hold at most one block start, and one register keeps
  // the coordinates of a block whose first pixel waits in the FIFO.
  logic        port_free;
  logic        fifo_empty;
  logic        from_fifo;
  logic        bypass;
  logic        push;
  logic        moved;
  logic [3:0]  fifo_wr;
  logic [3:0]  fifo_rd;
  logic [4:0]  fifo_count;
  logic [29:0] fifo_pixel [FIFO_DEPTH];
  logic [29:0] port_pixel;
  logic [5:0]  in_index;        // pixel index of the input register's pixel
  logic [5:0]  port_index;      // pixel index of the next pixel to enter the port
  logic [17:0] waiting_block;

  // pix_ready comes late from the port, so each next value is found for a
  // free and for a held port, and port_free only selects. A pixel is always
  // written to the FIFO slot at the write pointer, which is free unless the
  // FIFO is full, and the pointer moves only if the pixel stays there.
  logic        free_push;
  logic [4:0]  count_plus;
  logic [4:0]  count_minus;

  assign port_free = !pix_valid || pix_ready;
  assign fifo_empty = fifo_count == 5'd0;
  assign from_fifo = port_free && !fifo_empty;
  assign bypass = port_free && fifo_empty && in_valid;
  assign moved = port_free && (!fifo_empty || in_valid);
  assign free_push = in_valid && !fifo_empty;
  assign push = port_free ? free_push : in_valid;
  assign count_plus = fifo_count + 5'd1;
  assign count_minus = fifo_count - 5'd1;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic        gated_clk;
    logic [29:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && fifo_wr == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= in_word[29:0];
    end

    assign fifo_pixel[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
      in_index <= '0;
      port_index <= '0;
    end else begin
      if (push)
        fifo_wr <= fifo_wr + 4'd1;
      if (from_fifo)
        fifo_rd <= fifo_rd + 4'd1;
      if (port_free)
        fifo_count <= free_push ? fifo_count : (fifo_empty ? fifo_count : count_minus);
      else
        fifo_count <= in_valid ? count_plus : fifo_count;
      if (in_valid)
        in_index <= in_index + 6'd1;
      if (moved)
        port_index <= port_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && in_index == 6'd0)
      waiting_block <= in_word[47:30];
  end

  // The port valid falls as soon as rst_n is asserted.
  logic pix_valid_next;

  always_comb begin
    if (!rst_n)
      pix_valid_next = 1'b0;
    else if (port_free)
      pix_valid_next = moved;
    else
      pix_valid_next = pix_valid;
  end

  scan_clear_dff u_valid_port (
    .clk       (clk),
    .clear_n   (rst_async_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .d         (pix_valid_next),
    .q         (pix_valid)
  );

  always_ff @(posedge clk) begin
    if (from_fifo)
      port_pixel <= fifo_pixel[fifo_rd];
    else if (bypass)
      port_pixel <= in_word[29:0];
    if (moved && port_index == 6'd0)
      {pix_block_y, pix_block_x} <= from_fifo ? waiting_block : in_word[47:30];
  end

  assign pix_data = {2'b00, port_pixel};

  // SCHEDULE
  // The collector follows each slice's pixels in its own time: a pixel is
  // sent in every cycle with stop low while a block is in the schedule, and
  // reaches the input register ROUND_TRIP cycles later.
  logic [1:0] next_slice;
  logic [6:0] left;
  logic [3:0] seen;
  logic [3:0] seen_now;
  logic [4:0] blank;
  logic [1:0] last_granted;
  logic [4:0] queued;
  logic       send;
  logic [4:0] queued_sent;
  logic [4:0] queued_next;
  logic       stop_next;
  logic [6:0] left_after;
  logic       grant_now;

  // Stop is found for both outcomes at the port, so pix_ready only selects.
  assign send = !px_stop && left != 7'd0;
  assign queued_sent = queued + 5'(send);
  assign queued_next = queued_sent - 5'(moved);
  assign stop_next = moved ? queued_sent > 5'(FIFO_DEPTH) : queued_sent >= 5'(FIFO_DEPTH);
  assign left_after = left - 7'(send);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      seen_now[s] = seen[s] || (in_avail[s] && !(blank != 5'd0 && last_granted == 2'(s)));
    end
  end

  assign grant_now = left_after == 7'd0 && !stop_next && seen_now[next_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_stop <= 1'b0;
      px_grant <= '0;
      left <= '0;
      next_slice <= '0;
      seen <= '0;
      blank <= '0;
      last_granted <= '0;
      queued <= '0;
    end else begin
      px_stop <= stop_next;
      px_grant <= grant_now ? 4'(1) << next_slice : 4'd0;
      left <= grant_now ? 7'(BLOCK_PIXELS) : left_after;
      queued <= queued_next;
      for (int s = 0; s < 4; s++) begin
        seen[s] <= seen_now[s] && !(grant_now && next_slice == 2'(s));
      end
      if (grant_now) begin
        next_slice <= next_slice + 2'd1;
        last_granted <= next_slice;
        blank <= AVAIL_BLANK;
      end else if (blank != 5'd0) begin
        blank <= blank - 5'd1;
      end
    end
  end

  // FRAME END
  // pix_ready comes late from the port, so the end of a block is registered
  // before it moves the block count, and frame_done follows a cycle later.
  logic [5:0]  pixel_count;
  logic [16:0] block_count;
  logic        block_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_count <= '0;
      block_end <= 1'b0;
      block_count <= '0;
      frame_done <= 1'b0;
    end else begin
      if (pix_valid && pix_ready)
        pixel_count <= pixel_count + 6'd1;
      block_end <= pix_valid && pix_ready && pixel_count == 6'(BLOCK_PIXELS - 1);
      if (block_end)
        block_count <= (block_count == LAST_BLOCK) ? 17'd0 : block_count + 17'd1;
      frame_done <= block_end && block_count == LAST_BLOCK;
    end
  end

endmodule
