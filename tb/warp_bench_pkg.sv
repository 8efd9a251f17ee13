package warp_bench_pkg;

  // FRAME GEOMETRY
  localparam int WIDTH = 2880;
  localparam int HEIGHT = 2880;
  localparam int CELL = 96;
  localparam int STRIP_WIDTH = 720;
  localparam int COLUMNS = 90;                 // block columns in a strip
  localparam int BLOCKS_PER_BAND = 360;        // blocks of one eye in a band
  localparam int PIXELS_PER_BAND = 23040;      // pixels of one eye in a band
  localparam int BOX_MARGIN = 4;
  localparam int COORD_MAX = 524287;
  localparam int COORD_MIN = -524288;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_BASE_L_LO = 12'h010;
  localparam logic [11:0] REG_BASE_L_HI = 12'h014;
  localparam logic [11:0] REG_BASE_R_LO = 12'h018;
  localparam logic [11:0] REG_BASE_R_HI = 12'h01C;
  localparam logic [11:0] REG_MESH_ADDR = 12'h020;
  localparam logic [11:0] REG_MESH_DATA0 = 12'h024;
  localparam logic [11:0] REG_MESH_DATA1 = 12'h028;
  localparam logic [11:0] REG_MESH_DATA2 = 12'h02C;
  localparam logic [11:0] REG_MESH_DATA3 = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5357_0001;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_DRAIN = 32'h0000_0002;
  localparam logic [31:0] STATUS_MESH_ERR = 32'h0000_0100;
  localparam logic [31:0] STATUS_SPAN_ERR = 32'h0000_0200;

  // MESH KINDS
  localparam int MESH_IDENTITY = 0;
  localparam int MESH_LENS = 1;
  localparam int MESH_ALIAS = 2;
  localparam int MESH_SPAN = 3;
  localparam int MESH_BORDER = 4;
  localparam int MESH_STAGED = 5;

  // PIXEL READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // TILE GEOMETRY, FROM CONFIG
  int entries = 0;
  int pairs = 0;
  int tile_width = 0;
  int tile_beats = 0;
  int window_columns = 0;

  // MESH, [eye][vertex row][vertex column][red x, red y, green x, green y, blue x, blue y]
  // Loops over the mesh run to variables, so that the simulator does not unroll them at every call.
  int mesh [2][32][32][6];
  int mesh_size = 32;
  int mesh_used = 31;
  int channel_count = 3;
  int corner_count = 4;
  int coordinate_count = 6;

  // SOURCE IMAGES
  localparam int IMAGES = 8;
  localparam longint IMAGE_BYTES = 64'd33177600;
  longint image_base [IMAGES];
  int image_seed [IMAGES];
  bit image_complement [IMAGES];

  // MESH IN THE DESIGN
  // The words that the bench has stored at the vertices of the design's mesh memory, which rst_n leaves as they
  // are. A cell is held when its four stored vertices match the bench's mesh at frame start, and a frame that
  // reads any other cell fails, since the design would then work from vertices that the bench never loaded.
  logic [119:0] stored_word [2][32][32];
  bit stored [2][32][32];
  bit cell_held [2][32][32];
  bit cell_watch = 1'b0;

  // FRAME STATE
  bit frame_running = 1'b0;
  int frame_image [2] = '{0, 1};
  int weights [64][4];
  string test_name = "";

  function automatic void fail(string why);
    $display("BENCH FAIL [%s] at %0.3f ns: %s", test_name, $realtime, why);
    $finish;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(ref logic [31:0] state, input int low, input int high);
    logic [31:0] value;
    value = next_random(state);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  // CONFIGURATION
  function automatic void set_entries(int value);
    entries = value;
    pairs = 128 / value;
    tile_width = 8 * pairs;
    tile_beats = 8 * pairs;
    window_columns = value / 8;
  endfunction

  // Catmull-Rom weights from the cubic polynomials, in units of 1/4096 before the rounding.
  function automatic int round_quotient(int numerator);
    if (numerator >= 0)
      return (numerator + 2048) / 4096;
    return -((-numerator + 2048) / 4096);
  endfunction

  function automatic void init_weights();
    for (int phase = 0; phase < 64; phase++) begin
      int f = phase;
      int w0 = round_quotient(-f * f * f + 128 * f * f - 4096 * f);
      int w2 = round_quotient(-3 * f * f * f + 256 * f * f + 4096 * f);
      int w3 = round_quotient(f * f * f - 64 * f * f);
      weights[phase][0] = w0;
      weights[phase][1] = 128 - w0 - w2 - w3;
      weights[phase][2] = w2;
      weights[phase][3] = w3;
    end
  endfunction

  // IMAGES
  function automatic void add_image(int index, longint base, int seed, bit complement);
    image_base[index] = base;
    image_seed[index] = seed;
    image_complement[index] = complement;
  endfunction

  function automatic void init_images();
    for (int index = 0; index < IMAGES; index++) begin
      longint high = (index % 2 == 1) ? 64'hC3_0000_0000 : 64'h5A_0000_0000;
      add_image(index, high + 64'(index) * 64'h0400_0000 + 64'h12_3460, 17 + 101 * index, 1'b0);
    end
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  // A complement image flips every 128 x 64 window against its neighbours, so that a directory entry that is
  // reused for the next tile of its class gets the complement of the old words. The hash still changes
  // every 256 x 128 pixels, so that no two far tiles hold the same data.
  function automatic logic [29:0] source_pixel(int image, int x, int y);
    logic [31:0] value;
    bit flip;
    flip = 1'b0;
    if (image_complement[image]) begin
      flip = ((x / 128) + (y / 64)) % 2 == 1;
      value = mix(32'(image_seed[image]) ^ mix(32'(x / 256) << 16 ^ 32'(y / 128)) ^ mix(32'(x % 128) << 16 ^ 32'(y % 64)));
    end else begin
      value = mix(32'(image_seed[image]) ^ mix(32'(x) << 16 ^ 32'(y)));
    end
    return flip ? ~value[29:0] : value[29:0];
  endfunction

  function automatic int find_image(longint address);
    for (int index = 0; index < IMAGES; index++)
      if (address >= image_base[index] && address < image_base[index] + IMAGE_BYTES)
        return index;
    return -1;
  endfunction

  // Beat k of tile (tile_x, tile_y): row (k mod 4) + 4 (k div 4P), word pair (k div 4) mod P.
  function automatic logic [255:0] beat_data(int image, int tile_x, int tile_y, int beat);
    logic [255:0] data;
    int row;
    int pair;
    int x0;
    int y;
    data = '0;
    row = (beat % 4) + 4 * (beat / (4 * pairs));
    pair = (beat / 4) % pairs;
    x0 = tile_x * tile_width + 8 * pair;
    y = tile_y * 8 + row;
    for (int index = 0; index < 8; index++)
      data[128 * (index / 4) + 30 * (index % 4) +: 30] = source_pixel(image, x0 + index, y);
    return data;
  endfunction

  // MESH INTERPOLATION
  // The weight is 65536 u / 96 rounded up, so that identity and integer-scale meshes give exact coordinates.
  function automatic int cell_weight(int offset);
    return (2048 * offset + 2) / 3;
  endfunction

  function automatic int lerp(int start, int finish, int weight);
    longint difference;
    difference = longint'(finish) - longint'(start);
    return start + int'((difference * longint'(weight)) >>> 16);
  endfunction

  function automatic int source_coordinate(int eye, int coordinate, int x, int y);
    int cell_x = x / CELL;
    int cell_y = y / CELL;
    int weight_u = cell_weight(x % CELL);
    int weight_v = cell_weight(y % CELL);
    int left = lerp(mesh[eye][cell_y][cell_x][coordinate], mesh[eye][cell_y + 1][cell_x][coordinate], weight_v);
    int right = lerp(mesh[eye][cell_y][cell_x + 1][coordinate], mesh[eye][cell_y + 1][cell_x + 1][coordinate], weight_v);
    int value = lerp(left, right, weight_u);
    if (cell_watch && frame_running && !cell_held[eye][cell_y][cell_x])
      fail($sformatf("eye %0d reads mesh cell (%0d, %0d) for pixel (%0d, %0d), and the bench did not load all four of its vertices",
                     eye, cell_x, cell_y, x, y));
    if (value > COORD_MAX || value < COORD_MIN)
      fail($sformatf("bench mesh of eye %0d gives coordinate %0d out of 20 bits at (%0d, %0d)", eye, value, x, y));
    return value;
  endfunction

  // FILTER
  function automatic int filter_channel(int image, int channel, int sx, int sy);
    int ix = sx >>> 6;
    int iy = sy >>> 6;
    int fx = sx & 63;
    int fy = sy & 63;
    int total = 0;
    for (int i = 0; i < 4; i++) begin
      int row = clamp(iy - 1 + i, 0, HEIGHT - 1);
      int horizontal = 0;
      for (int j = 0; j < 4; j++) begin
        int column = clamp(ix - 1 + j, 0, WIDTH - 1);
        logic [29:0] pixel = source_pixel(image, column, row);
        horizontal += weights[fx][j] * int'(pixel[10 * channel +: 10]);
      end
      total += weights[fy][i] * horizontal;
    end
    return clamp((total + 8192) >>> 14, 0, 1023);
  endfunction

  function automatic logic [31:0] expected_pixel(int eye, int x, int y);
    logic [31:0] pixel;
    pixel = '0;
    for (int channel = 0; channel < 3; channel++) begin
      int sx = source_coordinate(eye, 2 * channel, x, y);
      int sy = source_coordinate(eye, 2 * channel + 1, x, y);
      pixel[10 * channel +: 10] = 10'(filter_channel(frame_image[eye], channel, sx, sy));
    end
    return pixel;
  endfunction

  // BLOCK BOX AND SPAN LIMIT
  function automatic void block_box(int eye, int strip, int band, int column,
                                    output int x_low, output int x_high, output int y_low, output int y_high);
    int x0 = STRIP_WIDTH * strip + 8 * column;
    int y0 = 8 * band;
    int low;
    int high;
    x_low = WIDTH;
    x_high = 0;
    y_low = HEIGHT;
    y_high = 0;
    for (int channel = 0; channel < channel_count; channel++) begin
      int min_x = COORD_MAX;
      int max_x = COORD_MIN;
      int min_y = COORD_MAX;
      int max_y = COORD_MIN;
      for (int corner = 0; corner < corner_count; corner++) begin
        int x = x0 + 7 * (corner % 2);
        int y = y0 + 7 * (corner / 2);
        int sx = source_coordinate(eye, 2 * channel, x, y);
        int sy = source_coordinate(eye, 2 * channel + 1, x, y);
        min_x = sx < min_x ? sx : min_x;
        max_x = sx > max_x ? sx : max_x;
        min_y = sy < min_y ? sy : min_y;
        max_y = sy > max_y ? sy : max_y;
      end
      low = clamp(((min_x - BOX_MARGIN) >>> 6) - 1, 0, WIDTH - 4);
      high = clamp(((max_x + BOX_MARGIN) >>> 6) - 1, 0, WIDTH - 4) + 3;
      x_low = low < x_low ? low : x_low;
      x_high = high > x_high ? high : x_high;
      low = clamp(((min_y - BOX_MARGIN) >>> 6) - 1, 0, HEIGHT - 4);
      high = clamp(((max_y + BOX_MARGIN) >>> 6) - 1, 0, HEIGHT - 4) + 3;
      y_low = low < y_low ? low : y_low;
      y_high = high > y_high ? high : y_high;
    end
  endfunction

  // Tile columns and rows of a block's box.
  function automatic int box_columns(int eye, int strip, int band, int column);
    int x_low;
    int x_high;
    int y_low;
    int y_high;
    block_box(eye, strip, band, column, x_low, x_high, y_low, y_high);
    return x_high / tile_width - x_low / tile_width + 1;
  endfunction

  function automatic bit span_error(int eye, int strip, int band, int column);
    int x_low;
    int x_high;
    int y_low;
    int y_high;
    block_box(eye, strip, band, column, x_low, x_high, y_low, y_high);
    return (x_high / tile_width - x_low / tile_width + 1 > window_columns) || (y_high / 8 - y_low / 8 + 1 > 8);
  endfunction

  // Whether the footprint of one channel of output pixel (x, y) reads tile (tile_x, tile_y).
  function automatic bit footprint_covers(int eye, int channel, int x, int y, int tile_x, int tile_y);
    int xs = clamp((source_coordinate(eye, 2 * channel, x, y) >>> 6) - 1, 0, WIDTH - 4);
    int ys = clamp((source_coordinate(eye, 2 * channel + 1, x, y) >>> 6) - 1, 0, HEIGHT - 4);
    return tile_x >= xs / tile_width && tile_x <= (xs + 3) / tile_width && tile_y >= ys / 8 && tile_y <= (ys + 3) / 8;
  endfunction

  // Whether any footprint of any channel of a block reads tile (tile_x, tile_y).
  function automatic bit footprint_reads(int eye, int strip, int band, int column, int tile_x, int tile_y);
    for (int pixel = 0; pixel < 64; pixel++) begin
      int x = STRIP_WIDTH * strip + 8 * column + pixel % 8;
      int y = 8 * band + pixel / 8;
      for (int channel = 0; channel < channel_count; channel++)
        if (footprint_covers(eye, channel, x, y, tile_x, tile_y))
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // Whether some pixel of a block reads tile (tile_x, tile_y) through the footprint of one channel and of no other.
  function automatic bit footprint_alone(int eye, int strip, int band, int column, int lead, int tile_x, int tile_y);
    for (int pixel = 0; pixel < 64; pixel++) begin
      int x = STRIP_WIDTH * strip + 8 * column + pixel % 8;
      int y = 8 * band + pixel / 8;
      bit others = 1'b0;
      for (int channel = 0; channel < channel_count; channel++)
        if (channel != lead && footprint_covers(eye, channel, x, y, tile_x, tile_y))
          others = 1'b1;
      if (!others && footprint_covers(eye, lead, x, y, tile_x, tile_y))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint tile_address(int image, int tile_x, int tile_y);
    return image_base[image] + longint'((360 / pairs) * tile_y + tile_x) * longint'(256 * pairs);
  endfunction

  // DIRECTORY WALK
  // A slice's tile requests follow from its boxes alone. A tile whose entry took it since frame start is a hit,
  // and any other tile takes its entry and is requested once, in the raster order of the box. The fabric model
  // checks each request against the next request of the eye's four slices. Two slices that expect the same tile
  // next cannot be told apart, so the check of that eye stops there.
  int walk_tag [2][4][128];
  int walk_block [2][4];
  bit walk_open [2][4];
  int walk_x [2][4];
  int walk_y [2][4];
  int walk_x_low [2][4];
  int walk_x_high [2][4];
  int walk_y_high [2][4];
  bit walk_known [2][4];
  int walk_next_x [2][4];
  int walk_next_y [2][4];
  bit walk_on [2] = '{1'b0, 1'b0};
  int walk_checked [2] = '{0, 0};

  function automatic void walk_restart();
    for (int eye = 0; eye < 2; eye++) begin
      for (int strip = 0; strip < 4; strip++) begin
        for (int entry = 0; entry < 128; entry++)
          walk_tag[eye][strip][entry] = -1;
        walk_block[eye][strip] = 0;
        walk_open[eye][strip] = 1'b0;
        walk_known[eye][strip] = 1'b0;
      end
      walk_on[eye] = 1'b1;
      walk_checked[eye] = 0;
    end
  endfunction

  function automatic void walk_advance(int eye, int strip);
    int x_low;
    int x_high;
    int y_low;
    int y_high;
    int tile_x;
    int tile_y;
    int entry;
    forever begin
      if (!walk_open[eye][strip]) begin
        int block = walk_block[eye][strip];
        walk_block[eye][strip]++;
        block_box(eye, strip, block / COLUMNS, block % COLUMNS, x_low, x_high, y_low, y_high);
        if (x_high / tile_width - x_low / tile_width + 1 > window_columns || y_high / 8 - y_low / 8 + 1 > 8)
          continue;
        walk_x_low[eye][strip] = x_low / tile_width;
        walk_x_high[eye][strip] = x_high / tile_width;
        walk_y_high[eye][strip] = y_high / 8;
        walk_x[eye][strip] = x_low / tile_width;
        walk_y[eye][strip] = y_low / 8;
        walk_open[eye][strip] = 1'b1;
      end
      tile_x = walk_x[eye][strip];
      tile_y = walk_y[eye][strip];
      if (tile_x == walk_x_high[eye][strip]) begin
        walk_x[eye][strip] = walk_x_low[eye][strip];
        walk_y[eye][strip]++;
        if (tile_y == walk_y_high[eye][strip])
          walk_open[eye][strip] = 1'b0;
      end else begin
        walk_x[eye][strip]++;
      end
      entry = (tile_y % 8) * window_columns + tile_x % window_columns;
      if (walk_tag[eye][strip][entry] != 512 * tile_y + tile_x) begin
        walk_tag[eye][strip][entry] = 512 * tile_y + tile_x;
        walk_next_x[eye][strip] = tile_x;
        walk_next_y[eye][strip] = tile_y;
        walk_known[eye][strip] = 1'b1;
        return;
      end
    end
  endfunction

  function automatic void walk_check(int eye, int tile_x, int tile_y);
    int match_count;
    int found;
    string expected;
    if (!walk_on[eye])
      return;
    match_count = 0;
    found = -1;
    expected = "";
    for (int strip = 0; strip < 4; strip++) begin
      if (!walk_known[eye][strip])
        walk_advance(eye, strip);
      if (walk_next_x[eye][strip] == tile_x && walk_next_y[eye][strip] == tile_y) begin
        match_count++;
        found = strip;
      end
    end
    if (match_count == 0) begin
      for (int strip = 0; strip < 4; strip++)
        expected = {expected, $sformatf(" (%0d, %0d)", walk_next_x[eye][strip], walk_next_y[eye][strip])};
      fail($sformatf("eye %0d requests tile (%0d, %0d) after %0d checked requests, the four slices expect%s next",
                     eye, tile_x, tile_y, walk_checked[eye], expected));
    end
    if (match_count > 1) begin
      $display("eye %0d: two slices expect tile (%0d, %0d) next, request order checked for %0d requests", eye, tile_x, tile_y,
               walk_checked[eye]);
      walk_on[eye] = 1'b0;
      return;
    end
    walk_known[eye][found] = 1'b0;
    walk_checked[eye]++;
  endfunction

  // MESH BUILDERS
  function automatic int fixed(real pixels);
    int value;
    value = $rtoi($floor(pixels * 64.0 + 0.5));
    return clamp(value, COORD_MIN, COORD_MAX);
  endfunction

  // Radial distortion about a centre that sits 36 pixels towards the nose, with red 0.4% smaller and blue 0.4%
  // larger than green. It keeps the first bands inside the source and needs about 0.8 beats a cycle.
  function automatic void lens_vertex(int eye, int row, int column, ref real pixels [6]);
    real centre_x = eye == 0 ? 1476.0 : 1404.0;
    real centre_y = 1440.0;
    real dx = (96.0 * column - centre_x) / 1440.0;
    real dy = (96.0 * row - centre_y) / 1440.0;
    real factor = 1.0 - 0.06 * (dx * dx + dy * dy);
    real scale;
    for (int channel = 0; channel < channel_count; channel++) begin
      scale = 0.996 + 0.004 * channel;
      pixels[2 * channel] = centre_x + dx * 1440.0 * factor * scale;
      pixels[2 * channel + 1] = centre_y + dy * 1440.0 * factor * scale;
    end
  endfunction

  // Blue rises two lines for every output line and starts 24 to 74 lines below red, so its box takes more than
  // eight tile rows in some blocks of band 0 only, in the first cells of all four strips.
  function automatic real span_offset(int column);
    real offset;
    offset = 24.0;
    if (column == 1 || column == 2 || column == 16)
      offset = 70.0;
    if (column == 8)
      offset = 66.0;
    if (column == 9)
      offset = 62.0;
    if (column == 24)
      offset = 74.0;
    return offset;
  endfunction

  function automatic void mesh_vertex(int eye, int kind, int row, int column, ref real pixels [6]);
    real x = 96.0 * column;
    real y = 96.0 * row;
    real edge_x = column == 0 ? -8100.0 : (column == 26 || column == 30) ? 8150.0 : 1.3 * x - 150.0;
    real edge_y = 2885.3 - 1.02 * y;
    real staged_x = eye == 0 ? 1000.3 : 1700.8;
    real blue_y = span_offset(column) - 2.0 * y;
    case (kind)
      MESH_IDENTITY:
        pixels = '{x, y, x, y, x, y};
      MESH_LENS:
        lens_vertex(eye, row, column, pixels);
      MESH_ALIAS:
        pixels = '{1.1 * x, 84.0 + 1.1 * y, 1.1 * x + 0.3, 84.2 + 1.1 * y, 1.1 * x - 0.3, 83.8 + 1.1 * y};
      MESH_SPAN:
        pixels = '{x, y, x, y, x + 0.25, blue_y};
      MESH_BORDER:
        pixels = '{edge_x, edge_y, edge_x + 0.4, edge_y - 0.2, edge_x - 0.7, edge_y + 0.3};
      default:
        // only blue y changes from vertex to vertex, so a vertex needs one data word after the first
        pixels = '{staged_x, 320.45, staged_x + 1.5, 321.1, staged_x - 0.9, 318.0 + y / 8.0 + 0.55 * column};
    endcase
  endfunction

  function automatic void build_mesh(int eye, int kind);
    real pixels [6];
    for (int row = 0; row < mesh_size; row++) begin
      for (int column = 0; column < mesh_size; column++) begin
        mesh_vertex(eye, kind, row, column, pixels);
        for (int coordinate = 0; coordinate < coordinate_count; coordinate++)
          mesh[eye][row][column][coordinate] = fixed(pixels[coordinate]);
      end
    end
  endfunction

  function automatic logic [119:0] vertex_word(int eye, int row, int column);
    logic [119:0] word;
    for (int coordinate = 0; coordinate < 6; coordinate++)
      word[20 * coordinate +: 20] = 20'(mesh[eye][row][column][coordinate]);
    return word;
  endfunction

  function automatic void forget_mesh();
    for (int eye = 0; eye < 2; eye++)
      for (int row = 0; row < mesh_size; row++)
        for (int column = 0; column < mesh_size; column++)
          stored[eye][row][column] = 1'b0;
  endfunction

  function automatic void store_vertex(int eye, int row, int column, logic [119:0] word);
    stored_word[eye][row][column] = word;
    stored[eye][row][column] = 1'b1;
  endfunction

  function automatic bit vertex_held(int eye, int row, int column);
    return stored[eye][row][column] && stored_word[eye][row][column] == vertex_word(eye, row, column);
  endfunction

  function automatic void hold_cells();
    bit held [32][32];
    for (int eye = 0; eye < 2; eye++) begin
      for (int row = 0; row < mesh_size; row++)
        for (int column = 0; column < mesh_size; column++)
          held[row][column] = vertex_held(eye, row, column);
      for (int row = 0; row < mesh_size; row++)
        for (int column = 0; column < mesh_size; column++)
          cell_held[eye][row][column] = row < mesh_size - 1 && column < mesh_size - 1 && held[row][column]
                                        && held[row][column + 1] && held[row + 1][column] && held[row + 1][column + 1];
    end
    cell_watch = 1'b1;
  endfunction

endpackage
