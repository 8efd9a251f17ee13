// Skoll-WARP top level: the spine and its eight warp slices.
module skoll_warp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [68:0]  scan_in,
  output logic [68:0]  scan_out,

  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [47:0]  fab_req_data,
  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [255:0] fab_rsp_data,

  output logic         pix_l_valid,
  output logic         pix_r_valid,
  input  logic         pix_l_ready,
  input  logic         pix_r_ready,
  output logic [31:0]  pix_l_data,
  output logic [31:0]  pix_r_data,
  output logic [8:0]   pix_l_block_x,
  output logic [8:0]   pix_r_block_x,
  output logic [8:0]   pix_l_block_y,
  output logic [8:0]   pix_r_block_y,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

  localparam int TILE_ENTRIES = skoll_pkg::TILE_ENTRIES;

  // Slice k is u_slice_l0 to u_slice_l3 for k = 0 to 3 and u_slice_r0 to
  // u_slice_r3 for k = 4 to 7, so k equals its slice_id. It sits in slice
  // row k mod 4, counted from the north end.

  // Grant and stop reach each slice through GRANT_STAGES spine registers and
  // its pixels come back through PIXEL_STAGES. The round trip adds the slice
  // input and output registers and the collector input register.
  localparam int GRANT_STAGES = 3;
  localparam int PIXEL_STAGES = 3;
  localparam int ROUND_TRIP = GRANT_STAGES + PIXEL_STAGES + 3;

  localparam int FILL_WIDTH = 256 + 5 + 7;          // data, beat, entry
  localparam int TREQ_WIDTH = 4 + 9 + 9 + 7 + 1;    // block, tile y, tile x, entry, valid

  // RESETS

  logic       rst_sync_n;
  logic       rst_port_n;
  logic       rst_pix_n;
  logic       reg_rst_sync_n;
  logic       rst_north_n;
  logic       rst_mid_n;
  logic       rst_south_n;
  logic [3:0] rst_row_n;

  // The flops that clear asynchronously take a chain input as their scan
  // input here, clk's first spine chain or reg_clk's chain. The layout's
  // stitch moves each to its place in a chain of its clock.
  logic scan_in_clk;
  logic scan_in_reg;
  assign scan_in_clk = scan_in[64];
  assign scan_in_reg = scan_in[68];

  reset_sync u_rst_sync     (.clk(clk),     .rst_in_n(rst_n),     .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in_clk), .rst_out_n(rst_sync_n));
  reset_sync u_reg_rst_sync (.clk(reg_clk), .rst_in_n(reg_rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in_reg), .rst_out_n(reg_rst_sync_n));

  // The valid and ready flops of the fabric and pixel ports are cleared
  // asynchronously, so they fall as soon as rst_n is asserted. They have
  // synchronizers of their own because the other one feeds the reset pipe:
  // one at the north end for the fabric port, one at the south end for the
  // pixel ports, so that each release reaches its flops within the cycle.
  reset_sync u_port_rst_sync (.clk(clk), .rst_in_n(rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in_clk), .rst_out_n(rst_port_n));
  reset_sync u_pix_rst_sync  (.clk(clk), .rst_in_n(rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in_clk), .rst_out_n(rst_pix_n));

  // rst_n seen on reg_clk, asserted at once, so that csr_ack rises at no edge
  // after the assertion of rst_n.
  logic clk_side_up;

  reset_sync u_ack_rst_sync (.clk(reg_clk), .rst_in_n(rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in_reg), .rst_out_n(clk_side_up));

  // Three stages to every slice rst_n pin: north end, mid-spine, slice row.
  spine_pipe u_rst_pipe_n    (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .d(rst_sync_n), .q(rst_north_n));
  spine_pipe u_rst_pipe_mid  (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .d(rst_north_n), .q(rst_mid_n));
  spine_pipe u_rst_pipe_row0 (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .d(rst_mid_n), .q(rst_row_n[0]));
  spine_pipe u_rst_pipe_row1 (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .d(rst_mid_n), .q(rst_row_n[1]));
  spine_pipe u_rst_pipe_row2 (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .d(rst_mid_n), .q(rst_row_n[2]));
  spine_pipe u_rst_pipe_row3 (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .d(rst_mid_n), .q(rst_row_n[3]));
  spine_pipe u_rst_pipe_s    (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .d(rst_mid_n), .q(rst_south_n));

  // SLICE PORTS

  logic [7:0]             slice_rst_n;
  logic [7:0]             fill_valid;
  logic [7:0][6:0]        fill_entry;
  logic [7:0][4:0]        fill_beat;
  logic [7:0][255:0]      fill_data;
  logic [7:0]             vtx_valid;
  logic [7:0]             vtx_frame_start;
  logic [7:0][4:0]        vtx_row;
  logic [7:0][4:0]        vtx_col;
  logic [7:0][119:0]      vtx_data;
  logic [7:0]             vtx_credit;
  logic [7:0]             treq_valid;
  logic [7:0]             treq_ready;
  logic [7:0][6:0]        treq_entry;
  logic [7:0][8:0]        treq_tile_x;
  logic [7:0][8:0]        treq_tile_y;
  logic [7:0][3:0]        treq_block;
  logic [7:0]             px_grant;
  logic [7:0]             px_stop;
  logic [7:0]             px_avail;
  logic [7:0]             px_valid;
  logic [7:0][31:0]       px_data;
  logic [7:0][8:0]        px_block_x;
  logic [7:0][8:0]        px_block_y;
  logic [7:0]             px_span_err;

  assign slice_rst_n = {rst_row_n, rst_row_n};

  warp_slice u_slice_l0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .slice_id        (3'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .fill_valid      (fill_valid[0]),
    .fill_entry      (fill_entry[0]),
    .fill_beat       (fill_beat[0]),
    .fill_data       (fill_data[0]),
    .vtx_valid       (vtx_valid[0]),
    .vtx_frame_start (vtx_frame_start[0]),
    .vtx_row         (vtx_row[0]),
    .vtx_col         (vtx_col[0]),
    .vtx_data        (vtx_data[0]),
    .vtx_credit      (vtx_credit[0]),
    .treq_valid      (treq_valid[0]),
    .treq_ready      (treq_ready[0]),
    .treq_entry      (treq_entry[0]),
    .treq_tile_x     (treq_tile_x[0]),
    .treq_tile_y     (treq_tile_y[0]),
    .treq_block      (treq_block[0]),
    .px_grant        (px_grant[0]),
    .px_stop         (px_stop[0]),
    .px_avail        (px_avail[0]),
    .px_valid        (px_valid[0]),
    .px_data         (px_data[0]),
    .px_block_x      (px_block_x[0]),
    .px_block_y      (px_block_y[0]),
    .px_span_err     (px_span_err[0])
  );

  warp_slice u_slice_l1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .slice_id        (3'd1),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .fill_valid      (fill_valid[1]),
    .fill_entry      (fill_entry[1]),
    .fill_beat       (fill_beat[1]),
    .fill_data       (fill_data[1]),
    .vtx_valid       (vtx_valid[1]),
    .vtx_frame_start (vtx_frame_start[1]),
    .vtx_row         (vtx_row[1]),
    .vtx_col         (vtx_col[1]),
    .vtx_data        (vtx_data[1]),
    .vtx_credit      (vtx_credit[1]),
    .treq_valid      (treq_valid[1]),
    .treq_ready      (treq_ready[1]),
    .treq_entry      (treq_entry[1]),
    .treq_tile_x     (treq_tile_x[1]),
    .treq_tile_y     (treq_tile_y[1]),
    .treq_block      (treq_block[1]),
    .px_grant        (px_grant[1]),
    .px_stop         (px_stop[1]),
    .px_avail        (px_avail[1]),
    .px_valid        (px_valid[1]),
    .px_data         (px_data[1]),
    .px_block_x      (px_block_x[1]),
    .px_block_y      (px_block_y[1]),
    .px_span_err     (px_span_err[1])
  );

  warp_slice u_slice_l2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .slice_id        (3'd2),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .fill_valid      (fill_valid[2]),
    .fill_entry      (fill_entry[2]),
    .fill_beat       (fill_beat[2]),
    .fill_data       (fill_data[2]),
    .vtx_valid       (vtx_valid[2]),
    .vtx_frame_start (vtx_frame_start[2]),
    .vtx_row         (vtx_row[2]),
    .vtx_col         (vtx_col[2]),
    .vtx_data        (vtx_data[2]),
    .vtx_credit      (vtx_credit[2]),
    .treq_valid      (treq_valid[2]),
    .treq_ready      (treq_ready[2]),
    .treq_entry      (treq_entry[2]),
    .treq_tile_x     (treq_tile_x[2]),
    .treq_tile_y     (treq_tile_y[2]),
    .treq_block      (treq_block[2]),
    .px_grant        (px_grant[2]),
    .px_stop         (px_stop[2]),
    .px_avail        (px_avail[2]),
    .px_valid        (px_valid[2]),
    .px_data         (px_data[2]),
    .px_block_x      (px_block_x[2]),
    .px_block_y      (px_block_y[2]),
    .px_span_err     (px_span_err[2])
  );

  warp_slice u_slice_l3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .slice_id        (3'd3),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .fill_valid      (fill_valid[3]),
    .fill_entry      (fill_entry[3]),
    .fill_beat       (fill_beat[3]),
    .fill_data       (fill_data[3]),
    .vtx_valid       (vtx_valid[3]),
    .vtx_frame_start (vtx_frame_start[3]),
    .vtx_row         (vtx_row[3]),
    .vtx_col         (vtx_col[3]),
    .vtx_data        (vtx_data[3]),
    .vtx_credit      (vtx_credit[3]),
    .treq_valid      (treq_valid[3]),
    .treq_ready      (treq_ready[3]),
    .treq_entry      (treq_entry[3]),
    .treq_tile_x     (treq_tile_x[3]),
    .treq_tile_y     (treq_tile_y[3]),
    .treq_block      (treq_block[3]),
    .px_grant        (px_grant[3]),
    .px_stop         (px_stop[3]),
    .px_avail        (px_avail[3]),
    .px_valid        (px_valid[3]),
    .px_data         (px_data[3]),
    .px_block_x      (px_block_x[3]),
    .px_block_y      (px_block_y[3]),
    .px_span_err     (px_span_err[3])
  );

  warp_slice u_slice_r0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .slice_id        (3'd4),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32]),
    .fill_valid      (fill_valid[4]),
    .fill_entry      (fill_entry[4]),
    .fill_beat       (fill_beat[4]),
    .fill_data       (fill_data[4]),
    .vtx_valid       (vtx_valid[4]),
    .vtx_frame_start (vtx_frame_start[4]),
    .vtx_row         (vtx_row[4]),
    .vtx_col         (vtx_col[4]),
    .vtx_data        (vtx_data[4]),
    .vtx_credit      (vtx_credit[4]),
    .treq_valid      (treq_valid[4]),
    .treq_ready      (treq_ready[4]),
    .treq_entry      (treq_entry[4]),
    .treq_tile_x     (treq_tile_x[4]),
    .treq_tile_y     (treq_tile_y[4]),
    .treq_block      (treq_block[4]),
    .px_grant        (px_grant[4]),
    .px_stop         (px_stop[4]),
    .px_avail        (px_avail[4]),
    .px_valid        (px_valid[4]),
    .px_data         (px_data[4]),
    .px_block_x      (px_block_x[4]),
    .px_block_y      (px_block_y[4]),
    .px_span_err     (px_span_err[4])
  );

  warp_slice u_slice_r1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .slice_id        (3'd5),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40]),
    .fill_valid      (fill_valid[5]),
    .fill_entry      (fill_entry[5]),
    .fill_beat       (fill_beat[5]),
    .fill_data       (fill_data[5]),
    .vtx_valid       (vtx_valid[5]),
    .vtx_frame_start (vtx_frame_start[5]),
    .vtx_row         (vtx_row[5]),
    .vtx_col         (vtx_col[5]),
    .vtx_data        (vtx_data[5]),
    .vtx_credit      (vtx_credit[5]),
    .treq_valid      (treq_valid[5]),
    .treq_ready      (treq_ready[5]),
    .treq_entry      (treq_entry[5]),
    .treq_tile_x     (treq_tile_x[5]),
    .treq_tile_y     (treq_tile_y[5]),
    .treq_block      (treq_block[5]),
    .px_grant        (px_grant[5]),
    .px_stop         (px_stop[5]),
    .px_avail        (px_avail[5]),
    .px_valid        (px_valid[5]),
    .px_data         (px_data[5]),
    .px_block_x      (px_block_x[5]),
    .px_block_y      (px_block_y[5]),
    .px_span_err     (px_span_err[5])
  );

  warp_slice u_slice_r2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[6]),
    .slice_id        (3'd6),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:48]),
    .scan_out        (scan_out[55:48]),
    .fill_valid      (fill_valid[6]),
    .fill_entry      (fill_entry[6]),
    .fill_beat       (fill_beat[6]),
    .fill_data       (fill_data[6]),
    .vtx_valid       (vtx_valid[6]),
    .vtx_frame_start (vtx_frame_start[6]),
    .vtx_row         (vtx_row[6]),
    .vtx_col         (vtx_col[6]),
    .vtx_data        (vtx_data[6]),
    .vtx_credit      (vtx_credit[6]),
    .treq_valid      (treq_valid[6]),
    .treq_ready      (treq_ready[6]),
    .treq_entry      (treq_entry[6]),
    .treq_tile_x     (treq_tile_x[6]),
    .treq_tile_y     (treq_tile_y[6]),
    .treq_block      (treq_block[6]),
    .px_grant        (px_grant[6]),
    .px_stop         (px_stop[6]),
    .px_avail        (px_avail[6]),
    .px_valid        (px_valid[6]),
    .px_data         (px_data[6]),
    .px_block_x      (px_block_x[6]),
    .px_block_y      (px_block_y[6]),
    .px_span_err     (px_span_err[6])
  );

  warp_slice u_slice_r3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[7]),
    .slice_id        (3'd7),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:56]),
    .scan_out        (scan_out[63:56]),
    .fill_valid      (fill_valid[7]),
    .fill_entry      (fill_entry[7]),
    .fill_beat       (fill_beat[7]),
    .fill_data       (fill_data[7]),
    .vtx_valid       (vtx_valid[7]),
    .vtx_frame_start (vtx_frame_start[7]),
    .vtx_row         (vtx_row[7]),
    .vtx_col         (vtx_col[7]),
    .vtx_data        (vtx_data[7]),
    .vtx_credit      (vtx_credit[7]),
    .treq_valid      (treq_valid[7]),
    .treq_ready      (treq_ready[7]),
    .treq_entry      (treq_entry[7]),
    .treq_tile_x     (treq_tile_x[7]),
    .treq_tile_y     (treq_tile_y[7]),
    .treq_block      (treq_block[7]),
    .px_grant        (px_grant[7]),
    .px_stop         (px_stop[7]),
    .px_avail        (px_avail[7]),
    .px_valid        (px_valid[7]),
    .px_data         (px_data[7]),
    .px_block_x      (px_block_x[7]),
    .px_block_y      (px_block_y[7]),
    .px_span_err     (px_span_err[7])
  );

  // The spine's own chains are stitched after placement.
  assign scan_out[68:64] = '0;

  logic unused_spine_scan;
  assign unused_spine_scan = ^scan_in[67:65];

  // REGISTER BLOCK

  logic         drain;
  logic [3:0]   status_pulse;      // span error r, l, frame done r, l
  logic [3:0]   status_pulse_mid;
  logic         frame_start;
  logic         frame_start_mid;
  logic [39:0]  frame_base_l;
  logic [39:0]  frame_base_r;
  logic         mesh_write;
  logic [10:0]  mesh_write_addr;
  logic [119:0] mesh_write_vertex;
  logic         mesh_write_mid;
  logic [10:0]  mesh_write_addr_mid;
  logic [119:0] mesh_write_vertex_mid;

  spine_csr #(.TILE_ENTRIES(TILE_ENTRIES)) u_csr (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_sync_n),
    .clk_side_up       (clk_side_up),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in_reg),
    .csr_req           (csr_req),
    .csr_ack           (csr_ack),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata),
    .clk               (clk),
    .rst_n             (rst_north_n),
    .drain             (drain),
    .frame_done_l      (status_pulse_mid[0]),
    .frame_done_r      (status_pulse_mid[1]),
    .span_err_l        (status_pulse_mid[2]),
    .span_err_r        (status_pulse_mid[3]),
    .frame_start       (frame_start),
    .frame_base_l      (frame_base_l),
    .frame_base_r      (frame_base_r),
    .mesh_write        (mesh_write),
    .mesh_write_addr   (mesh_write_addr),
    .mesh_write_vertex (mesh_write_vertex)
  );

  spine_pipe #(.WIDTH(1), .VALID(1)) u_start_pipe_mid  (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(frame_start), .q(frame_start_mid));
  spine_pipe #(.WIDTH(4), .VALID(4)) u_status_pipe_mid (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(status_pulse), .q(status_pulse_mid));

  // The mesh write gets a stage beside the mesh memories, so the long hop
  // from the register block carries no logic. Address and vertex stay in it
  // until the next write.
  spine_pipe #(.WIDTH(1 + 11 + 120), .VALID(1), .GATED(1'b1)) u_mesh_pipe_mid (
    .clk     (clk),
    .rst_n   (rst_mid_n),
    .scan_en (scan_en),
    .d       ({mesh_write_vertex, mesh_write_addr, mesh_write}),
    .q       ({mesh_write_vertex_mid, mesh_write_addr_mid, mesh_write_mid})
  );

  // TILE REQUESTS

  logic [7:0][TREQ_WIDTH-1:0] treq_row;      // captured beside the slice row
  logic [7:0][TREQ_WIDTH-1:0] treq_spine;    // second stage, toward the north end
  logic [7:0]                 treq_ready_arb;
  logic [7:0]                 treq_ready_spine;
  logic [7:0]                 arb_valid;
  logic [7:0][6:0]            arb_entry;
  logic [7:0][8:0]            arb_tile_x;
  logic [7:0][8:0]            arb_tile_y;
  logic [7:0][3:0]            arb_block;

  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe_l0  (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d({treq_block[0], treq_tile_y[0], treq_tile_x[0], treq_entry[0], treq_valid[0]}), .q(treq_row[0]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe_l1  (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d({treq_block[1], treq_tile_y[1], treq_tile_x[1], treq_entry[1], treq_valid[1]}), .q(treq_row[1]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe_l2  (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d({treq_block[2], treq_tile_y[2], treq_tile_x[2], treq_entry[2], treq_valid[2]}), .q(treq_row[2]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe_l3  (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d({treq_block[3], treq_tile_y[3], treq_tile_x[3], treq_entry[3], treq_valid[3]}), .q(treq_row[3]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe_r0  (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d({treq_block[4], treq_tile_y[4], treq_tile_x[4], treq_entry[4], treq_valid[4]}), .q(treq_row[4]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe_r1  (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d({treq_block[5], treq_tile_y[5], treq_tile_x[5], treq_entry[5], treq_valid[5]}), .q(treq_row[5]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe_r2  (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d({treq_block[6], treq_tile_y[6], treq_tile_x[6], treq_entry[6], treq_valid[6]}), .q(treq_row[6]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe_r3  (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d({treq_block[7], treq_tile_y[7], treq_tile_x[7], treq_entry[7], treq_valid[7]}), .q(treq_row[7]));

  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe2_l0 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_row[0]), .q(treq_spine[0]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe2_l1 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_row[1]), .q(treq_spine[1]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe2_l2 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_row[2]), .q(treq_spine[2]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe2_l3 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_row[3]), .q(treq_spine[3]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe2_r0 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_row[4]), .q(treq_spine[4]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe2_r1 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_row[5]), .q(treq_spine[5]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe2_r2 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_row[6]), .q(treq_spine[6]));
  spine_pipe #(.WIDTH(TREQ_WIDTH), .VALID(1), .GATED(1'b1)) u_treq_pipe2_r3 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_row[7]), .q(treq_spine[7]));

  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe2_l0 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_ready_arb[0]), .q(treq_ready_spine[0]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe2_l1 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_ready_arb[1]), .q(treq_ready_spine[1]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe2_l2 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_ready_arb[2]), .q(treq_ready_spine[2]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe2_l3 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_ready_arb[3]), .q(treq_ready_spine[3]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe2_r0 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_ready_arb[4]), .q(treq_ready_spine[4]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe2_r1 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_ready_arb[5]), .q(treq_ready_spine[5]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe2_r2 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_ready_arb[6]), .q(treq_ready_spine[6]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe2_r3 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(treq_ready_arb[7]), .q(treq_ready_spine[7]));

  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe_l0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d(treq_ready_spine[0]), .q(treq_ready[0]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe_l1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d(treq_ready_spine[1]), .q(treq_ready[1]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe_l2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d(treq_ready_spine[2]), .q(treq_ready[2]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe_l3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d(treq_ready_spine[3]), .q(treq_ready[3]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe_r0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d(treq_ready_spine[4]), .q(treq_ready[4]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe_r1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d(treq_ready_spine[5]), .q(treq_ready[5]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe_r2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d(treq_ready_spine[6]), .q(treq_ready[6]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_trdy_pipe_r3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d(treq_ready_spine[7]), .q(treq_ready[7]));

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      {arb_block[k], arb_tile_y[k], arb_tile_x[k], arb_entry[k], arb_valid[k]} = treq_spine[k];
    end
  end

  logic       tag_valid;
  logic [2:0] tag_slice;
  logic [6:0] tag_entry;
  logic       tag_pop;
  logic       beat_done;

  spine_req_arb #(
    .TILE_ENTRIES   (TILE_ENTRIES),
    .READY_STAGES   (2),
    .REQUEST_STAGES (2)
  ) u_req_arb (
    .clk           (clk),
    .rst_n         (rst_north_n),
    .rst_async_n   (rst_port_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in_clk),
    .treq_valid    (arb_valid),
    .treq_entry    (arb_entry),
    .treq_tile_x   (arb_tile_x),
    .treq_tile_y   (arb_tile_y),
    .treq_block    (arb_block),
    .treq_ready    (treq_ready_arb),
    .base_l        (frame_base_l),
    .base_r        (frame_base_r),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_data  (fab_req_data),
    .tag_valid     (tag_valid),
    .tag_slice     (tag_slice),
    .tag_entry     (tag_entry),
    .tag_pop       (tag_pop),
    .beat_done     (beat_done),
    .drain         (drain)
  );

  // FILL BUS

  // Edge 1 is the port register in the router, edge 2 the stage at
  // mid-spine and edge 3 the stage beside each slice row. The slice fill
  // register is edge 4.
  logic [7:0]                fill_valid_port;
  logic [FILL_WIDTH-1:0]     fill_bus_port;
  logic [7:0]                fill_valid_mid;
  logic [FILL_WIDTH-1:0]     fill_bus_mid;
  logic [3:0][1:0]           fill_valid_row;
  logic [3:0][FILL_WIDTH-1:0] fill_bus_row;

  spine_fill_router #(.TILE_ENTRIES(TILE_ENTRIES)) u_fill_router (
    .clk           (clk),
    .rst_n         (rst_north_n),
    .rst_async_n   (rst_port_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in_clk),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .drain         (drain),
    .tag_valid     (tag_valid),
    .tag_slice     (tag_slice),
    .tag_entry     (tag_entry),
    .tag_pop       (tag_pop),
    .beat_done     (beat_done),
    .fill_valid    (fill_valid_port),
    .fill_entry    (fill_bus_port[6:0]),
    .fill_beat     (fill_bus_port[11:7]),
    .fill_data     (fill_bus_port[267:12])
  );

  spine_pipe #(.WIDTH(FILL_WIDTH + 8), .VALID(8), .GATED(1'b1)) u_fill_pipe_mid (
    .clk     (clk),
    .rst_n   (rst_mid_n),
    .scan_en (scan_en),
    .d       ({fill_bus_port, fill_valid_port}),
    .q       ({fill_bus_mid, fill_valid_mid})
  );

  spine_pipe #(.WIDTH(FILL_WIDTH + 2), .VALID(2), .GATED(1'b1)) u_fill_pipe_row0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d({fill_bus_mid, fill_valid_mid[4], fill_valid_mid[0]}), .q({fill_bus_row[0], fill_valid_row[0]}));
  spine_pipe #(.WIDTH(FILL_WIDTH + 2), .VALID(2), .GATED(1'b1)) u_fill_pipe_row1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d({fill_bus_mid, fill_valid_mid[5], fill_valid_mid[1]}), .q({fill_bus_row[1], fill_valid_row[1]}));
  spine_pipe #(.WIDTH(FILL_WIDTH + 2), .VALID(2), .GATED(1'b1)) u_fill_pipe_row2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d({fill_bus_mid, fill_valid_mid[6], fill_valid_mid[2]}), .q({fill_bus_row[2], fill_valid_row[2]}));
  spine_pipe #(.WIDTH(FILL_WIDTH + 2), .VALID(2), .GATED(1'b1)) u_fill_pipe_row3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d({fill_bus_mid, fill_valid_mid[7], fill_valid_mid[3]}), .q({fill_bus_row[3], fill_valid_row[3]}));

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fill_valid[k] = fill_valid_row[k % 4][k / 4];
      fill_entry[k] = fill_bus_row[k % 4][6:0];
      fill_beat[k] = fill_bus_row[k % 4][11:7];
      fill_data[k] = fill_bus_row[k % 4][267:12];
    end
  end

  // LENS MESH AND VERTEX BUSES

  localparam int VTX_WIDTH = 120 + 5 + 5 + 2;    // data, column, row, frame start, valid

  logic [1:0]                 mesh_read_valid;
  logic [1:0]                 mesh_read_half;
  logic [1:0][7:0]            mesh_read_word;
  logic [1:0][255:0]          mesh_read_data;
  logic [1:0][VTX_WIDTH-1:0]  vtx_bus;
  logic [7:0][VTX_WIDTH-1:0]  vtx_slice_bus;
  logic [7:0]                 vtx_credit_row;

  spine_mesh u_mesh (
    .clk          (clk),
    .rst_n        (rst_mid_n),
    .scan_en      (scan_en),
    .read_valid   (mesh_read_valid),
    .read_half    (mesh_read_half),
    .read_word    (mesh_read_word),
    .read_data    (mesh_read_data),
    .write_valid  (mesh_write_mid),
    .write_addr   (mesh_write_addr_mid),
    .write_vertex (mesh_write_vertex_mid)
  );

  spine_vertex_bcast u_vtx_bcast_l (
    .clk             (clk),
    .rst_n           (rst_mid_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start_mid),
    .credit          (vtx_credit_row[3:0]),
    .read_valid      (mesh_read_valid[0]),
    .read_half       (mesh_read_half[0]),
    .read_word       (mesh_read_word[0]),
    .read_data       (mesh_read_data[0]),
    .vtx_valid       (vtx_bus[0][0]),
    .vtx_frame_start (vtx_bus[0][1]),
    .vtx_row         (vtx_bus[0][6:2]),
    .vtx_col         (vtx_bus[0][11:7]),
    .vtx_data        (vtx_bus[0][131:12])
  );

  spine_vertex_bcast u_vtx_bcast_r (
    .clk             (clk),
    .rst_n           (rst_mid_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start_mid),
    .credit          (vtx_credit_row[7:4]),
    .read_valid      (mesh_read_valid[1]),
    .read_half       (mesh_read_half[1]),
    .read_word       (mesh_read_word[1]),
    .read_data       (mesh_read_data[1]),
    .vtx_valid       (vtx_bus[1][0]),
    .vtx_frame_start (vtx_bus[1][1]),
    .vtx_row         (vtx_bus[1][6:2]),
    .vtx_col         (vtx_bus[1][11:7]),
    .vtx_data        (vtx_bus[1][131:12])
  );

  spine_pipe #(.WIDTH(VTX_WIDTH), .VALID(2), .GATED(1'b1)) u_vtx_pipe_l0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d(vtx_bus[0]), .q(vtx_slice_bus[0]));
  spine_pipe #(.WIDTH(VTX_WIDTH), .VALID(2), .GATED(1'b1)) u_vtx_pipe_l1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d(vtx_bus[0]), .q(vtx_slice_bus[1]));
  spine_pipe #(.WIDTH(VTX_WIDTH), .VALID(2), .GATED(1'b1)) u_vtx_pipe_l2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d(vtx_bus[0]), .q(vtx_slice_bus[2]));
  spine_pipe #(.WIDTH(VTX_WIDTH), .VALID(2), .GATED(1'b1)) u_vtx_pipe_l3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d(vtx_bus[0]), .q(vtx_slice_bus[3]));
  spine_pipe #(.WIDTH(VTX_WIDTH), .VALID(2), .GATED(1'b1)) u_vtx_pipe_r0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d(vtx_bus[1]), .q(vtx_slice_bus[4]));
  spine_pipe #(.WIDTH(VTX_WIDTH), .VALID(2), .GATED(1'b1)) u_vtx_pipe_r1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d(vtx_bus[1]), .q(vtx_slice_bus[5]));
  spine_pipe #(.WIDTH(VTX_WIDTH), .VALID(2), .GATED(1'b1)) u_vtx_pipe_r2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d(vtx_bus[1]), .q(vtx_slice_bus[6]));
  spine_pipe #(.WIDTH(VTX_WIDTH), .VALID(2), .GATED(1'b1)) u_vtx_pipe_r3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d(vtx_bus[1]), .q(vtx_slice_bus[7]));

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      {vtx_data[k], vtx_col[k], vtx_row[k], vtx_frame_start[k], vtx_valid[k]} = vtx_slice_bus[k];
    end
  end

  spine_pipe #(.WIDTH(1), .VALID(1)) u_vcr_pipe_l0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d(vtx_credit[0]), .q(vtx_credit_row[0]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_vcr_pipe_l1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d(vtx_credit[1]), .q(vtx_credit_row[1]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_vcr_pipe_l2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d(vtx_credit[2]), .q(vtx_credit_row[2]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_vcr_pipe_l3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d(vtx_credit[3]), .q(vtx_credit_row[3]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_vcr_pipe_r0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d(vtx_credit[4]), .q(vtx_credit_row[4]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_vcr_pipe_r1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d(vtx_credit[5]), .q(vtx_credit_row[5]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_vcr_pipe_r2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d(vtx_credit[6]), .q(vtx_credit_row[6]));
  spine_pipe #(.WIDTH(1), .VALID(1)) u_vcr_pipe_r3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d(vtx_credit[7]), .q(vtx_credit_row[7]));

  // PIXEL PATH, GRANT AND STOP

  // Every slice reaches its collector through exactly three spine registers
  // and is reached by grant and stop through three, whatever its row. Pipe 1
  // sits beside the slice row. The collector sends one pixel a cycle in its
  // own time, so pixels at the same edge never collide and the buses of an
  // eye are merged at the second stage (per pair of rows) and the third
  // (per eye). The avail bits stay separate.
  localparam int PX_WORD = 1 + 9 + 9 + 30;        // span error, y, x, pixel

  logic [7:0][PX_WORD+1:0]   px_stage1;          // word, avail, valid
  logic [3:0][PX_WORD+2:0]   px_stage2;          // word, avail of two slices, valid
  logic [3:0][PX_WORD+2:0]   px_merge2;
  logic [1:0][PX_WORD+4:0]   px_stage3;          // word, avail of four slices, valid
  logic [1:0][PX_WORD+4:0]   px_merge3;
  logic [7:0][1:0]           gs_collect;
  logic [7:0][1:0]           gs_stage3;
  logic [7:0][1:0]           gs_stage2;
  logic [7:0][1:0]           gs_stage1;
  logic [1:0][3:0]           collect_grant;
  logic [1:0]                collect_stop;
  logic                      unused_pixel_bits;

  always_comb begin
    unused_pixel_bits = 1'b0;
    for (int k = 0; k < 8; k++) begin
      unused_pixel_bits = unused_pixel_bits ^ (^px_data[k][31:30]);
      gs_collect[k] = {collect_stop[k / 4], collect_grant[k / 4][k % 4]};
      {px_stop[k], px_grant[k]} = gs_stage1[k];
    end
  end

  // pair p holds slices 2p and 2p + 1
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      px_merge2[p][0] = px_stage1[2 * p][0] || px_stage1[2 * p + 1][0];
      px_merge2[p][1] = px_stage1[2 * p][1];
      px_merge2[p][2] = px_stage1[2 * p + 1][1];
      px_merge2[p][PX_WORD+2:3] = (px_stage1[2 * p][0] ? px_stage1[2 * p][PX_WORD+1:2] : '0)
                                | (px_stage1[2 * p + 1][0] ? px_stage1[2 * p + 1][PX_WORD+1:2] : '0);
    end
    for (int e = 0; e < 2; e++) begin
      px_merge3[e][0] = px_stage2[2 * e][0] || px_stage2[2 * e + 1][0];
      px_merge3[e][4:1] = {px_stage2[2 * e + 1][2:1], px_stage2[2 * e][2:1]};
      px_merge3[e][PX_WORD+4:5] = (px_stage2[2 * e][0] ? px_stage2[2 * e][PX_WORD+2:3] : '0)
                                | (px_stage2[2 * e + 1][0] ? px_stage2[2 * e + 1][PX_WORD+2:3] : '0);
    end
  end

  spine_pipe #(.WIDTH(PX_WORD + 2), .VALID(2)) u_px_pipe1_l0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d({px_span_err[0], px_block_y[0], px_block_x[0], px_data[0][29:0], px_avail[0], px_valid[0]}), .q(px_stage1[0]));
  spine_pipe #(.WIDTH(PX_WORD + 2), .VALID(2)) u_px_pipe1_l1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d({px_span_err[1], px_block_y[1], px_block_x[1], px_data[1][29:0], px_avail[1], px_valid[1]}), .q(px_stage1[1]));
  spine_pipe #(.WIDTH(PX_WORD + 2), .VALID(2)) u_px_pipe1_l2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d({px_span_err[2], px_block_y[2], px_block_x[2], px_data[2][29:0], px_avail[2], px_valid[2]}), .q(px_stage1[2]));
  spine_pipe #(.WIDTH(PX_WORD + 2), .VALID(2)) u_px_pipe1_l3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d({px_span_err[3], px_block_y[3], px_block_x[3], px_data[3][29:0], px_avail[3], px_valid[3]}), .q(px_stage1[3]));
  spine_pipe #(.WIDTH(PX_WORD + 2), .VALID(2)) u_px_pipe1_r0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d({px_span_err[4], px_block_y[4], px_block_x[4], px_data[4][29:0], px_avail[4], px_valid[4]}), .q(px_stage1[4]));
  spine_pipe #(.WIDTH(PX_WORD + 2), .VALID(2)) u_px_pipe1_r1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d({px_span_err[5], px_block_y[5], px_block_x[5], px_data[5][29:0], px_avail[5], px_valid[5]}), .q(px_stage1[5]));
  spine_pipe #(.WIDTH(PX_WORD + 2), .VALID(2)) u_px_pipe1_r2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d({px_span_err[6], px_block_y[6], px_block_x[6], px_data[6][29:0], px_avail[6], px_valid[6]}), .q(px_stage1[6]));
  spine_pipe #(.WIDTH(PX_WORD + 2), .VALID(2)) u_px_pipe1_r3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d({px_span_err[7], px_block_y[7], px_block_x[7], px_data[7][29:0], px_avail[7], px_valid[7]}), .q(px_stage1[7]));

  spine_pipe #(.WIDTH(PX_WORD + 3), .VALID(3)) u_px_pipe2_l01 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(px_merge2[0]), .q(px_stage2[0]));
  spine_pipe #(.WIDTH(PX_WORD + 3), .VALID(3)) u_px_pipe2_l23 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(px_merge2[1]), .q(px_stage2[1]));
  spine_pipe #(.WIDTH(PX_WORD + 3), .VALID(3)) u_px_pipe2_r01 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(px_merge2[2]), .q(px_stage2[2]));
  spine_pipe #(.WIDTH(PX_WORD + 3), .VALID(3)) u_px_pipe2_r23 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(px_merge2[3]), .q(px_stage2[3]));

  spine_pipe #(.WIDTH(PX_WORD + 5), .VALID(5)) u_px_pipe3_l (.clk(clk), .rst_n(rst_south_n), .scan_en(scan_en), .d(px_merge3[0]), .q(px_stage3[0]));
  spine_pipe #(.WIDTH(PX_WORD + 5), .VALID(5)) u_px_pipe3_r (.clk(clk), .rst_n(rst_south_n), .scan_en(scan_en), .d(px_merge3[1]), .q(px_stage3[1]));

  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe3_l0 (.clk(clk), .rst_n(rst_south_n), .scan_en(scan_en), .d(gs_collect[0]), .q(gs_stage3[0]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe3_l1 (.clk(clk), .rst_n(rst_south_n), .scan_en(scan_en), .d(gs_collect[1]), .q(gs_stage3[1]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe3_l2 (.clk(clk), .rst_n(rst_south_n), .scan_en(scan_en), .d(gs_collect[2]), .q(gs_stage3[2]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe3_l3 (.clk(clk), .rst_n(rst_south_n), .scan_en(scan_en), .d(gs_collect[3]), .q(gs_stage3[3]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe3_r0 (.clk(clk), .rst_n(rst_south_n), .scan_en(scan_en), .d(gs_collect[4]), .q(gs_stage3[4]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe3_r1 (.clk(clk), .rst_n(rst_south_n), .scan_en(scan_en), .d(gs_collect[5]), .q(gs_stage3[5]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe3_r2 (.clk(clk), .rst_n(rst_south_n), .scan_en(scan_en), .d(gs_collect[6]), .q(gs_stage3[6]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe3_r3 (.clk(clk), .rst_n(rst_south_n), .scan_en(scan_en), .d(gs_collect[7]), .q(gs_stage3[7]));

  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe2_l0 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(gs_stage3[0]), .q(gs_stage2[0]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe2_l1 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(gs_stage3[1]), .q(gs_stage2[1]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe2_l2 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(gs_stage3[2]), .q(gs_stage2[2]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe2_l3 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(gs_stage3[3]), .q(gs_stage2[3]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe2_r0 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(gs_stage3[4]), .q(gs_stage2[4]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe2_r1 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(gs_stage3[5]), .q(gs_stage2[5]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe2_r2 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(gs_stage3[6]), .q(gs_stage2[6]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe2_r3 (.clk(clk), .rst_n(rst_mid_n), .scan_en(scan_en), .d(gs_stage3[7]), .q(gs_stage2[7]));

  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe1_l0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d(gs_stage2[0]), .q(gs_stage1[0]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe1_l1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d(gs_stage2[1]), .q(gs_stage1[1]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe1_l2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d(gs_stage2[2]), .q(gs_stage1[2]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe1_l3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d(gs_stage2[3]), .q(gs_stage1[3]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe1_r0 (.clk(clk), .rst_n(rst_row_n[0]), .scan_en(scan_en), .d(gs_stage2[4]), .q(gs_stage1[4]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe1_r1 (.clk(clk), .rst_n(rst_row_n[1]), .scan_en(scan_en), .d(gs_stage2[5]), .q(gs_stage1[5]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe1_r2 (.clk(clk), .rst_n(rst_row_n[2]), .scan_en(scan_en), .d(gs_stage2[6]), .q(gs_stage1[6]));
  spine_pipe #(.WIDTH(2), .VALID(2)) u_gnt_pipe1_r3 (.clk(clk), .rst_n(rst_row_n[3]), .scan_en(scan_en), .d(gs_stage2[7]), .q(gs_stage1[7]));

  // COLLECTORS AND PIXEL PORTS

  spine_out_collect #(.ROUND_TRIP(ROUND_TRIP)) u_collect_l (
    .clk         (clk),
    .rst_n       (rst_south_n),
    .rst_async_n (rst_pix_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in_clk),
    .px_valid    (px_stage3[0][0]),
    .px_avail    (px_stage3[0][4:1]),
    .px_data     (px_stage3[0][34:5]),
    .px_block_x  (px_stage3[0][43:35]),
    .px_block_y  (px_stage3[0][52:44]),
    .px_span_err (px_stage3[0][53]),
    .px_grant    (collect_grant[0]),
    .px_stop     (collect_stop[0]),
    .pix_valid   (pix_l_valid),
    .pix_ready   (pix_l_ready),
    .pix_data    (pix_l_data),
    .pix_block_x (pix_l_block_x),
    .pix_block_y (pix_l_block_y),
    .frame_done  (status_pulse[0]),
    .span_err    (status_pulse[2])
  );

  spine_out_collect #(.ROUND_TRIP(ROUND_TRIP)) u_collect_r (
    .clk         (clk),
    .rst_n       (rst_south_n),
    .rst_async_n (rst_pix_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in_clk),
    .px_valid    (px_stage3[1][0]),
    .px_avail    (px_stage3[1][4:1]),
    .px_data     (px_stage3[1][34:5]),
    .px_block_x  (px_stage3[1][43:35]),
    .px_block_y  (px_stage3[1][52:44]),
    .px_span_err (px_stage3[1][53]),
    .px_grant    (collect_grant[1]),
    .px_stop     (collect_stop[1]),
    .pix_valid   (pix_r_valid),
    .pix_ready   (pix_r_ready),
    .pix_data    (pix_r_data),
    .pix_block_x (pix_r_block_x),
    .pix_block_y (pix_r_block_y),
    .frame_done  (status_pulse[1]),
    .span_err    (status_pulse[3])
  );

endmodule
