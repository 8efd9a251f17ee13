// Tile cache: slot control, fill registers and the eight tile banks.
module warp_tile_cache #(
  parameter int TILE_ENTRIES = 64,
  localparam int ENTRY_BITS = (TILE_ENTRIES == 32) ? 5 : (TILE_ENTRIES == 64) ? 6 : 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,

  input  logic         fill_valid,         // slice pins
  input  logic [6:0]   fill_entry,
  input  logic [4:0]   fill_beat,
  input  logic [255:0] fill_data,
  output logic         fill_done,
  output logic [ENTRY_BITS-1:0] fill_done_entry,

  input  logic         fp_valid,
  output logic         fp_ready,
  input  logic [11:0]  fp_xs_r,
  input  logic [11:0]  fp_xs_g,
  input  logic [11:0]  fp_xs_b,
  input  logic [11:0]  fp_ys_r,
  input  logic [11:0]  fp_ys_g,
  input  logic [11:0]  fp_ys_b,
  input  logic [7:0]   fp_colsel_r,
  input  logic [7:0]   fp_colsel_g,
  input  logic [7:0]   fp_colsel_b,
  input  logic [7:0]   fp_rowsel_r,
  input  logic [7:0]   fp_rowsel_g,
  input  logic [7:0]   fp_rowsel_b,
  input  logic [5:0]   fp_fx_r,
  input  logic [5:0]   fp_fx_g,
  input  logic [5:0]   fp_fx_b,
  input  logic [5:0]   fp_fy_r,
  input  logic [5:0]   fp_fy_g,
  input  logic [5:0]   fp_fy_b,
  input  logic [5:0]   fp_pixel,
  input  logic         fp_black,

  input  logic         block_walked,
  input  logic         block_filled,
  input  logic [TILE_ENTRIES-1:0] entry_valid,
  output logic         block_release,

  input  logic         pk_free,
  output logic         pk_reserve,

  output logic         rd_valid,           // one channel of one pixel, for the crossbar
  output logic [319:0] rd_words,
  output logic [2:0]   rd_xs,
  output logic [1:0]   rd_ys,
  output logic [7:0]   rd_colsel,
  output logic [7:0]   rd_rowsel,
  output logic [5:0]   rd_fx,
  output logic [5:0]   rd_fy,
  output logic [9:0]   rd_tag
);

  localparam int PAIR_BITS = 7 - ENTRY_BITS;       // log2 of the word pairs in a tile row
  localparam int LAST_BEAT = 1024 / TILE_ENTRIES - 1;
  localparam int COL_BITS = ENTRY_BITS - 3;
  localparam int COL_LOW = 3 + PAIR_BITS;          // log2 of the tile width

  // Fields of one channel's footprint that the slot keeps
  typedef struct packed {
    logic [6:0] xs;
    logic [5:0] ys;
    logic [7:0] colsel;
    logic [7:0] rowsel;
    logic [5:0] fx;
    logic [5:0] fy;
  } channel_t;

  // Entry rows and columns under one channel's footprint
  typedef struct packed {
    logic [2:0]          row_top;
    logic [2:0]          row_bottom;
    logic [COL_BITS-1:0] col_left;
    logic [COL_BITS-1:0] col_right;
  } tiles_t;

  typedef struct packed {
    logic [1:0] channel;
    logic [5:0] pixel;
    logic       black;
    channel_t   fields;
  } read_t;

  // SLOT PHASE
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // TILE LOOKUP
  // The second word column is in the next tile when the first is the last word of its tile row.
  function automatic tiles_t footprint_tiles(logic [6:0] xs, logic [5:0] ys);
    footprint_tiles.row_top = ys[5:3];
    footprint_tiles.row_bottom = ys[5:3] + {2'd0, (ys[2:0] > 3'd4)};
    footprint_tiles.col_left = xs[6:COL_LOW];
    footprint_tiles.col_right = xs[6:COL_LOW] + COL_BITS'((xs[1:0] != 2'd0) && (&xs[COL_LOW-1:2]));
  endfunction

  logic   look_head;                 // head footprint seen a cycle ago
  logic   look_black;
  tiles_t look_tiles [3];
  logic   look_valid;
  logic   tiles_ready;

  // The entries under the head footprint are registered one cycle and looked up the next, so the
  // phase 3 decision takes a flag from a register. The head changes only at a phase 3 edge and an
  // entry turns valid only at a phase 1 edge, so a head present in phase 1 loses no slot.
  always_ff @(posedge clk) begin
    look_tiles[0] <= footprint_tiles(fp_xs_r[6:0], fp_ys_r[5:0]);
    look_tiles[1] <= footprint_tiles(fp_xs_g[6:0], fp_ys_g[5:0]);
    look_tiles[2] <= footprint_tiles(fp_xs_b[6:0], fp_ys_b[5:0]);
    look_black <= fp_black;
  end

  always_comb begin
    look_valid = 1'b1;
    for (int c = 0; c < 3; c++) begin
      look_valid &= entry_valid[{look_tiles[c].row_top, look_tiles[c].col_left}];
      look_valid &= entry_valid[{look_tiles[c].row_top, look_tiles[c].col_right}];
      look_valid &= entry_valid[{look_tiles[c].row_bottom, look_tiles[c].col_left}];
      look_valid &= entry_valid[{look_tiles[c].row_bottom, look_tiles[c].col_right}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      look_head <= 1'b0;
      tiles_ready <= 1'b0;
    end else begin
      look_head <= fp_valid;
      tiles_ready <= look_head && (look_black || look_valid);
    end
  end

  // ISSUE
  logic       issue;
  logic       issue_q;
  channel_t   head_red;
  channel_t   slot_green;
  channel_t   slot_blue;
  logic [5:0] slot_pixel;
  logic       slot_black;

  // The last pixel releases the box, so it waits until every tile of the box is valid, also
  // one that no footprint reads: its fill could otherwise land in an entry taken over again.
  assign issue = fp_valid && (phase == 2'd3) && !frame_start && block_walked && tiles_ready
                 && ((fp_pixel != 6'd0) || pk_free) && ((fp_pixel != 6'd63) || block_filled);
  assign fp_ready = issue;

  assign head_red = '{xs: fp_xs_r[6:0], ys: fp_ys_r[5:0], colsel: fp_colsel_r, rowsel: fp_rowsel_r, fx: fp_fx_r, fy: fp_fy_r};

  // The block is released as its last pixel issues, before the reads of that pixel. This is safe
  // because an entry taken over again is written only by a new fill, a request round trip later.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      issue_q <= 1'b0;
      block_release <= 1'b0;
      pk_reserve <= 1'b0;
    end else begin
      if (phase == 2'd3) begin
        issue_q <= issue;
      end
      block_release <= issue && (fp_pixel == 6'd63);
      pk_reserve <= issue && (fp_pixel == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_green <= '{xs: fp_xs_g[6:0], ys: fp_ys_g[5:0], colsel: fp_colsel_g, rowsel: fp_rowsel_g, fx: fp_fx_g, fy: fp_fy_g};
      slot_blue <= '{xs: fp_xs_b[6:0], ys: fp_ys_b[5:0], colsel: fp_colsel_b, rowsel: fp_rowsel_b, fx: fp_fx_b, fy: fp_fy_b};
      slot_pixel <= fp_pixel;
      slot_black <= fp_black;
    end
  end

  // READ ADDRESSES
  // Red is addressed in the issue cycle itself, green and blue from the slot register.
  logic       read_active;
  logic       read_next_valid;
  read_t      read_next;
  logic [3:0] col_part [2];
  logic [3:0] row_part [4];
  logic [7:0] read_addr [8];
  logic [7:0] read_enable;

  always_comb begin
    read_next.channel = 2'd0;
    read_next.pixel = slot_pixel;
    read_next.black = slot_black;
    read_next.fields = slot_green;
    read_active = issue_q;
    case (phase)
      2'd3: begin
        read_active = issue;
        read_next.pixel = fp_pixel;
        read_next.black = fp_black;
        read_next.fields = head_red;
      end
      2'd0: begin
        read_next.channel = 2'd1;
      end
      2'd1: begin
        read_next.channel = 2'd2;
        read_next.fields = slot_blue;
      end
      default: begin
        read_active = 1'b0;
      end
    endcase
  end

  assign read_next_valid = read_active && !frame_start;

  // Word column w0 = xs >> 2 sits in bank parity xs[2], and the next one may carry into the tile bits.
  assign col_part[1] = read_next.fields.xs[6:3];
  assign col_part[0] = read_next.fields.xs[6:3] + {3'd0, read_next.fields.xs[2]};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      row_part[q] = read_next.fields.ys[5:2] + {3'd0, (q[1:0] < read_next.fields.ys[1:0])};
    end
    for (int b = 0; b < 8; b++) begin
      read_addr[b] = {row_part[b / 2][3:1], col_part[b % 2], row_part[b / 2][0]};
      read_enable[b] = read_active && !read_next.black && ((read_next.fields.xs[1:0] != 2'd0) || (read_next.fields.xs[2] == b[0]));
    end
  end

  // FILL REGISTERS
  localparam logic [7:0] BEAT_MASK = 8'((2 << PAIR_BITS) - 1);

  logic [3:0]   fill_hit;
  logic [7:0]   beat_low;
  logic [7:0]   pin_addr;
  logic         pin_last;
  logic [3:0]   fill_pending;
  logic [239:0] fill_word [4];
  logic [7:0]   fill_addr [4];
  logic         fill_last [4];

  // Beat k gives the word pair (k div 4) mod P and the row bit k div 4P.
  assign beat_low = 8'(fill_beat[4:2]) & BEAT_MASK;
  assign pin_addr = (8'(fill_entry[ENTRY_BITS-1:0]) << (PAIR_BITS + 1)) | ((beat_low << 1) & BEAT_MASK) | (beat_low >> PAIR_BITS);
  assign pin_last = (fill_beat == 5'(LAST_BEAT));

  for (genvar q = 0; q < 4; q++) begin : gen_pair
    logic         gated_clk;
    logic [239:0] word_q;
    logic [7:0]   addr_q;
    logic         last_q;

    assign fill_hit[q] = fill_valid && (fill_beat[1:0] == 2'(q));

    clock_gate u_cg (
      .clk(clk),
      .enable(fill_hit[q]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= {fill_data[128 +: 120], fill_data[0 +: 120]};
      addr_q <= pin_addr;
      last_q <= pin_last;
    end

    assign fill_word[q] = word_q;
    assign fill_addr[q] = addr_q;
    assign fill_last[q] = last_q;
  end

  // A beat is written at the first fill slot after its capture, so it waits at most 4 cycles.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!rst_n) begin
        fill_pending[q] <= 1'b0;
      end else if (fill_hit[q]) begin
        fill_pending[q] <= 1'b1;
      end else if (phase == 2'd3) begin
        fill_pending[q] <= 1'b0;
      end
    end
  end

  // BANK REGISTERS
  logic [7:0]   bank_addr [8];
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [127:0] bank_rdata [8];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (phase == 2'd2) begin
        bank_addr[b] <= fill_hit[b / 2] ? pin_addr : fill_addr[b / 2];
      end else begin
        bank_addr[b] <= read_addr[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else if (phase == 2'd2) begin
        bank_ce[b] <= fill_hit[b / 2] || fill_pending[b / 2];
        bank_we[b] <= fill_hit[b / 2] || fill_pending[b / 2];
      end else begin
        bank_ce[b] <= read_enable[b];
        bank_we[b] <= 1'b0;
      end
    end
  end

  // Only bank pair 3 can hold the last beat of a tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= (phase == 2'd3) && bank_we[6] && fill_last[3];
    end
  end

  always_ff @(posedge clk) begin
    fill_done_entry <= fill_addr[3][7 -: ENTRY_BITS];
  end

  // BANKS
  sram_256x128 u_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata({8'd0, fill_word[0][119:0]}), .rdata(bank_rdata[0]));
  sram_256x128 u_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata({8'd0, fill_word[0][239:120]}), .rdata(bank_rdata[1]));
  sram_256x128 u_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata({8'd0, fill_word[1][119:0]}), .rdata(bank_rdata[2]));
  sram_256x128 u_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata({8'd0, fill_word[1][239:120]}), .rdata(bank_rdata[3]));
  sram_256x128 u_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata({8'd0, fill_word[2][119:0]}), .rdata(bank_rdata[4]));
  sram_256x128 u_bank5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata({8'd0, fill_word[2][239:120]}), .rdata(bank_rdata[5]));
  sram_256x128 u_bank6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata({8'd0, fill_word[3][119:0]}), .rdata(bank_rdata[6]));
  sram_256x128 u_bank7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata({8'd0, fill_word[3][239:120]}), .rdata(bank_rdata[7]));

  // READ PIPELINE
  // Stage a is the bank access, stage b the read data capture and stage c the crossbar.
  logic       valid_a;
  logic       valid_b;
  logic       valid_c;
  read_t      stage_a;
  read_t      stage_b;
  read_t      stage_c;
  logic [7:0] read_load;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end else begin
      valid_a <= read_next_valid;
      valid_b <= valid_a;
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    stage_a <= read_next;
    stage_b <= stage_a;
    stage_c <= stage_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_load <= 8'd0;
    end else begin
      read_load <= bank_ce & ~bank_we;
    end
  end

  // READ DATA
  // The channel is picked ahead of the register, which keeps 40 of the 120 bits of each word.
  for (genvar b = 0; b < 8; b++) begin : gen_read
    logic        gated_clk;
    logic [39:0] channel_word;
    logic [39:0] word_q;

    clock_gate u_cg (
      .clk(clk),
      .enable(read_load[b]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        case (stage_b.channel)
          2'd0: channel_word[10 * k +: 10] = bank_rdata[b][30 * k +: 10];
          2'd1: channel_word[10 * k +: 10] = bank_rdata[b][30 * k + 10 +: 10];
          default: channel_word[10 * k +: 10] = bank_rdata[b][30 * k + 20 +: 10];
        endcase
      end
    end

    always_ff @(posedge gated_clk) begin
      word_q <= channel_word;
    end

    assign rd_words[40 * b +: 40] = word_q;
  end

  // CROSSBAR SIDE
  assign rd_valid = valid_c;
  assign rd_xs = stage_c.fields.xs[2:0];
  assign rd_ys = stage_c.fields.ys[1:0];
  assign rd_colsel = stage_c.fields.colsel;
  assign rd_rowsel = stage_c.fields.rowsel;
  assign rd_fx = stage_c.fields.fx;
  assign rd_fy = stage_c.fields.fy;
  assign rd_tag = {stage_c.black, (stage_c.pixel == 6'd63) && (stage_c.channel == 2'd2), stage_c.channel, stage_c.pixel};

  logic unused_fields;
  assign unused_fields = ^{fp_xs_r[11:7], fp_xs_g[11:7], fp_xs_b[11:7], fp_ys_r[11:6], fp_ys_g[11:6], fp_ys_b[11:6],
                           fill_entry, fill_data[255:248], fill_data[127:120], bank_rdata[0][127:120], bank_rdata[1][127:120],
                           bank_rdata[2][127:120], bank_rdata[3][127:120], bank_rdata[4][127:120], bank_rdata[5][127:120],
                           bank_rdata[6][127:120], bank_rdata[7][127:120]};

endmodule
