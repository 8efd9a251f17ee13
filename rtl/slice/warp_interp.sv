// Mesh interpolator: vertex store, corner pass for the prefetch boxes, pixel pass for the footprints.
module warp_interp #(
  parameter int TILE_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [1:0]   strip,
  input  logic         vtx_valid,
  input  logic [4:0]   vtx_row,
  input  logic [4:0]   vtx_col,
  input  logic [119:0] vtx_data,
  output logic         vtx_credit,
  output logic         box_valid,
  input  logic         box_ready,
  output logic [8:0]   box_tx_lo,
  output logic [8:0]   box_tx_hi,
  output logic [8:0]   box_ty_lo,
  output logic [8:0]   box_ty_hi,
  output logic         box_span_err,
  output logic         fp_valid,
  input  logic         fp_ready,
  output logic [11:0]  fp_xs_r,
  output logic [11:0]  fp_xs_g,
  output logic [11:0]  fp_xs_b,
  output logic [11:0]  fp_ys_r,
  output logic [11:0]  fp_ys_g,
  output logic [11:0]  fp_ys_b,
  output logic [7:0]   fp_colsel_r,
  output logic [7:0]   fp_colsel_g,
  output logic [7:0]   fp_colsel_b,
  output logic [7:0]   fp_rowsel_r,
  output logic [7:0]   fp_rowsel_g,
  output logic [7:0]   fp_rowsel_b,
  output logic [5:0]   fp_fx_r,
  output logic [5:0]   fp_fx_g,
  output logic [5:0]   fp_fx_b,
  output logic [5:0]   fp_fy_r,
  output logic [5:0]   fp_fy_g,
  output logic [5:0]   fp_fy_b,
  output logic [5:0]   fp_pixel,
  output logic         fp_black
);

  localparam int WORD_PAIRS = 128 / TILE_ENTRIES;
  localparam int TILE_SHIFT = 3 + $clog2(WORD_PAIRS);
  localparam int SPAN_COLUMNS = TILE_ENTRIES / 8;
  localparam int QUEUE_DEPTH = 4;

  // VERTEX STORE
  logic [4:0] first_vertex;
  logic [4:0] vertex_column;
  logic [1:0] vertex_slot;
  logic       keep_vertex;

  always_comb begin
    case (strip)
      2'd0: first_vertex = 5'd0;
      2'd1: first_vertex = 5'd7;
      2'd2: first_vertex = 5'd15;
      default: first_vertex = 5'd22;
    endcase
  end

  // Columns left of the strip wrap to 10 or more, so one compare keeps the nine.
  assign vertex_column = vtx_col - first_vertex;
  assign keep_vertex = vtx_valid && (vertex_column <= 5'd8);
  assign vertex_slot = 2'(vtx_row % 5'd3);

  logic [119:0] store [3][9];

  for (genvar slot = 0; slot < 3; slot++) begin : g_store_slot
    for (genvar column = 0; column < 9; column++) begin : g_store_column
      logic         store_enable;
      logic         store_clk;
      logic [119:0] vertex;

      assign store_enable = keep_vertex && (vertex_slot == 2'(slot)) && (vertex_column == 5'(column));

      clock_gate u_cg (
        .clk         (clk),
        .enable      (store_enable),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
      );

      always_ff @(posedge store_clk) begin
        vertex <= vtx_data;
      end

      assign store[slot][column] = vertex;
    end
  end

  // A row counts as received once the last of the strip's nine columns is in.
  logic [4:0] rows_received;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      rows_received <= 5'd0;
    end else if (keep_vertex && (vertex_column == 5'd8)) begin
      rows_received <= rows_received + 5'd1;
    end
  end

  // PASS POSITIONS
  logic       pixel_advance;
  logic [8:0] pixel_band;
  logic [6:0] pixel_column;
  logic [3:0] pixel_cell_block;
  logic [2:0] pixel_cell_column;
  logic [4:0] pixel_cell_row;
  logic [3:0] pixel_row_block;
  logic [1:0] pixel_slot_top;
  logic [1:0] pixel_slot_bottom;
  logic [2:0] pixel_index;

  warp_block_walk u_pixel_walk (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .odd_strip   (strip[0]),
    .advance     (pixel_advance),
    .band        (pixel_band),
    .column      (pixel_column),
    .cell_block  (pixel_cell_block),
    .cell_column (pixel_cell_column),
    .row_block   (pixel_row_block),
    .cell_row    (pixel_cell_row),
    .slot_top    (pixel_slot_top),
    .slot_bottom (pixel_slot_bottom),
    .index       (pixel_index)
  );

  logic       corner_advance;
  logic [8:0] corner_band;
  logic [6:0] corner_column;
  logic [3:0] corner_cell_block;
  logic [2:0] corner_cell_column;
  logic [3:0] corner_row_block;
  logic [4:0] corner_cell_row;
  logic [1:0] corner_slot_top;
  logic [1:0] corner_slot_bottom;
  logic [2:0] corner_index;

  warp_block_walk u_corner_walk (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .odd_strip   (strip[0]),
    .advance     (corner_advance),
    .band        (corner_band),
    .column      (corner_column),
    .cell_block  (corner_cell_block),
    .cell_column (corner_cell_column),
    .row_block   (corner_row_block),
    .cell_row    (corner_cell_row),
    .slot_top    (corner_slot_top),
    .slot_bottom (corner_slot_bottom),
    .index       (corner_index)
  );

  logic unused_position;

  assign unused_position = ^{pixel_cell_row, corner_column};

  // CELL LOADER
  // Each pass copies the four vertices of its block's cell, a, b, c and d, into its own cell register.
  logic       pixel_load_request;
  logic       corner_load_request;
  logic       pixel_load_grant;
  logic       corner_load_grant;
  logic       load_busy;
  logic       load_corner;
  logic [1:0] load_step;
  logic [1:0] load_slot_bottom;
  logic [3:0] load_column;
  logic [1:0] read_slot;
  logic [3:0] read_column;
  logic       pixel_load_done;
  logic       corner_load_done;

  assign pixel_load_grant = !load_busy && pixel_load_request;
  assign corner_load_grant = !load_busy && !pixel_load_request && corner_load_request;
  assign pixel_load_done = load_busy && !load_corner && (load_step == 2'd3);
  assign corner_load_done = load_busy && load_corner && (load_step == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      load_busy <= 1'b0;
    end else if (pixel_load_grant || corner_load_grant) begin
      load_busy <= 1'b1;
    end else if (load_step == 2'd3) begin
      load_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_load_grant) begin
      load_corner <= 1'b0;
      load_step <= 2'd0;
      load_slot_bottom <= pixel_slot_bottom;
      load_column <= {1'b0, pixel_cell_column};
      read_slot <= pixel_slot_top;
      read_column <= {1'b0, pixel_cell_column};
    end else if (corner_load_grant) begin
      load_corner <= 1'b1;
      load_step <= 2'd0;
      load_slot_bottom <= corner_slot_bottom;
      load_column <= {1'b0, corner_cell_column};
      read_slot <= corner_slot_top;
      read_column <= {1'b0, corner_cell_column};
    end else if (load_busy) begin
      load_step <= load_step + 2'd1;
      read_slot <= (load_step == 2'd0) ? read_slot : load_slot_bottom;
      read_column <= (load_step == 2'd1) ? load_column : load_column + 4'd1;
    end
  end

  logic [119:0] read_vertex;

  assign read_vertex = store[read_slot][read_column];

  logic [119:0] pixel_cell [4];
  logic [119:0] corner_cell [4];

  for (genvar vertex = 0; vertex < 4; vertex++) begin : g_cell
    logic         pixel_cell_enable;
    logic         corner_cell_enable;
    logic         pixel_cell_clk;
    logic         corner_cell_clk;
    logic [119:0] pixel_vertex;
    logic [119:0] corner_vertex;

    assign pixel_cell_enable = load_busy && !load_corner && (load_step == 2'(vertex));
    assign corner_cell_enable = load_busy && load_corner && (load_step == 2'(vertex));

    clock_gate u_cg_pixel (
      .clk         (clk),
      .enable      (pixel_cell_enable),
      .test_enable (scan_en),
      .gated_clk   (pixel_cell_clk)
    );

    clock_gate u_cg_corner (
      .clk         (clk),
      .enable      (corner_cell_enable),
      .test_enable (scan_en),
      .gated_clk   (corner_cell_clk)
    );

    always_ff @(posedge pixel_cell_clk) begin
      pixel_vertex <= read_vertex;
    end

    always_ff @(posedge corner_cell_clk) begin
      corner_vertex <= read_vertex;
    end

    assign pixel_cell[vertex] = pixel_vertex;
    assign corner_cell[vertex] = corner_vertex;
  end

  // ROW UNIT
  // The pixel pass has priority, and the corner pass issues in the cycles between.
  logic        pixel_issue;
  logic        corner_issue;
  logic [2:0]  pixel_field;
  logic [2:0]  corner_field;
  logic [2:0]  pixel_row;
  logic        corner_bottom;
  logic [2:0]  issue_field;
  logic [79:0] issue_pixel_vertices;
  logic [79:0] issue_corner_vertices;
  logic [79:0] issue_vertices;
  logic [6:0]  issue_v;
  logic [3:0]  issue_column;

  assign issue_field = pixel_issue ? pixel_field : corner_field;

  always_comb begin
    for (int vertex = 0; vertex < 4; vertex++) begin
      issue_pixel_vertices[20*vertex +: 20] = pixel_cell[vertex][20*pixel_field +: 20];
      issue_corner_vertices[20*vertex +: 20] = corner_cell[vertex][20*corner_field +: 20];
    end
  end

  assign issue_vertices = pixel_issue ? issue_pixel_vertices : issue_corner_vertices;
  assign issue_v = pixel_issue ? {pixel_row_block, pixel_row} : {corner_row_block, {3{corner_bottom}}};
  assign issue_column = pixel_issue ? pixel_cell_block : corner_cell_block;

  logic               result_valid;
  logic signed [19:0] result_left;
  logic signed [30:0] result_step;
  logic signed [20:0] result_diff;
  logic signed [36:0] result_start;
  logic [3:0]         result_tag;

  warp_bilinear #(
    .TAG_W (4)
  ) u_bilinear (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (frame_start),
    .in_valid  (pixel_issue || corner_issue),
    .in_a      (issue_vertices[19:0]),
    .in_b      (issue_vertices[39:20]),
    .in_c      (issue_vertices[59:40]),
    .in_d      (issue_vertices[79:60]),
    .in_v      (issue_v),
    .in_column (issue_column),
    .in_tag    ({corner_issue, issue_field}),
    .out_valid (result_valid),
    .out_left  (result_left),
    .out_step  (result_step),
    .out_diff  (result_diff),
    .out_start (result_start),
    .out_tag   (result_tag)
  );

  logic pixel_result;
  logic corner_result;

  assign pixel_result = result_valid && !result_tag[3];
  assign corner_result = result_valid && result_tag[3];

  // BLOCK HANDOVER
  // ahead counts the blocks whose box is out and whose pixel pass has not started.
  logic       corner_handoff;
  logic       pixel_start;
  logic [2:0] ahead;
  logic [7:0] span_flags;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      ahead <= 3'd0;
    end else if (corner_handoff && !pixel_start) begin
      ahead <= ahead + 3'd1;
    end else if (pixel_start && !corner_handoff) begin
      ahead <= ahead - 3'd1;
    end
  end

  // PIXEL PASS ISSUE
  typedef enum logic [1:0] {
    PIXEL_WAIT,
    PIXEL_LOAD,
    PIXEL_ISSUE
  } pixel_state_t;

  pixel_state_t pixel_state;
  logic         pixel_black;
  logic         stepper_busy;

  assign pixel_load_request = (pixel_state == PIXEL_WAIT) && (ahead != 3'd0);
  assign pixel_start = pixel_load_done;
  assign pixel_issue = (pixel_state == PIXEL_ISSUE) && ((pixel_field != 3'd0) || !stepper_busy);
  assign pixel_advance = pixel_issue && (pixel_field == 3'd5) && (pixel_row == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      pixel_state <= PIXEL_WAIT;
      pixel_field <= 3'd0;
      pixel_row <= 3'd0;
    end else begin
      case (pixel_state)
        PIXEL_WAIT: begin
          if (pixel_load_grant) begin
            pixel_state <= PIXEL_LOAD;
          end
        end
        PIXEL_LOAD: begin
          if (pixel_load_done) begin
            pixel_state <= PIXEL_ISSUE;
          end
        end
        default: begin
          if (pixel_issue) begin
            if (pixel_field == 3'd5) begin
              pixel_field <= 3'd0;
              pixel_row <= pixel_row + 3'd1;
              if (pixel_row == 3'd7) begin
                pixel_state <= PIXEL_WAIT;
              end
            end else begin
              pixel_field <= pixel_field + 3'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_load_done) begin
      pixel_black <= span_flags[pixel_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      vtx_credit <= 1'b0;
    end else begin
      vtx_credit <= pixel_start && (pixel_column == 7'd0) && (pixel_row_block == 4'd0) && (pixel_band != 9'd0);
    end
  end

  // PIXEL PASS STEPPING
  // A row is stepped once all six coordinates have their left, step, diff and start values.
  // stepper_phase is u mod 3. From a pixel with u mod 3 = 2 the cell weight grows by 682, not 683.
  logic [2:0] stepper_row;
  logic [2:0] stepper_column;
  logic [1:0] stepper_phase;
  logic [1:0] first_phase;
  logic       stepper_black;
  logic [2:0] stepper_results;
  logic       step;
  logic       stage_valid;
  logic       stage_ready;

  assign step = stepper_busy && (stepper_results == 3'd6) && stage_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      stepper_busy <= 1'b0;
      stepper_results <= 3'd0;
      stepper_column <= 3'd0;
    end else begin
      if (pixel_issue && (pixel_field == 3'd0)) begin
        stepper_busy <= 1'b1;
      end else if (step && (stepper_column == 3'd7)) begin
        stepper_busy <= 1'b0;
      end

      if (pixel_result) begin
        stepper_results <= stepper_results + 3'd1;
      end else if (step && (stepper_column == 3'd7)) begin
        stepper_results <= 3'd0;
      end

      if (step) begin
        stepper_column <= stepper_column + 3'd1;
      end
    end
  end

  // u0 = 8 cell_block, so u0 mod 3 is 2 cell_block mod 3.
  always_comb begin
    case (pixel_cell_block)
      4'd1, 4'd4, 4'd7, 4'd10: first_phase = 2'd2;
      4'd2, 4'd5, 4'd8, 4'd11: first_phase = 2'd1;
      default: first_phase = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pixel_issue && (pixel_field == 3'd0)) begin
      stepper_row <= pixel_row;
      stepper_black <= pixel_black;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_issue && (pixel_field == 3'd0)) begin
      stepper_phase <= first_phase;
    end else if (step) begin
      stepper_phase <= (stepper_phase == 2'd2) ? 2'd0 : stepper_phase + 2'd1;
    end
  end

  logic signed [19:0] row_left [6];
  logic signed [30:0] row_step [6];
  logic signed [20:0] row_diff [6];
  logic signed [36:0] row_position [6];
  logic signed [19:0] coordinate [6];

  for (genvar k = 0; k < 6; k++) begin : g_coordinate
    logic               row_enable;
    logic               row_clk;
    logic signed [19:0] left;
    logic signed [30:0] step_size;
    logic signed [20:0] diff;

    assign row_enable = pixel_result && (result_tag[2:0] == 3'(k));

    clock_gate u_cg (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      left <= result_left;
      step_size <= result_step;
      diff <= result_diff;
    end

    assign row_left[k] = left;
    assign row_step[k] = step_size;
    assign row_diff[k] = diff;

    always_ff @(posedge clk) begin
      if (row_enable) begin
        row_position[k] <= result_start;
      end else if (step) begin
        row_position[k] <= row_position[k] + 37'(row_step[k]) - ((stepper_phase == 2'd2) ? 37'(row_diff[k]) : 37'sd0);
      end
    end

    assign coordinate[k] = row_left[k] + 20'(row_position[k] >>> 16);
  end

  // COORDINATE STAGE
  logic               queue_write;
  logic signed [19:0] stage_coordinate [6];
  logic [5:0]         stage_pixel;
  logic               stage_black;

  assign stage_ready = !stage_valid || queue_write;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      stage_valid <= 1'b0;
    end else if (step) begin
      stage_valid <= 1'b1;
    end else if (queue_write) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      stage_coordinate <= coordinate;
      stage_pixel <= {stepper_row, stepper_column};
      stage_black <= stepper_black;
    end
  end

  logic [11:0] window_start [6];
  logic [7:0]  window_select [6];
  logic [5:0]  window_phase [6];

  for (genvar k = 0; k < 6; k++) begin : g_window
    warp_window u_window (
      .coord  (stage_coordinate[k]),
      .start  (window_start[k]),
      .select (window_select[k]),
      .phase  (window_phase[k])
    );
  end

  // FOOTPRINT QUEUE
  logic [2:0] queue_count;
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic       queue_pop;

  assign queue_write = stage_valid && (queue_count != 3'(QUEUE_DEPTH));
  assign queue_pop = fp_valid && fp_ready;
  assign fp_valid = (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      queue_count <= 3'd0;
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
    end else begin
      if (queue_write && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_write) begin
        queue_count <= queue_count - 3'd1;
      end

      if (queue_write) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end

      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
    end
  end

  logic [11:0] queue_start [QUEUE_DEPTH][6];
  logic [7:0]  queue_select [QUEUE_DEPTH][6];
  logic [5:0]  queue_phase [QUEUE_DEPTH][6];
  logic [5:0]  queue_pixel [QUEUE_DEPTH];
  logic        queue_black [QUEUE_DEPTH];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_enable;
    logic        entry_clk;
    logic [11:0] start [6];
    logic [7:0]  select [6];
    logic [5:0]  phase [6];
    logic [5:0]  pixel;
    logic        black;

    assign entry_enable = queue_write && (queue_write_pointer == 2'(entry));

    clock_gate u_cg (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      start <= window_start;
      select <= window_select;
      phase <= window_phase;
      pixel <= stage_pixel;
      black <= stage_black;
    end

    assign queue_start[entry] = start;
    assign queue_select[entry] = select;
    assign queue_phase[entry] = phase;
    assign queue_pixel[entry] = pixel;
    assign queue_black[entry] = black;
  end

  // Coordinates are ordered red x, red y, green x, green y, blue x, blue y.
  assign fp_xs_r = queue_start[queue_read_pointer][0];
  assign fp_ys_r = queue_start[queue_read_pointer][1];
  assign fp_xs_g = queue_start[queue_read_pointer][2];
  assign fp_ys_g = queue_start[queue_read_pointer][3];
  assign fp_xs_b = queue_start[queue_read_pointer][4];
  assign fp_ys_b = queue_start[queue_read_pointer][5];
  assign fp_colsel_r = queue_select[queue_read_pointer][0];
  assign fp_rowsel_r = queue_select[queue_read_pointer][1];
  assign fp_colsel_g = queue_select[queue_read_pointer][2];
  assign fp_rowsel_g = queue_select[queue_read_pointer][3];
  assign fp_colsel_b = queue_select[queue_read_pointer][4];
  assign fp_rowsel_b = queue_select[queue_read_pointer][5];
  assign fp_fx_r = queue_phase[queue_read_pointer][0];
  assign fp_fy_r = queue_phase[queue_read_pointer][1];
  assign fp_fx_g = queue_phase[queue_read_pointer][2];
  assign fp_fy_g = queue_phase[queue_read_pointer][3];
  assign fp_fx_b = queue_phase[queue_read_pointer][4];
  assign fp_fy_b = queue_phase[queue_read_pointer][5];
  assign fp_pixel = queue_pixel[queue_read_pointer];
  assign fp_black = queue_black[queue_read_pointer];

  // CORNER PASS ISSUE
  typedef enum logic [2:0] {
    CORNER_WAIT,
    CORNER_LOAD,
    CORNER_ISSUE,
    CORNER_COLLECT,
    CORNER_HOLD
  } corner_state_t;

  corner_state_t corner_state;
  logic [3:0]    corner_results;

  // The limit on ahead keeps the eight span flags of the blocks in flight apart.
  // The pass stops at band 360, after the last block of the frame.
  assign corner_load_request = (corner_state == CORNER_WAIT) && (corner_band != 9'd360) && (ahead < 3'd6) && (rows_received >= corner_cell_row + 5'd2);
  assign corner_issue = (corner_state == CORNER_ISSUE) && !pixel_issue;
  assign corner_handoff = (corner_state == CORNER_HOLD) && (!box_valid || box_ready);
  assign corner_advance = corner_handoff;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      corner_state <= CORNER_WAIT;
      corner_field <= 3'd0;
      corner_bottom <= 1'b0;
    end else begin
      case (corner_state)
        CORNER_WAIT: begin
          if (corner_load_grant) begin
            corner_state <= CORNER_LOAD;
          end
        end
        CORNER_LOAD: begin
          if (corner_load_done) begin
            corner_state <= CORNER_ISSUE;
          end
        end
        CORNER_ISSUE: begin
          if (corner_issue) begin
            if (corner_field == 3'd5) begin
              corner_field <= 3'd0;
              corner_bottom <= !corner_bottom;
              if (corner_bottom) begin
                corner_state <= CORNER_COLLECT;
              end
            end else begin
              corner_field <= corner_field + 3'd1;
            end
          end
        end
        CORNER_COLLECT: begin
          if (corner_results == 4'd12) begin
            corner_state <= CORNER_HOLD;
          end
        end
        default: begin
          if (corner_handoff) begin
            corner_state <= CORNER_WAIT;
          end
        end
      endcase
    end
  end

  // CORNER COORDINATES
  // The left and right corners of a row are u0 and u0 + 7. The weight grows by 7 x 683 - 2 from the one
  // to the other, or by 7 x 683 - 3 where u0 mod 3 is 2 (cell_block mod 3 is 1).
  logic far_short;

  assign far_short = (corner_cell_block == 4'd1) || (corner_cell_block == 4'd4) || (corner_cell_block == 4'd7) || (corner_cell_block == 4'd10);

  logic               near_valid;
  logic               near_is_y;
  logic signed [19:0] near_coordinate;
  logic signed [19:0] far_coordinate;
  logic signed [37:0] far_sum;

  assign far_sum = (38'(result_left) <<< 16) + 38'(result_start) + (38'(result_step) <<< 3) - 38'(result_step) - (38'(result_diff) <<< 1) - (far_short ? 38'(result_diff) : 38'sd0);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= corner_result;
    end
  end

  always_ff @(posedge clk) begin
    near_is_y <= result_tag[0];
    near_coordinate <= result_left + 20'(result_start >>> 16);
    far_coordinate <= 20'(far_sum >>> 16);
  end

  logic signed [19:0] low_coordinate;
  logic signed [19:0] high_coordinate;
  logic signed [19:0] x_min;
  logic signed [19:0] x_max;
  logic signed [19:0] y_min;
  logic signed [19:0] y_max;

  assign low_coordinate = (far_coordinate < near_coordinate) ? far_coordinate : near_coordinate;
  assign high_coordinate = (far_coordinate < near_coordinate) ? near_coordinate : far_coordinate;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      corner_results <= 4'd0;
    end else if (corner_load_done) begin
      corner_results <= 4'd0;
    end else if (near_valid) begin
      corner_results <= corner_results + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (corner_load_done) begin
      x_min <= 20'sh7ffff;
      x_max <= 20'sh80000;
      y_min <= 20'sh7ffff;
      y_max <= 20'sh80000;
    end else if (near_valid && near_is_y) begin
      y_min <= (low_coordinate < y_min) ? low_coordinate : y_min;
      y_max <= (high_coordinate > y_max) ? high_coordinate : y_max;
    end else if (near_valid) begin
      x_min <= (low_coordinate < x_min) ? low_coordinate : x_min;
      x_max <= (high_coordinate > x_max) ? high_coordinate : x_max;
    end
  end

  // BOX
  // ((min - 4) >>> 6) - 1 is (min - 68) >>> 6, and ((max + 4) >>> 6) - 1 is (max - 60) >>> 6.
  function automatic logic [11:0] clamp_start(input logic signed [20:0] value);
    logic signed [14:0] first;
    first = 15'(value >>> 6);
    if (first < 0) begin
      clamp_start = 12'd0;
    end else if (first > 15'sd2876) begin
      clamp_start = 12'd2876;
    end else begin
      clamp_start = first[11:0];
    end
  endfunction

  logic [11:0] box_x_low;
  logic [11:0] box_x_high;
  logic [11:0] box_y_low;
  logic [11:0] box_y_high;

  always_ff @(posedge clk) begin
    if (corner_state == CORNER_COLLECT) begin
      box_x_low <= clamp_start(21'(x_min) - 21'sd68);
      box_x_high <= clamp_start(21'(x_max) - 21'sd60);
      box_y_low <= clamp_start(21'(y_min) - 21'sd68);
      box_y_high <= clamp_start(21'(y_max) - 21'sd60);
    end
  end

  logic [11:0] box_x_last;
  logic [11:0] box_y_last;
  logic [8:0]  tile_x_low;
  logic [8:0]  tile_x_high;
  logic [8:0]  tile_y_low;
  logic [8:0]  tile_y_high;
  logic        span_error;

  assign box_x_last = box_x_high + 12'd3;
  assign box_y_last = box_y_high + 12'd3;
  assign tile_x_low = 9'(box_x_low >> TILE_SHIFT);
  assign tile_x_high = 9'(box_x_last >> TILE_SHIFT);
  assign tile_y_low = 9'(box_y_low >> 3);
  assign tile_y_high = 9'(box_y_last >> 3);
  assign span_error = ((tile_x_high - tile_x_low) >= 9'(SPAN_COLUMNS)) || ((tile_y_high - tile_y_low) >= 9'd8);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      box_valid <= 1'b0;
    end else if (corner_handoff) begin
      box_valid <= 1'b1;
    end else if (box_ready) begin
      box_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (corner_handoff) begin
      box_tx_lo <= tile_x_low;
      box_tx_hi <= tile_x_high;
      box_ty_lo <= tile_y_low;
      box_ty_hi <= tile_y_high;
      box_span_err <= span_error;
      span_flags[corner_index] <= span_error;
    end
  end

endmodule
