// Warp slice: one strip of one eye, from vertices and tile fills to output blocks.
module warp_slice #(
  parameter int TILE_ENTRIES = skoll_pkg::TILE_ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         fill_valid,
  input  logic [6:0]   fill_entry,
  input  logic [4:0]   fill_beat,
  input  logic [255:0] fill_data,

  input  logic         vtx_valid,
  input  logic         vtx_frame_start,
  input  logic [4:0]   vtx_row,
  input  logic [4:0]   vtx_col,
  input  logic [119:0] vtx_data,
  output logic         vtx_credit,

  output logic         treq_valid,
  input  logic         treq_ready,
  output logic [6:0]   treq_entry,
  output logic [8:0]   treq_tile_x,
  output logic [8:0]   treq_tile_y,
  output logic [3:0]   treq_block,

  input  logic         px_grant,
  input  logic         px_stop,
  output logic         px_avail,
  output logic         px_valid,
  output logic [31:0]  px_data,
  output logic [8:0]   px_block_x,
  output logic [8:0]   px_block_y,
  output logic         px_span_err
);

  localparam int ENTRY_BITS = (TILE_ENTRIES == 32) ? 5 : (TILE_ENTRIES == 64) ? 6 : 7;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // INPUT REGISTERS
  logic         rst_q;
  logic [2:0]   slice_id_q;
  logic         vtx_valid_q;
  logic         frame_start;
  logic [4:0]   vtx_row_q;
  logic [4:0]   vtx_col_q;
  logic [119:0] vtx_data_q;
  logic         grant_q;
  logic         stop_q;
  logic         vtx_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    slice_id_q <= slice_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      vtx_valid_q <= 1'b0;
      frame_start <= 1'b0;
      grant_q <= 1'b0;
      stop_q <= 1'b0;
    end else begin
      vtx_valid_q <= vtx_valid;
      frame_start <= vtx_frame_start;
      grant_q <= px_grant;
      stop_q <= px_stop;
    end
  end

  clock_gate u_vtx_cg (
    .clk(clk),
    .enable(vtx_valid),
    .test_enable(scan_en),
    .gated_clk(vtx_clk)
  );

  always_ff @(posedge vtx_clk) begin
    vtx_row_q <= vtx_row;
    vtx_col_q <= vtx_col;
    vtx_data_q <= vtx_data;
  end

  // INTERPOLATOR
  logic        box_valid;
  logic        box_ready;
  logic [8:0]  box_tx_lo;
  logic [8:0]  box_tx_hi;
  logic [8:0]  box_ty_lo;
  logic [8:0]  box_ty_hi;
  logic        box_span_err;
  logic        fp_valid;
  logic        fp_ready;
  logic [11:0] fp_xs_r;
  logic [11:0] fp_xs_g;
  logic [11:0] fp_xs_b;
  logic [11:0] fp_ys_r;
  logic [11:0] fp_ys_g;
  logic [11:0] fp_ys_b;
  logic [7:0]  fp_colsel_r;
  logic [7:0]  fp_colsel_g;
  logic [7:0]  fp_colsel_b;
  logic [7:0]  fp_rowsel_r;
  logic [7:0]  fp_rowsel_g;
  logic [7:0]  fp_rowsel_b;
  logic [5:0]  fp_fx_r;
  logic [5:0]  fp_fx_g;
  logic [5:0]  fp_fx_b;
  logic [5:0]  fp_fy_r;
  logic [5:0]  fp_fy_g;
  logic [5:0]  fp_fy_b;
  logic [5:0]  fp_pixel;
  logic        fp_black;

  warp_interp #(
    .TILE_ENTRIES(TILE_ENTRIES)
  ) u_interp (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .strip(slice_id_q[1:0]),
    .vtx_valid(vtx_valid_q),
    .vtx_row(vtx_row_q),
    .vtx_col(vtx_col_q),
    .vtx_data(vtx_data_q),
    .vtx_credit(vtx_credit),
    .box_valid(box_valid),
    .box_ready(box_ready),
    .box_tx_lo(box_tx_lo),
    .box_tx_hi(box_tx_hi),
    .box_ty_lo(box_ty_lo),
    .box_ty_hi(box_ty_hi),
    .box_span_err(box_span_err),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_xs_r(fp_xs_r),
    .fp_xs_g(fp_xs_g),
    .fp_xs_b(fp_xs_b),
    .fp_ys_r(fp_ys_r),
    .fp_ys_g(fp_ys_g),
    .fp_ys_b(fp_ys_b),
    .fp_colsel_r(fp_colsel_r),
    .fp_colsel_g(fp_colsel_g),
    .fp_colsel_b(fp_colsel_b),
    .fp_rowsel_r(fp_rowsel_r),
    .fp_rowsel_g(fp_rowsel_g),
    .fp_rowsel_b(fp_rowsel_b),
    .fp_fx_r(fp_fx_r),
    .fp_fx_g(fp_fx_g),
    .fp_fx_b(fp_fx_b),
    .fp_fy_r(fp_fy_r),
    .fp_fy_g(fp_fy_g),
    .fp_fy_b(fp_fy_b),
    .fp_pixel(fp_pixel),
    .fp_black(fp_black)
  );

  // TILE DIRECTORY
  logic                  block_walked;
  logic                  block_filled;
  logic [TILE_ENTRIES-1:0] entry_valid;
  logic                  block_release;
  logic                  fill_done;
  logic [ENTRY_BITS-1:0] fill_done_entry;
  logic                  req_valid;
  logic                  req_ready;
  logic [6:0]            req_entry;
  logic [8:0]            req_tile_x;
  logic [8:0]            req_tile_y;
  logic [3:0]            req_block;

  warp_tile_dir #(
    .TILE_ENTRIES(TILE_ENTRIES)
  ) u_dir (
    .clk(clk),
    .rst_n(rst_q),
    .frame_start(frame_start),
    .box_valid(box_valid),
    .box_ready(box_ready),
    .box_tx_lo(box_tx_lo),
    .box_tx_hi(box_tx_hi),
    .box_ty_lo(box_ty_lo),
    .box_ty_hi(box_ty_hi),
    .box_span_err(box_span_err),
    .block_release(block_release),
    .block_walked(block_walked),
    .block_filled(block_filled),
    .entry_valid(entry_valid),
    .fill_done(fill_done),
    .fill_done_entry(fill_done_entry),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_entry(req_entry),
    .req_tile_x(req_tile_x),
    .req_tile_y(req_tile_y),
    .req_block(req_block)
  );

  // TILE REQUEST QUEUE
  // Requests are never dropped at frame start, because every request must come back as a fill.
  // The output register is the slice's register of treq_ready: it takes a request only at an
  // edge where the pin is 1.
  logic [28:0] req_queue [2];
  logic        req_head;
  logic        req_tail;
  logic [1:0]  req_count;
  logic        req_push;
  logic        req_pop;

  assign req_ready = (req_count != 2'd2);
  assign req_push = req_valid && req_ready;
  assign req_pop = treq_ready && (req_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      req_head <= 1'b0;
      req_tail <= 1'b0;
      req_count <= 2'd0;
    end else begin
      if (req_push) begin
        req_tail <= !req_tail;
      end
      if (req_pop) begin
        req_head <= !req_head;
      end
      if (req_push && !req_pop) begin
        req_count <= req_count + 2'd1;
      end else if (req_pop && !req_push) begin
        req_count <= req_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_push) begin
      req_queue[req_tail] <= {req_block, req_entry, req_tile_x, req_tile_y};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      treq_valid <= 1'b0;
    end else begin
      treq_valid <= req_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (req_pop) begin
      {treq_block, treq_entry, treq_tile_x, treq_tile_y} <= req_queue[req_head];
    end
  end

  // TILE CACHE
  logic         pk_free;
  logic         pk_reserve;
  logic         rd_valid;
  logic [319:0] rd_words;
  logic [2:0]   rd_xs;
  logic [1:0]   rd_ys;
  logic [7:0]   rd_colsel;
  logic [7:0]   rd_rowsel;
  logic [5:0]   rd_fx;
  logic [5:0]   rd_fy;
  logic [9:0]   rd_tag;

  warp_tile_cache #(
    .TILE_ENTRIES(TILE_ENTRIES)
  ) u_cache (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .fill_valid(fill_valid),
    .fill_entry(fill_entry),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .fill_done(fill_done),
    .fill_done_entry(fill_done_entry),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_xs_r(fp_xs_r),
    .fp_xs_g(fp_xs_g),
    .fp_xs_b(fp_xs_b),
    .fp_ys_r(fp_ys_r),
    .fp_ys_g(fp_ys_g),
    .fp_ys_b(fp_ys_b),
    .fp_colsel_r(fp_colsel_r),
    .fp_colsel_g(fp_colsel_g),
    .fp_colsel_b(fp_colsel_b),
    .fp_rowsel_r(fp_rowsel_r),
    .fp_rowsel_g(fp_rowsel_g),
    .fp_rowsel_b(fp_rowsel_b),
    .fp_fx_r(fp_fx_r),
    .fp_fx_g(fp_fx_g),
    .fp_fx_b(fp_fx_b),
    .fp_fy_r(fp_fy_r),
    .fp_fy_g(fp_fy_g),
    .fp_fy_b(fp_fy_b),
    .fp_pixel(fp_pixel),
    .fp_black(fp_black),
    .block_walked(block_walked),
    .block_filled(block_filled),
    .entry_valid(entry_valid),
    .block_release(block_release),
    .pk_free(pk_free),
    .pk_reserve(pk_reserve),
    .rd_valid(rd_valid),
    .rd_words(rd_words),
    .rd_xs(rd_xs),
    .rd_ys(rd_ys),
    .rd_colsel(rd_colsel),
    .rd_rowsel(rd_rowsel),
    .rd_fx(rd_fx),
    .rd_fy(rd_fy),
    .rd_tag(rd_tag)
  );

  // CROSSBAR AND FILTER
  logic         tap_valid;
  logic [159:0] tap_taps;
  logic [5:0]   tap_fx;
  logic [5:0]   tap_fy;
  logic [9:0]   tap_tag;
  logic         pk_valid;
  logic [9:0]   pk_value;
  logic [9:0]   pk_tag;

  warp_tap_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .in_valid(rd_valid),
    .in_words(rd_words),
    .in_xs(rd_xs),
    .in_ys(rd_ys),
    .in_colsel(rd_colsel),
    .in_rowsel(rd_rowsel),
    .in_fx(rd_fx),
    .in_fy(rd_fy),
    .in_tag(rd_tag),
    .out_valid(tap_valid),
    .out_taps(tap_taps),
    .out_fx(tap_fx),
    .out_fy(tap_fy),
    .out_tag(tap_tag)
  );

  warp_bicubic u_bicubic (
    .clk(clk),
    .rst_n(rst_q),
    .in_valid(tap_valid),
    .in_taps(tap_taps),
    .in_fx(tap_fx),
    .in_fy(tap_fy),
    .in_tag(tap_tag),
    .out_valid(pk_valid),
    .out_value(pk_value),
    .out_tag(pk_tag)
  );

  // PACKER
  warp_packer u_packer (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .strip(slice_id_q[1:0]),
    .pk_valid(pk_valid),
    .pk_value(pk_value),
    .pk_tag(pk_tag),
    .pk_reserve(pk_reserve),
    .pk_free(pk_free),
    .grant(grant_q),
    .stop(stop_q),
    .px_avail(px_avail),
    .px_valid(px_valid),
    .px_data(px_data),
    .px_block_x(px_block_x),
    .px_block_y(px_block_y),
    .px_span_err(px_span_err)
  );

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, slice_id_q[2]};

endmodule
