module pixel_sink #(
  parameter int EYE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [31:0] data,
  input  logic [8:0]  block_x,
  input  logic [8:0]  block_y
);
  import warp_bench_pkg::*;

  localparam int STALLS = 64;
  localparam int PATIENCE = 8000;

  // SETTINGS
  int mode = READY_ALWAYS;
  int ready_percent = 70;
  logic [31:0] random_state = 32'h9E37_79B9;

  // STALL SCHEDULE
  int stall_pixel [STALLS];
  int stall_length [STALLS];
  int stall_count = 0;
  int stall_next = 0;
  int stall_left = 0;

  // PROGRESS
  int received = 0;
  int target = 0;
  real first_time = 0.0;
  real band_time = 0.0;
  int idle = 0;
  int grace = 0;
  bit held = 1'b0;
  logic [49:0] held_value = '0;
  longint gaps [4] = '{0, 0, 0, 0};
  int span_blocks = 0;                // span error blocks below the target
  int watch_pixel = -1;
  real watch_time = 0.0;

  // VALUE CHECKS, BY BAND
  bit value_band [360] = '{default: 1'b1};
  longint values_checked = 0;

  // EXPECTED BLOCK
  int block_index = -1;
  int block_strip = 0;
  int block_band = 0;
  int block_column = 0;
  bit block_black = 1'b0;

  initial ready = 1'b0;

  function automatic void configure(int new_mode, int new_ready_percent, logic [31:0] seed);
    mode = new_mode;
    ready_percent = new_ready_percent;
    random_state = seed | 32'h1;
  endfunction

  function automatic void expect_pixels(int count);
    target = count;
  endfunction

  // The k-th stall holds ready low for its length once pixel offset - 1 of its block has been taken, so the
  // port holds the pixel at that offset for the whole stall.
  function automatic void add_stall(int block, int offset, int length);
    if (stall_count == STALLS)
      fail("more than 64 stalls");
    stall_pixel[stall_count] = 64 * block + offset - 1;
    stall_length[stall_count] = length;
    stall_count++;
  endfunction

  function automatic void restart();
    received = 0;
    span_blocks = 0;
    first_time = 0.0;
    band_time = 0.0;
    idle = 0;
    held = 1'b0;
    block_index = -1;
    stall_next = 0;
    stall_left = 0;
  endfunction

  function automatic bit reached();
    return received >= target;
  endfunction

  function automatic void locate(int block);
    int rest;
    block_index = block;
    block_band = block / BLOCKS_PER_BAND;
    rest = block % BLOCKS_PER_BAND;
    block_column = rest / 4;
    block_strip = rest % 4;
    block_black = span_error(EYE, block_strip, block_band, block_column);
    if (block_black && block < target / 64)
      span_blocks++;
  endfunction

  function automatic void check_pixel();
    int offset;
    int x;
    int y;
    logic [31:0] expected;
    if (received / 64 != block_index)
      locate(received / 64);
    offset = received % 64;
    x = STRIP_WIDTH * block_strip + 8 * block_column + offset % 8;
    y = 8 * block_band + offset / 8;
    if (int'(block_x) != COLUMNS * block_strip + block_column || int'(block_y) != block_band)
      fail($sformatf("eye %0d pixel %0d: block (%0d, %0d), expected block (%0d, %0d) of strip %0d",
                     EYE, received, block_x, block_y, COLUMNS * block_strip + block_column, block_band, block_strip));
    if (value_band[block_band]) begin
      expected = block_black ? 32'h0 : expected_pixel(EYE, x, y);
      if (data !== expected)
        fail($sformatf("eye %0d pixel %0d at (%0d, %0d), block (%0d, %0d) offset %0d%0s: %h, expected %h",
                       EYE, received, x, y, block_x, block_y, offset, block_black ? " (span error)" : "", data, expected));
      values_checked++;
    end
    if (received == watch_pixel)
      watch_time = $realtime;
    received++;
    if (received == 1)
      first_time = $realtime;
    if (received == PIXELS_PER_BAND)
      band_time = $realtime;
  endfunction

  always @(negedge rst_n) begin
    restart();
    grace = 8;
  end

  // The sink drives ready and samples the port at the falling edge, where the design's outputs are settled.
  always @(negedge clk) begin
    if (grace > 0)
      grace--;

    // the pixel held since the last edge
    if (held && rst_n && grace == 0 && (!valid || {data, block_x, block_y} !== held_value))
      fail($sformatf("eye %0d changed or dropped pixel %0d while ready was low", EYE, received));

    // ready for the coming edge
    if (stall_left > 0) begin
      ready = 1'b0;
      stall_left--;
    end else if (mode == READY_ALWAYS || (mode == READY_STALLS && stall_next < stall_count)) begin
      ready = 1'b1;
    end else begin
      ready = random_range(random_state, 1, 100) <= ready_percent;
    end
    held = valid && !ready;
    held_value = {data, block_x, block_y};

    // transfer at the coming edge
    if (valid && rst_n && grace == 0 && !frame_running)
      fail($sformatf("eye %0d shows a pixel while no frame runs", EYE));
    if (valid && ready && rst_n && grace == 0) begin
      check_pixel();
      idle = 0;
      if (stall_next < stall_count && received - 1 == stall_pixel[stall_next]) begin
        stall_left = stall_length[stall_next];
        stall_next++;
      end
    end

    // gaps and progress
    if (ready && !valid && frame_running && rst_n && received < target) begin
      gaps[(received / 64) % 4]++;
      idle++;
      if (idle > PATIENCE)
        fail($sformatf("eye %0d gave no pixel for %0d ready cycles after pixel %0d", EYE, PATIENCE, received));
    end
  end

endmodule
