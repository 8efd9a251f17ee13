module warp_slice_tb;
  import warp_bench_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int MESH_ROWS = 31;                 // rows 0 to 30 are sent
  localparam int BANDS_PER_CELL = 12;
  localparam int PROGRESS_LIMIT = 20000;         // cycles without a pixel before the bench gives up
  localparam int PAIR_SPACING = 4;

  // CLOCK
  real period_ns = 0.909;
  int clk_high_ps = 454;
  int clk_low_ps = 455;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic [2:0]   slice_id = 3'd0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         fill_valid = 1'b0;
  logic [6:0]   fill_entry = '0;
  logic [4:0]   fill_beat = '0;
  logic [255:0] fill_data = '0;
  logic         vtx_valid = 1'b0;
  logic         vtx_frame_start = 1'b0;
  logic [4:0]   vtx_row = '0;
  logic [4:0]   vtx_col = '0;
  logic [119:0] vtx_data = '0;
  logic         vtx_credit;
  logic         treq_valid;
  logic         treq_ready = 1'b0;
  logic [6:0]   treq_entry;
  logic [8:0]   treq_tile_x;
  logic [8:0]   treq_tile_y;
  logic [3:0]   treq_block;
  logic         px_grant = 1'b0;
  logic         px_stop = 1'b0;
  logic         px_avail;
  logic         px_valid;
  logic [31:0]  px_data;
  logic [8:0]   px_block_x;
  logic [8:0]   px_block_y;
  logic         px_span_err;

  warp_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (slice_id),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .vtx_valid       (vtx_valid),
    .vtx_frame_start (vtx_frame_start),
    .vtx_row         (vtx_row),
    .vtx_col         (vtx_col),
    .vtx_data        (vtx_data),
    .vtx_credit      (vtx_credit),
    .treq_valid      (treq_valid),
    .treq_ready      (treq_ready),
    .treq_entry      (treq_entry),
    .treq_tile_x     (treq_tile_x),
    .treq_tile_y     (treq_tile_y),
    .treq_block      (treq_block),
    .px_grant        (px_grant),
    .px_stop         (px_stop),
    .px_avail        (px_avail),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .px_block_x      (px_block_x),
    .px_block_y      (px_block_y),
    .px_span_err     (px_span_err)
  );

  // SETTINGS
  int eye = 0;
  int strip = 0;
  int image = 0;
  int bands = 38;
  int latency = 24;
  int quiet = 200;                               // cycles from the release of rst_n to frame start
  int jitter = 8;
  int gap_percent = 5;
  int ready_percent = 90;
  int stop_percent = 10;
  int grant_percent = 60;
  logic [31:0] random_state = 32'h6A09_E667;

  // BENCH STATE
  longint cycle = 0;
  longint cycle_limit = 0;
  longint last_pixel_cycle = 0;
  bit running = 1'b0;
  bit finished = 1'b0;

  // TILE REQUESTS
  // The fabric returns the tiles in request order, each no earlier than its due cycle.
  int tile_x_queue [$];
  int tile_y_queue [$];
  int entry_queue [$];
  longint due_queue [$];
  longint last_due = 0;
  int requests = 0;

  function automatic void take_request();
    int expected_x;
    int expected_y;
    int expected_entry;
    int expected_block;
    longint due;
    if (!treq_ready)
      fail($sformatf("treq_valid with treq_ready low at the edge before, request %0d", requests));
    if (!walk_known[eye][strip])
      walk_advance(eye, strip);
    expected_x = walk_next_x[eye][strip];
    expected_y = walk_next_y[eye][strip];
    expected_entry = (expected_y % 8) * window_columns + expected_x % window_columns;
    expected_block = (walk_block[eye][strip] - 1) % 16;
    if (int'(treq_tile_x) != expected_x || int'(treq_tile_y) != expected_y || int'(treq_entry) != expected_entry
        || int'(treq_block) != expected_block)
      fail($sformatf("request %0d: tile (%0d, %0d) entry %0d block %0d, expected tile (%0d, %0d) entry %0d block %0d (band %0d column %0d)",
                     requests, treq_tile_x, treq_tile_y, treq_entry, treq_block, expected_x, expected_y, expected_entry,
                     expected_block, (walk_block[eye][strip] - 1) / COLUMNS, (walk_block[eye][strip] - 1) % COLUMNS));
    walk_known[eye][strip] = 1'b0;
    requests++;
    due = cycle + longint'(latency + random_range(random_state, 0, jitter));
    due = due < last_due ? last_due : due;
    last_due = due;
    tile_x_queue.push_back(expected_x);
    tile_y_queue.push_back(expected_y);
    entry_queue.push_back(expected_entry);
    due_queue.push_back(due);
  endfunction

  // FILLS
  int beat = 0;
  int beats_sent = 0;
  longint pair_cycle [4] = '{-100, -100, -100, -100};

  function automatic void drive_fill();
    int pair;
    fill_valid = 1'b0;
    if (due_queue.size() == 0 || due_queue[0] > cycle || random_range(random_state, 0, 99) < gap_percent)
      return;
    pair = beat % 4;
    if (cycle - pair_cycle[pair] < PAIR_SPACING)
      fail($sformatf("bench fill order: pair %0d again after %0d cycles", pair, cycle - pair_cycle[pair]));
    pair_cycle[pair] = cycle;
    fill_valid = 1'b1;
    fill_entry = 7'(entry_queue[0]);
    fill_beat = 5'(beat);
    fill_data = beat_data(image, tile_x_queue[0], tile_y_queue[0], beat);
    beats_sent++;
    beat++;
    if (beat == tile_beats) begin
      beat = 0;
      void'(tile_x_queue.pop_front());
      void'(tile_y_queue.pop_front());
      void'(entry_queue.pop_front());
      void'(due_queue.pop_front());
    end
  endfunction

  // VERTICES
  // Rows 0 and 1 go out interleaved, column by column, for two credits. Every later row takes one.
  bit sending = 1'b0;
  int next_row = 0;
  int send_column = 0;
  bit send_second = 1'b0;
  int credits = 0;
  int credits_returned = 0;
  int start_delay = 0;

  function automatic void drive_vertex();
    int row;
    vtx_valid = 1'b0;
    if (!sending) begin
      int needed = next_row == 0 ? 2 : 1;
      if (next_row >= MESH_ROWS || credits < needed || random_range(random_state, 0, 3) != 0)
        return;
      credits -= needed;
      sending = 1'b1;
      send_column = 0;
      send_second = 1'b0;
    end
    row = next_row + ((next_row == 0 && send_second) ? 1 : 0);
    vtx_valid = 1'b1;
    vtx_row = 5'(row);
    vtx_col = 5'(send_column);
    vtx_data = vertex_word(eye, row, send_column);
    if (next_row == 0 && !send_second) begin
      send_second = 1'b1;
      return;
    end
    send_second = 1'b0;
    send_column++;
    if (send_column == 32) begin
      sending = 1'b0;
      next_row += next_row == 0 ? 2 : 1;
    end
  endfunction

  // GRANT AND STOP
  // The bench follows the slice's own schedule: a grant or stop driven now is registered at the next edge
  // and acts in the cycle after it, so a pixel loaded then is seen two samples after the drive.
  bit streaming = 1'b0;
  int loaded = 0;
  int stop_left = 0;
  bit expect_next = 1'b0;
  bit expect_now = 1'b0;
  int grants = 0;

  function automatic void drive_grant();
    bit load;
    px_grant = 1'b0;
    if (stop_left > 0) begin
      stop_left--;
    end else if (random_range(random_state, 0, 99) < stop_percent) begin
      stop_left = random_range(random_state, 0, 3);
    end
    px_stop = stop_left > 0;
    if (!streaming && px_avail && random_range(random_state, 0, 99) < grant_percent) begin
      px_grant = 1'b1;
      streaming = 1'b1;
      loaded = 0;
      grants++;
    end
    load = streaming && !px_stop;
    if (load) begin
      loaded++;
      if (loaded == 64)
        streaming = 1'b0;
    end
    expect_now = expect_next;
    expect_next = load;
  endfunction

  // PIXELS
  int received = 0;
  int blocks_done = 0;
  int band_now = 0;
  int column_now = 0;
  bit black_now = 1'b0;

  function automatic void check_pixel();
    int offset;
    int x;
    int y;
    logic [31:0] expected;
    offset = received % 64;
    if (offset == 0) begin
      band_now = blocks_done / COLUMNS;
      column_now = blocks_done % COLUMNS;
      black_now = span_error(eye, strip, band_now, column_now);
      if (column_now == 0 && band_now % BANDS_PER_CELL == 0 && credits_returned < band_now / BANDS_PER_CELL)
        fail($sformatf("band %0d streams with %0d row credits returned", band_now, credits_returned));
    end
    x = STRIP_WIDTH * strip + 8 * column_now + offset % 8;
    y = 8 * band_now + offset / 8;
    if (int'(px_block_x) != COLUMNS * strip + column_now || int'(px_block_y) != band_now)
      fail($sformatf("pixel %0d: block (%0d, %0d), expected block (%0d, %0d)", received, px_block_x, px_block_y,
                     COLUMNS * strip + column_now, band_now));
    if (px_span_err !== black_now)
      fail($sformatf("pixel %0d of block (%0d, %0d): span error flag %b, expected %b", offset, px_block_x, px_block_y,
                     px_span_err, black_now));
    expected = black_now ? 32'h0 : expected_pixel(eye, x, y);
    if (px_data !== expected)
      fail($sformatf("pixel %0d at (%0d, %0d), block (%0d, %0d) offset %0d: %h, expected %h", received, x, y,
                     px_block_x, px_block_y, offset, px_data, expected));
    received++;
    last_pixel_cycle = cycle;
    if (offset == 63) begin
      blocks_done++;
      if (blocks_done % COLUMNS == 0 && (blocks_done / COLUMNS) % BANDS_PER_CELL == 0)
        $display("cycle %0d: band %0d done, %0d requests, %0d beats, %0d row credits", cycle, blocks_done / COLUMNS - 1,
                 requests, beats_sent, credits_returned);
    end
  endfunction

  // Credit k comes as the pixel pass starts band 12 k. The pass starts a block only with a packer buffer free
  // and runs a few footprints ahead of the reads, so at most three blocks before it can still be unsent.
  function automatic void take_credit();
    credits_returned++;
    credits++;
    if (credits_returned > next_row)
      fail($sformatf("row credit %0d with %0d rows sent", credits_returned, next_row));
    if (blocks_done < BANDS_PER_CELL * COLUMNS * credits_returned - 3)
      fail($sformatf("row credit %0d after only %0d blocks", credits_returned, blocks_done));
  endfunction

  // CYCLE
  // Outputs are sampled and inputs driven at falling edges, where the outputs are settled.
  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles, %0d pixels of %0d", cycle, received, 64 * COLUMNS * bands));
    if (running && cycle - last_pixel_cycle > PROGRESS_LIMIT)
      fail($sformatf("no pixel for %0d cycles, %0d pixels, %0d requests, %0d tiles waiting", cycle - last_pixel_cycle,
                     received, requests, due_queue.size()));
    if (!running) begin
      if (rst_n && (treq_valid || px_avail || px_valid || vtx_credit))
        fail($sformatf("outputs active before frame start: treq_valid %b px_avail %b px_valid %b vtx_credit %b",
                       treq_valid, px_avail, px_valid, vtx_credit));
    end else if (!finished) begin
      if (treq_valid)
        take_request();
      if (vtx_credit)
        take_credit();
      if (px_valid !== expect_now)
        fail($sformatf("px_valid %b, expected %b after %0d grants, pixel %0d", px_valid, expect_now, grants, received));
      if (px_valid)
        check_pixel();
      if (received == 64 * COLUMNS * bands)
        finished = 1'b1;
      treq_ready = random_range(random_state, 0, 99) < ready_percent;
      drive_fill();
      if (start_delay > 0)
        start_delay--;
      else
        drive_vertex();
      drive_grant();
    end
  end

  // MAIN
  initial begin
    string name;
    int seed;
    init_weights();
    init_images();
    set_entries(skoll_pkg::TILE_ENTRIES);
    if (!$value$plusargs("test=%s", name))
      name = "lens";
    test_name = name;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 32'(seed) * 32'h9E37_79B9;
    void'($value$plusargs("strip=%d", strip));
    void'($value$plusargs("bands=%d", bands));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("quiet=%d", quiet));
    case (name)
      "lens": begin
        eye = 0;
        image = 0;
        build_mesh(eye, MESH_LENS);
      end
      // The 1.1x mesh, shifted 84 lines down, puts the first blocks of each band on entries that the last blocks
      // of the band before still hold, and the complement image gives a reused entry the complement of its words.
      "alias": begin
        eye = 1;
        image = 3;
        add_image(image, image_base[image], image_seed[image], 1'b1);
        build_mesh(eye, MESH_ALIAS);
      end
      default: fail($sformatf("no test named %s", name));
    endcase
    frame_image[eye] = image;
    slice_id = {1'(eye), 2'(strip)};
    cycle_limit = longint'(bands) * COLUMNS * 64 * 4 * 11 / 10 + 20000;
    $display("test %s: eye %0d strip %0d, %0d bands, %0d tile entries, fabric latency %0d, clk %0.3f ns", name, eye, strip,
             bands, entries, latency, period_ns);

    // reset, and quiet outputs until frame start
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (quiet) @(negedge clk);

    walk_restart();
    vtx_frame_start = 1'b1;
    @(negedge clk);
    vtx_frame_start = 1'b0;
    running = 1'b1;
    credits = 3;
    start_delay = 2;
    last_pixel_cycle = cycle;
    wait (finished);
    $display("checked %0d pixels, %0d tile requests, %0d beats, %0d row credits in %0d cycles", received, requests,
             beats_sent, credits_returned, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
