module skoll_warp_tb;
  import warp_bench_pkg::*;

  localparam int RESET_CYCLES = 48;
  localparam int REG_RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 1024;
  localparam int ACK_PATIENCE = 2000;

  // CLOCKS
  real period_ns = 0.909;
  real reg_period_ns = 10.0;
  int clk_high_ps = 454;
  int clk_low_ps = 455;
  int reg_half_ps = 5000;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic edge_ack = 1'b0;
  logic [31:0] edge_rdata = '0;
  real reg_rise_time = 0.0;

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [68:0]  scan_in = '0;
  logic [68:0]  scan_out;
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [47:0]  fab_req_data;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [255:0] fab_rsp_data;
  logic         pix_l_valid;
  logic         pix_l_ready;
  logic [31:0]  pix_l_data;
  logic [8:0]   pix_l_block_x;
  logic [8:0]   pix_l_block_y;
  logic         pix_r_valid;
  logic         pix_r_ready;
  logic [31:0]  pix_r_data;
  logic [8:0]   pix_r_block_x;
  logic [8:0]   pix_r_block_y;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;

  // BENCH STATE
  int seed = 1;
  logic [31:0] random_state = 32'h2545_F491;
  longint cycle = 0;
  longint cycle_limit = 0;
  real frame_start_time = 0.0;
  bit frame_start_watch = 1'b0;
  logic [31:0] staged [4] = '{default: '0};
  bit staged_known = 1'b0;
  int register_count = 13;
  int sweep_steps = 20;
  int together_steps = 6;
  int stall_total = 64;
  int word_count = 4;
  int eye_count = 2;
  bit ignored_abort = 1'b0;
  real ignored_ack_time = 0.0;

  skoll_warp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_data  (fab_req_data),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .pix_l_valid   (pix_l_valid),
    .pix_l_ready   (pix_l_ready),
    .pix_l_data    (pix_l_data),
    .pix_l_block_x (pix_l_block_x),
    .pix_l_block_y (pix_l_block_y),
    .pix_r_valid   (pix_r_valid),
    .pix_r_ready   (pix_r_ready),
    .pix_r_data    (pix_r_data),
    .pix_r_block_x (pix_r_block_x),
    .pix_r_block_y (pix_r_block_y),
    .csr_req       (csr_req),
    .csr_ack       (csr_ack),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata)
  );

  fabric_model u_fabric (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (fab_req_valid),
    .req_ready (fab_req_ready),
    .req_data  (fab_req_data),
    .rsp_valid (fab_rsp_valid),
    .rsp_ready (fab_rsp_ready),
    .rsp_data  (fab_rsp_data)
  );

  pixel_sink #(.EYE(0)) u_sink_left (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (pix_l_valid),
    .ready   (pix_l_ready),
    .data    (pix_l_data),
    .block_x (pix_l_block_x),
    .block_y (pix_l_block_y)
  );

  pixel_sink #(.EYE(1)) u_sink_right (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (pix_r_valid),
    .ready   (pix_r_ready),
    .data    (pix_r_data),
    .block_x (pix_r_block_x),
    .block_y (pix_r_block_y)
  );

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 10.0;
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    reg_half_ps = $rtoi(reg_period_ns * 500.0 + 0.5);
    fork
      forever begin
        #(clk_low_ps * 1ps);
        clk = 1'b1;
        #(clk_high_ps * 1ps);
        clk = 1'b0;
      end
      begin
        #3217ps;

        // The register port's outputs are taken here, just before reg_clk rises, so that whatever the edge wakes
        // reads the value that a flop on reg_clk takes. That holds in any order of the edge's processes, also in a
        // netlist, where the clock reaches the design's flops through buffers.
        forever begin
          edge_ack = csr_ack;
          edge_rdata = csr_rdata;
          reg_rise_time = $realtime;
          reg_clk = 1'b1;
          #(reg_half_ps * 1ps);
          reg_clk = 1'b0;
          #(reg_half_ps * 1ps);
        end
      end
    join
  end

  // WATCHDOG
  // The bench drives the design's inputs at falling edges and samples the clk side's outputs there, where they are
  // settled. The register port is read at rising edges of reg_clk, as its requester would.
  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d clk cycles, left eye at pixel %0d of %0d, right eye at pixel %0d of %0d",
                     cycle, u_sink_left.received, u_sink_left.target, u_sink_right.received, u_sink_right.target));
    if (frame_start_watch && csr_req) begin
      frame_start_time = $realtime;
      frame_start_watch = 1'b0;
    end
  end

  // RESET AND DRAIN MONITOR
  int reset_low_cycles = 0;
  int reset_high_cycles = 0;
  int reg_reset_low_cycles = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
      if (reset_low_cycles > 8 && (fab_req_valid || fab_rsp_ready || pix_l_valid || pix_r_valid))
        fail($sformatf("rst_n low for %0d cycles: fab_req_valid %b fab_rsp_ready %b pix_l_valid %b pix_r_valid %b",
                       reset_low_cycles, fab_req_valid, fab_rsp_ready, pix_l_valid, pix_r_valid));
    end else begin
      reset_low_cycles = 0;
      reset_high_cycles++;
      if (reset_high_cycles <= DRAIN_CYCLES && fab_req_valid)
        fail($sformatf("fab_req_valid %0d cycles after the release of rst_n", reset_high_cycles));
      if (reset_high_cycles > 16 && !fab_rsp_ready)
        fail($sformatf("fab_rsp_ready low %0d cycles after the release of rst_n", reset_high_cycles));
    end
  end

  // REGISTER PORT MONITOR
  // The driver opens a transfer before it raises csr_req and closes it once a rising edge has seen csr_ack at 0.
  // The register reset test drives csr_req without transfers, so its own monitor takes over the acknowledges.
  bit transfer_open = 1'b0;
  int transfer_acks = 0;
  int transfer_cycles = 0;
  bit monitor_ack = 1'b0;
  bit port_watch = 1'b0;

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_low_cycles++;
      if (reg_reset_low_cycles > 1 && (csr_ack || csr_rdata != 32'h0))
        fail($sformatf("reg_rst_n low for %0d cycles: csr_ack %b csr_rdata %h", reg_reset_low_cycles, csr_ack, csr_rdata));
    end else begin
      reg_reset_low_cycles = 0;
    end
  end

  // acknowledges
  always @(posedge reg_clk) begin
    if (reg_rst_n && edge_ack && !monitor_ack && !port_watch) begin
      if (!transfer_open)
        fail("csr_ack rose with no request");
      transfer_acks++;
      if (transfer_acks > 1)
        fail($sformatf("request to %h acknowledged %0d times", csr_addr, transfer_acks));
    end
    monitor_ack = edge_ack;
  end

  // REGISTER PORT DRIVER
  // csr_req and the request fields change at falling edges of reg_clk, and csr_ack and csr_rdata are read as the
  // rising edges take them. An aligned access starts at once, at the falling edge at which reg_rst_n was released.
  // So does an access that follows the last one in the same time step, since the last one ends at a falling edge.
  real driver_end_time = -1.0;

  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit aligned,
                            output logic [31:0] rdata, output bit aborted, output real ack_time);
    int waited;
    real raise_time;
    rdata = '0;
    aborted = 1'b0;
    ack_time = 0.0;
    if (!aligned && $realtime != driver_end_time)
      @(negedge reg_clk);
    waited = 0;
    while (!reg_rst_n || edge_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_PATIENCE)
        fail($sformatf("csr_ack still high %0d reg_clk cycles after the last access", waited));
    end

    // request
    transfer_open = 1'b1;
    transfer_acks = 0;
    transfer_cycles = 0;
    csr_addr = address;
    csr_write = write;
    csr_wdata = wdata;
    csr_req = 1'b1;
    raise_time = $realtime;

    // acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      transfer_cycles++;
      if (waited > ACK_PATIENCE)
        fail($sformatf("no csr_ack at a rising edge of reg_clk for the %s of %h in %0d cycles from %0.3f ns",
                       write ? "write" : "read", address, ACK_PATIENCE, raise_time));
    end while (!edge_ack && reg_rst_n);
    if (!reg_rst_n) begin
      aborted = 1'b1;
      return;
    end
    rdata = edge_rdata;
    ack_time = $realtime;

    // release
    @(negedge reg_clk);
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      transfer_cycles++;
      if (waited > ACK_PATIENCE)
        fail($sformatf("csr_ack still high %0d reg_clk cycles after the request fell", waited));
    end while (edge_ack && reg_rst_n);
    @(negedge reg_clk);
    transfer_open = 1'b0;
    if (!reg_rst_n)
      aborted = 1'b1;
    else
      driver_end_time = $realtime;
  endtask

  // One process makes and checks every transfer, since the simulator copies a task into each place that calls it.
  bit agent_pending = 1'b0;
  bit agent_write = 1'b0;
  bit agent_check = 1'b0;
  bit agent_whole = 1'b0;
  bit agent_aligned = 1'b0;
  logic [11:0] agent_address = '0;
  logic [31:0] agent_wdata = '0;
  logic [31:0] agent_expected = '0;
  logic [31:0] agent_mask = '0;
  logic [31:0] agent_rdata = '0;
  bit agent_aborted = 1'b0;
  real agent_ack_time = 0.0;

  initial begin
    forever begin
      wait (agent_pending);
      csr_access(agent_write, agent_address, agent_wdata, agent_aligned, agent_rdata, agent_aborted, agent_ack_time);
      agent_aligned = 1'b0;
      if (agent_whole && agent_aborted)
        fail($sformatf("%s of %h cut by reg_rst_n", agent_write ? "write" : "read", agent_address));
      if (agent_check && (agent_rdata & agent_mask) !== (agent_expected & agent_mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", agent_address, agent_rdata, agent_expected, agent_mask));
      agent_pending = 1'b0;
    end
  end

  task automatic csr_post(bit write, logic [11:0] address, logic [31:0] wdata, bit check, logic [31:0] expected,
                          logic [31:0] mask, bit whole);
    agent_write = write;
    agent_address = address;
    agent_wdata = wdata;
    agent_check = check;
    agent_expected = expected;
    agent_mask = mask;
    agent_whole = whole;
    agent_pending = 1'b1;
    wait (!agent_pending);
  endtask

  task automatic csr_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit aborted, output real ack_time);
    csr_post(write, address, wdata, 1'b0, 32'h0, 32'h0, 1'b0);
    rdata = agent_rdata;
    aborted = agent_aborted;
    ack_time = agent_ack_time;
  endtask

  task automatic csr_write_word(logic [11:0] address, logic [31:0] data);
    csr_post(1'b1, address, data, 1'b0, 32'h0, 32'h0, 1'b1);
  endtask

  task automatic csr_read_word(logic [11:0] address, output logic [31:0] data);
    csr_post(1'b0, address, 32'h0, 1'b0, 32'h0, 32'h0, 1'b1);
    data = agent_rdata;
  endtask

  task automatic csr_read_at_release(logic [11:0] address, output logic [31:0] data);
    agent_aligned = 1'b1;
    csr_read_word(address, data);
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    csr_post(1'b0, address, 32'h0, 1'b1, expected, mask, 1'b1);
  endtask

  task automatic csr_expect_at_release(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    agent_aligned = 1'b1;
    csr_post(1'b0, address, 32'h0, 1'b1, expected, mask, 1'b1);
  endtask

  // RESETS
  // Resets fall at an arbitrary point in the cycle and rise in the middle of one, as an asynchronous source would.
  task automatic pulse_rst(int cycles);
    #(random_range(random_state, 1, 800) * 1ps);
    frame_running = 1'b0;
    rst_n = 1'b0;
    staged_known = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    if (cycles >= RESET_CYCLES && csr_ack && reg_rst_n)
      fail("csr_ack high at the end of an rst_n pulse");
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_rst(int cycles);
    #(random_range(random_state, 1, 9000) * 1ps);
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    transfer_open = 1'b0;
    staged_known = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Both fall together, rst_n rises first and reg_rst_n at the next falling edge of reg_clk after it.
  task automatic pulse_both();
    #(random_range(random_state, 1, 9000) * 1ps);
    frame_running = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    transfer_open = 1'b0;
    staged_known = 1'b0;
    fork
      repeat (REG_RESET_CYCLES) @(posedge reg_clk);
      repeat (RESET_CYCLES) @(posedge clk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_on(int cycles, int reg_cycles);
    fork
      begin
        repeat (cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (reg_cycles) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // REGISTER CHECKS
  task automatic read_config();
    logic [31:0] data;
    csr_read_word(REG_CONFIG, data);
    if (data[7:0] != 8'd32 && data[7:0] != 8'd64 && data[7:0] != 8'd128)
      fail($sformatf("CONFIG %h gives %0d tile entries", data, data[7:0]));
    set_entries(int'(data[7:0]));
    if (data !== config_value())
      fail($sformatf("CONFIG reads %h, expected %h", data, config_value()));
    $display("CONFIG %h: %0d entries, tiles of %0d x 8 pixels in %0d beats", data, entries, tile_width, tile_beats);
  endtask

  function automatic logic [31:0] config_value();
    return {8'h0, 8'(tile_beats), 8'(tile_width), 8'(entries)};
  endfunction

  task automatic check_reset_values(bit draining);
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    for (int index = 0; index < register_count; index++) begin
      address = 12'(4 * index);
      expected = 32'h0;
      mask = 32'hFFFF_FFFF;
      if (address == REG_ID)
        expected = ID_VALUE;
      if (address == REG_CONFIG)
        expected = config_value();
      if (address == REG_STATUS && draining)
        expected = STATUS_DRAIN;
      if (address == REG_STATUS && !draining)
        mask = ~STATUS_DRAIN;
      if (address == REG_MESH_DATA3)
        mask = 32'h00FF_FFFF;
      csr_expect(address, expected, mask);
    end
    staged = '{default: '0};
    staged_known = 1'b1;
  endtask

  task automatic wait_drain();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      csr_read_word(REG_STATUS, data);
      polls++;
      if (polls > 400)
        fail("STATUS.DRAIN stays set");
    end while (data[1]);
  endtask

  // MESH AND FRAMES
  int strip_first_column [4] = '{0, 7, 15, 22};   // first vertex column of each strip

  // Only the vertices that the design does not already hold as the bench's mesh has them are loaded, each run of
  // them from one address write.
  task automatic load_mesh(int eye, int first_row, int last_row);
    int first;
    for (int row = first_row; row <= last_row; row++) begin
      first = -1;
      for (int column = 0; column <= mesh_used; column++) begin
        if (column < mesh_used && !vertex_held(eye, row, column)) begin
          if (first < 0)
            first = column;
        end else if (first >= 0) begin
          load_vertices(eye, row, first, column - 1);
          first = -1;
        end
      end
    end
  endtask

  task automatic load_vertices(int eye, int row, int first_column, int last_column);
    logic [119:0] word;
    logic [31:0] parts [4];
    csr_write_word(REG_MESH_ADDR, 32'(eye * 1024 + row * 32 + first_column));
    for (int column = first_column; column <= last_column; column++) begin
      word = vertex_word(eye, row, column);
      parts[0] = word[31:0];
      parts[1] = word[63:32];
      parts[2] = word[95:64];
      parts[3] = {8'h0, word[119:96]};
      for (int index = 0; index < word_count; index++) begin
        if (index == 3 || !staged_known || staged[index] != parts[index]) begin
          csr_write_word(REG_MESH_DATA0 + 12'(4 * index), parts[index]);
          staged[index] = parts[index];
        end
      end
      store_vertex(eye, row, column, word);
    end
    staged_known = 1'b1;
    csr_expect(REG_MESH_ADDR, 32'(eye * 1024 + row * 32 + last_column + 1));
  endtask

  // Rows 0 and 1 of the cells that the first blocks of each strip use, and of the next cell in odd strips,
  // which start halfway across their first cell.
  task automatic load_first_cells(int eye);
    for (int row = 0; row < 2; row++)
      for (int strip = 0; strip < 4; strip++)
        load_vertices(eye, row, strip_first_column[strip], strip_first_column[strip] + 1 + strip % 2);
  endtask

  task automatic write_bases(int left_image, int right_image);
    csr_write_word(REG_BASE_L_LO, image_base[left_image][31:0]);
    csr_write_word(REG_BASE_L_HI, 32'(image_base[left_image][39:32]));
    csr_write_word(REG_BASE_R_LO, image_base[right_image][31:0]);
    csr_write_word(REG_BASE_R_HI, 32'(image_base[right_image][39:32]));
  endtask

  task automatic start_frame(int left_image, int right_image, int left_pixels, int right_pixels);
    write_bases(left_image, right_image);
    frame_image[0] = left_image;
    frame_image[1] = right_image;
    u_sink_left.restart();
    u_sink_right.restart();
    u_sink_left.expect_pixels(left_pixels);
    u_sink_right.expect_pixels(right_pixels);
    walk_restart();
    hold_cells();
    frame_running = 1'b1;
    frame_start_watch = 1'b1;
    csr_write_word(REG_CTRL, 32'h1);
  endtask

  // reg_clk drops to its 10 ns while the bench only waits for pixels, since at the fast programming period its
  // edges take about a fifth of the simulation time.
  task automatic wait_pixels(int left_pixels, int right_pixels);
    int programming_half_ps;
    programming_half_ps = reg_half_ps;
    reg_half_ps = 5000;
    while (u_sink_left.received < left_pixels || u_sink_right.received < right_pixels)
      @(posedge clk);
    reg_half_ps = programming_half_ps;
  endtask

  task automatic wait_targets();
    wait_pixels(u_sink_left.target, u_sink_right.target);
  endtask

  task automatic report_rate(string figure);
    real last;
    longint cycles;
    last = u_sink_left.band_time > u_sink_right.band_time ? u_sink_left.band_time : u_sink_right.band_time;
    cycles = longint'($rtoi((last - frame_start_time) / period_ns + 0.5));
    $display("band 0 of both eyes: %0d pixels in %0d cycles from the ENABLE request", 2 * PIXELS_PER_BAND, cycles);
    $display("first pixel after %0d cycles on the left and %0d on the right",
             $rtoi((u_sink_left.first_time - frame_start_time) / period_ns + 0.5),
             $rtoi((u_sink_right.first_time - frame_start_time) / period_ns + 0.5));
    $display("ready cycles with no pixel, by strip: left %0d %0d %0d %0d, right %0d %0d %0d %0d",
             u_sink_left.gaps[0], u_sink_left.gaps[1], u_sink_left.gaps[2], u_sink_left.gaps[3],
             u_sink_right.gaps[0], u_sink_right.gaps[1], u_sink_right.gaps[2], u_sink_right.gaps[3]);
    $display("FIGURE %s %0.4f", figure, 2.0 * PIXELS_PER_BAND / real'(cycles));
  endtask

  // Port order of block n of an eye is band n / 360, column (n mod 360) / 4, strip n mod 4.
  int span_first = -1;
  int span_last = -1;
  int span_total = 0;

  function automatic void survey_span(int eye, int blocks);
    span_first = -1;
    span_last = -1;
    span_total = 0;
    for (int block = 0; block < blocks; block++) begin
      if (span_error(eye, block % 4, block / BLOCKS_PER_BAND, (block % BLOCKS_PER_BAND) / 4)) begin
        span_first = span_first < 0 ? block : span_first;
        span_last = block;
        span_total++;
      end
    end
  endfunction

  task automatic start_bench(int cycles, int reg_cycles);
    power_on(cycles, reg_cycles);
    read_config();
    csr_expect(REG_ID, ID_VALUE);
  endtask

  task automatic load_meshes(int left_kind, int right_kind);
    int kinds [2];
    kinds[0] = left_kind;
    kinds[1] = right_kind;
    for (int eye = 0; eye < eye_count; eye++) begin
      build_mesh(eye, kinds[eye]);
      load_mesh(eye, 0, 1);
    end
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    start_bench(64, 6);
    load_meshes(MESH_LENS, MESH_LENS);
    wait_drain();
    start_frame(0, 1, PIXELS_PER_BAND, PIXELS_PER_BAND);
    wait_targets();
    report_rate("pixels_per_cycle");
    csr_expect(REG_STATUS, STATUS_BUSY, 32'h0000_0303);
  endtask

  // TEST: FABRIC
  // The right eye's 1.1x mesh, shifted 84 lines down, maps the first blocks of band 1 onto entries that the last
  // blocks of band 0 still hold, and the complement images give many reused entries the complement of their words.
  task automatic test_fabric();
    add_image(2, image_base[2], image_seed[2], 1'b1);
    add_image(3, image_base[3], image_seed[3], 1'b1);
    start_bench(64, 6);
    load_meshes(MESH_LENS, MESH_ALIAS);
    wait_drain();
    start_frame(2, 3, PIXELS_PER_BAND + 16 * 64, PIXELS_PER_BAND + 16 * 64);
    wait_pixels(PIXELS_PER_BAND, PIXELS_PER_BAND);
    report_rate($sformatf("pixels_per_cycle_latency%0d", u_fabric.latency));
    wait_targets();
    csr_expect(REG_STATUS, STATUS_BUSY, 32'h0000_0303);
  endtask

  // TEST: STALLS, SPAN LIMIT AND BORDER
  // Every pixel offset of a block gets one stall of 100 to 1,000 cycles, half of them on each eye, and random
  // ready follows. An eye's stalls are five blocks apart, so that they step through all four strips.
  // The left eye's mesh puts some blocks of band 0 past the span limit, and the right eye's mesh points past
  // the left, right and bottom edges of the source frame, far past the left and right ones. Both do so within
  // the first 48 block columns of each strip.
  localparam int STALL_BLOCKS = 192;
  localparam int STALL_SPACING = 5;

  task automatic test_stalls();
    int pixels;
    int first;
    int last;
    int length;
    pixels = 64 * STALL_BLOCKS;
    for (int stall = 0; stall < stall_total; stall++) begin
      length = stall % 8 == 7 ? 1000 : 100 + 15 * (stall % 8);
      if (stall < stall_total / 2)
        u_sink_left.add_stall(2 + stall * STALL_SPACING, (stall * 37) % 64, length);
      else
        u_sink_right.add_stall(3 + (stall - stall_total / 2) * STALL_SPACING, (stall * 37) % 64, length);
    end
    u_sink_left.configure(READY_STALLS, 75, 32'h51ED_2701 ^ 32'(seed));
    u_sink_right.configure(READY_STALLS, 60, 32'h3C6E_F372 ^ 32'(seed));
    start_bench(64, 6);
    load_meshes(MESH_SPAN, MESH_BORDER);
    survey_span(1, pixels / 64);
    if (span_total != 0)
      fail($sformatf("border mesh gives %0d span error blocks", span_total));
    survey_span(0, pixels / 64);
    first = span_first;
    last = span_last;
    if (first < 0 || last >= STALL_BLOCKS)
      fail($sformatf("span mesh gives span error blocks %0d to %0d", first, last));
    $display("span errors expected in %0d left blocks from %0d to %0d", span_total, first, last);
    start_frame(0, 1, pixels, pixels);
    csr_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_SPAN_ERR | STATUS_MESH_ERR);

    // SPAN_ERR sets with the first black block and clears only on a write of 1
    wait_pixels(64 * first + 64, 0);
    repeat (64) @(posedge clk);
    csr_expect(REG_STATUS, STATUS_BUSY | STATUS_SPAN_ERR, STATUS_BUSY | STATUS_SPAN_ERR | STATUS_MESH_ERR);
    csr_write_word(REG_STATUS, 32'h0);
    csr_expect(REG_STATUS, STATUS_BUSY | STATUS_SPAN_ERR, STATUS_BUSY | STATUS_SPAN_ERR | STATUS_MESH_ERR);
    wait_pixels(64 * last + 64, 0);
    repeat (64) @(posedge clk);
    csr_write_word(REG_STATUS, STATUS_SPAN_ERR);
    csr_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_SPAN_ERR | STATUS_MESH_ERR);

    wait_targets();
    csr_expect(REG_STATUS, STATUS_BUSY, 32'h0000_0303);
    if (u_sink_left.span_blocks != span_total)
      fail($sformatf("%0d span error blocks checked, expected %0d", u_sink_left.span_blocks, span_total));
    if (u_sink_left.stall_next + u_sink_right.stall_next != stall_total)
      fail($sformatf("stalls done: left %0d, right %0d", u_sink_left.stall_next, u_sink_right.stall_next));
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    start_bench(64, 6);
    check_reset_values(1'b1);

    // unmapped addresses and ignored address bits
    csr_write_word(12'h034, 32'hFFFF_FFFF);
    csr_write_word(12'hFFC, 32'hFFFF_FFFF);
    csr_expect(12'h034, 32'h0);
    csr_expect(12'h100, 32'h0);
    csr_expect(12'h7FC, 32'h0);
    csr_expect(12'hFFC, 32'h0);
    csr_expect(12'h003, ID_VALUE);
    csr_expect(12'h00E, config_value());

    // read-only registers
    csr_write_word(REG_ID, 32'h0);
    csr_write_word(REG_CONFIG, 32'h0);
    csr_write_word(REG_STATUS, 32'hFFFF_FFFF);
    csr_expect(REG_ID, ID_VALUE);
    csr_expect(REG_CONFIG, config_value());
    csr_expect(REG_STATUS, 32'h0, ~STATUS_DRAIN);

    // read and write
    csr_write_word(REG_BASE_L_LO, 32'hFFFF_FFFF);
    csr_write_word(REG_BASE_L_HI, 32'hFFFF_FFFF);
    csr_write_word(REG_BASE_R_LO, 32'hA5A5_A5A5);
    csr_write_word(REG_BASE_R_HI, 32'h0000_005A);
    csr_write_word(REG_MESH_ADDR, 32'hFFFF_FFFF);
    csr_expect(REG_BASE_L_LO, 32'hFFFF_FFE0);
    csr_expect(REG_BASE_L_HI, 32'h0000_00FF);
    csr_expect(REG_BASE_R_LO, 32'hA5A5_A5A0);
    csr_expect(REG_BASE_R_HI, 32'h0000_005A);
    csr_expect(REG_MESH_ADDR, 32'h0000_07FF);
    csr_write_word(REG_BASE_L_LO, 32'h5A5A_5A5A);
    csr_write_word(REG_BASE_L_HI, 32'h0000_00A5);
    csr_write_word(REG_BASE_R_LO, 32'h0000_001F);
    csr_write_word(REG_BASE_R_HI, 32'hFFFF_FFFF);
    csr_expect(REG_BASE_L_LO, 32'h5A5A_5A40);
    csr_expect(REG_BASE_L_HI, 32'h0000_00A5);
    csr_expect(REG_BASE_R_LO, 32'h0);
    csr_expect(REG_BASE_R_HI, 32'h0000_00FF);
    csr_write_word(REG_MESH_DATA0, 32'hDEAD_BEEF);
    csr_write_word(REG_MESH_DATA1, 32'h0123_4567);
    csr_write_word(REG_MESH_DATA2, 32'h89AB_CDEF);
    csr_expect(REG_MESH_DATA0, 32'hDEAD_BEEF);
    csr_expect(REG_MESH_DATA1, 32'h0123_4567);
    csr_expect(REG_MESH_DATA2, 32'h89AB_CDEF);
    csr_write_word(REG_MESH_ADDR, 32'h0000_07FD);
    csr_write_word(REG_MESH_DATA3, 32'h00C3_5A96);
    csr_expect(REG_MESH_DATA3, 32'h00C3_5A96, 32'h00FF_FFFF);
    csr_expect(REG_MESH_ADDR, 32'h0000_07FE);
    csr_expect(REG_STATUS, 32'h0, STATUS_MESH_ERR | STATUS_SPAN_ERR | STATUS_BUSY);
    csr_write_word(REG_CTRL, 32'h0);
    csr_expect(REG_CTRL, 32'h0);
    staged_known = 1'b0;

    // a frame on a mesh in which only the last data word changes between vertices
    load_meshes(MESH_STAGED, MESH_STAGED);
    start_frame(4, 5, 16 * 64, 16 * 64);
    csr_expect(REG_CTRL, 32'h1);
    csr_expect(REG_STATUS, STATUS_BUSY, 32'h0000_0303);

    // bases written during a frame wait for the next frame
    write_bases(6, 7);
    csr_expect(REG_BASE_L_LO, image_base[6][31:0]);
    csr_expect(REG_BASE_R_HI, 32'(image_base[7][39:32]));

    // a mesh write during a frame is dropped
    csr_write_word(REG_MESH_ADDR, 32'd1);
    csr_write_word(REG_MESH_DATA0, 32'hFFFF_FFFF);
    csr_write_word(REG_MESH_DATA1, 32'hFFFF_FFFF);
    csr_write_word(REG_MESH_DATA2, 32'hFFFF_FFFF);
    csr_write_word(REG_MESH_DATA3, 32'h00FF_FFFF);
    csr_expect(REG_MESH_ADDR, 32'd1);
    csr_expect(REG_STATUS, STATUS_BUSY | STATUS_MESH_ERR, 32'h0000_0303);
    csr_write_word(REG_STATUS, 32'h0);
    csr_expect(REG_STATUS, STATUS_BUSY | STATUS_MESH_ERR, 32'h0000_0303);
    csr_write_word(REG_STATUS, STATUS_MESH_ERR);
    csr_expect(REG_STATUS, STATUS_BUSY, 32'h0000_0303);
    staged_known = 1'b0;

    // clearing ENABLE lets the frame run on
    csr_write_word(REG_CTRL, 32'h0);
    csr_expect(REG_CTRL, 32'h0);
    wait_targets();
    csr_expect(REG_STATUS, STATUS_BUSY, 32'h0000_0303);

    // after rst_n the registers are back at reset, the mesh is not, and the new bases are used
    pulse_rst(RESET_CYCLES);
    csr_expect(REG_STATUS, STATUS_DRAIN);
    check_reset_values(1'b1);
    start_frame(6, 7, 16 * 64, 16 * 64);
    wait_targets();
    csr_read_word(REG_STATUS, data);
    if (data[0] != 1'b1 || data[9:8] != 2'b00)
      fail($sformatf("STATUS %h in the second frame", data));
  endtask

  // TEST: RESETS
  // Each reset falls in turn at every reg_clk cycle of a register transfer, at a phase that moves from one cycle
  // to the next. A transfer acknowledged before rst_n fell was done before the reset, one acknowledged after the
  // release was done on the reset state, and one acknowledged while rst_n was low may be either.
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] value;
    bit aborted;
    real ack_time;
    real fall_time;
    real rise_time;

    // both resets at their minimum from a random state, and a read in the first cycle after them
    start_bench(RESET_CYCLES, REG_RESET_CYCLES);
    check_reset_values(1'b1);
    sweep_steps = 2 * (transfer_cycles + 2);
    $display("a register transfer takes %0d reg_clk cycles, so each reset falls at %0d points", transfer_cycles, sweep_steps / 2);

    // rst_n through a write and through a read
    for (int step = 0; step < sweep_steps; step++) begin
      bit write = step % 2 == 0;
      int delay = step / 2;
      value = 32'h1000_0000 + 32'(step) * 32'h0101_0120;
      if (!write)
        csr_write_word(REG_BASE_R_LO, value);
      fork
        csr_transfer(write, write ? REG_BASE_L_LO : REG_BASE_R_LO, value, data, aborted, ack_time);
        begin
          @(posedge csr_req);
          repeat (delay) @(posedge reg_clk);
          #((step * 1370 % 9000) * 1ps);
          fall_time = $realtime;
          pulse_rst(RESET_CYCLES);
          rise_time = $realtime;
        end
      join
      if (aborted)
        fail("a transfer was cut with reg_rst_n high");
      if (!write) begin
        if (ack_time < fall_time && data !== value)
          fail($sformatf("read acknowledged before rst_n gives %h, expected %h", data, value));
        if (ack_time > rise_time && data !== 32'h0)
          fail($sformatf("read acknowledged after rst_n gives %h, expected the reset value", data));
        if (data !== value && data !== 32'h0)
          fail($sformatf("read through rst_n gives %h", data));
        csr_expect(REG_BASE_R_LO, 32'h0);
      end else begin
        csr_read_word(REG_BASE_L_LO, data);
        if (ack_time < fall_time && data !== 32'h0)
          fail($sformatf("write acknowledged before rst_n left %h", data));
        if (ack_time > rise_time && data !== (value & 32'hFFFF_FFE0))
          fail($sformatf("write acknowledged after rst_n left %h, expected %h", data, value & 32'hFFFF_FFE0));
        if (data !== (value & 32'hFFFF_FFE0) && data !== 32'h0)
          fail($sformatf("write through rst_n left %h", data));
      end
      csr_expect(REG_CTRL, 32'h0);
    end

    // reg_rst_n through a write and through a read, and the register block keeps its contents
    for (int step = 0; step < sweep_steps; step++) begin
      bit write = step % 2 == 0;
      int delay = step / 2;
      logic [31:0] old_value = 32'h2000_0040 + 32'(step) * 32'h0004_0020;
      value = 32'h7000_0000 + 32'(step) * 32'h0101_0040;
      csr_write_word(REG_BASE_L_LO, old_value);
      fork
        csr_transfer(write, REG_BASE_L_LO, value, data, aborted, ack_time);
        begin
          @(posedge csr_req);
          repeat (delay) @(posedge reg_clk);
          #((step * 2710 % 9000) * 1ps);
          fall_time = $realtime;
          pulse_reg_rst(REG_RESET_CYCLES);
        end
      join
      csr_read_at_release(REG_BASE_L_LO, data);
      if (write && ack_time > 0.0 && ack_time < fall_time && data !== value)
        fail($sformatf("write done before reg_rst_n was lost: %h, expected %h", data, value));
      if (write && data !== value && data !== old_value)
        fail($sformatf("write through reg_rst_n left %h, expected %h or %h", data, old_value, value));
      if (!write && data !== old_value)
        fail($sformatf("read through reg_rst_n changed the register to %h", data));
      csr_expect(REG_ID, ID_VALUE);
    end

    // both resets together through a write
    for (int step = 0; step < together_steps; step++) begin
      value = 32'h3000_0000 + 32'(step) * 32'h0110_0020;
      csr_write_word(REG_BASE_R_LO, 32'h0F0F_0F00);
      fork
        csr_transfer(1'b1, REG_BASE_R_LO, value, data, aborted, ack_time);
        begin
          @(posedge csr_req);
          repeat (step) @(posedge reg_clk);
          pulse_both();
        end
      join
      csr_expect_at_release(REG_BASE_R_LO, 32'h0);
      csr_expect(REG_STATUS, STATUS_DRAIN);
    end

    // test_mode passes both resets straight through, and a reset follows the return to functional mode
    test_mode = 1'b1;
    pulse_both();
    csr_expect_at_release(REG_STATUS, STATUS_DRAIN);
    csr_write_word(REG_BASE_L_HI, 32'h0000_0033);
    csr_expect(REG_BASE_L_HI, 32'h0000_0033);
    @(negedge clk);
    test_mode = 1'b0;
    pulse_both();

    // a frame after all of it, on the first cells alone, since mesh writes are slow at 10 ns
    check_reset_values(1'b1);
    for (int eye = 0; eye < eye_count; eye++) begin
      build_mesh(eye, MESH_STAGED);
      load_first_cells(eye);
    end
    start_frame(2, 3, 8 * 64, 8 * 64);
    wait_targets();
  endtask

  // TEST: RESETS IN TRAFFIC
  task automatic wait_in_flight(int beats);
    int waited;
    waited = 0;
    while (u_fabric.outstanding < beats) begin
      @(posedge clk);
      waited++;
      if (waited > 20000)
        fail($sformatf("never %0d beats in flight", beats));
    end
  endtask

  task automatic test_traffic_resets();
    logic [31:0] data;
    int blocks;
    blocks = 40;
    start_bench(64, 6);
    load_meshes(MESH_LENS, MESH_IDENTITY);
    u_sink_left.configure(READY_RANDOM, 90, 32'h0BAD_F00D ^ 32'(seed));
    u_sink_right.configure(READY_ALWAYS, 100, 32'h600D_CAFE ^ 32'(seed));

    // rst_n alone, with reads in flight
    start_frame(0, 1, 64 * blocks, 64 * blocks);
    wait_targets();
    wait_in_flight(48);
    $display("rst_n with %0d beats in flight", u_fabric.outstanding);
    pulse_rst(RESET_CYCLES);
    csr_expect(REG_STATUS, STATUS_DRAIN);
    check_reset_values(1'b1);
    repeat (DRAIN_CYCLES + 64) @(posedge clk);
    csr_expect(REG_STATUS, 32'h0);
    if (!u_fabric.idle())
      fail("reads from before rst_n still in flight after the drain");

    // the next frame reads other buffers with the same mesh
    start_frame(2, 3, 64 * blocks, 64 * blocks);
    wait_targets();

    // reg_rst_n alone keeps the registers and the frame
    fork
      csr_transfer(1'b0, REG_STATUS, 32'h0, data, ignored_abort, ignored_ack_time);
      pulse_reg_rst(REG_RESET_CYCLES);
    join
    csr_expect_at_release(REG_CTRL, 32'h1);
    csr_expect(REG_BASE_L_LO, image_base[2][31:0]);
    csr_expect(REG_BASE_R_HI, 32'(image_base[3][39:32]));
    csr_expect(REG_STATUS, STATUS_BUSY, 32'h0000_0303);
    u_sink_left.expect_pixels(64 * (blocks + 20));
    u_sink_right.expect_pixels(64 * (blocks + 20));
    wait_targets();

    // both resets together, with reads in flight
    wait_in_flight(32);
    pulse_both();
    csr_expect_at_release(REG_STATUS, STATUS_DRAIN);
    check_reset_values(1'b1);
    start_frame(4, 5, 64 * blocks, 64 * blocks);
    wait_targets();
  endtask

  // TEST: DIRECTED
  // The stairs mesh drops one tile row a block and moves half a source pixel a pixel, so that in every slice
  // block 0 reads only tile (m, 0), block 1 reads (m, 0) and (m, 1) and its box also holds tile column m + 1,
  // which its footprints never read. One channel runs two lines below the other two, and it is red, green,
  // blue and red again in strips 0 to 3, so that in block 1 that channel alone reads (m, 1) for some pixels.
  // Every frame loads vertex rows 0 and 1 whole. An eye takes at most one pixel a cycle, so within the watchdog's
  // 80,000 cycles it stays in bands 0 to 3, which read only those rows, even when it runs far ahead of the other.
  localparam int STAIRS_COLUMNS = 4;
  localparam int WIDE_COLUMNS = 3;
  localparam int SWEEP_COLUMNS = 2;
  localparam int LOWER_LATENCY = 640;
  localparam int UNREAD_LATENCY = 700;
  localparam int REQUEST_HOLD = 250;
  localparam int LONG_RESET_CYCLES = 2000;
  localparam real LEAD_LINES = 2.0;

  function automatic int column_strip(int column);
    return column <= 6 ? 0 : column <= 14 ? 1 : column <= 21 ? 2 : 3;
  endfunction

  function automatic void build_stairs(int eye);
    for (int row = 0; row < mesh_size; row++) begin
      for (int column = 0; column < mesh_size; column++) begin
        int strip = column_strip(column);
        real local_x = 96.0 * column - 720.0 * strip;
        real x = 16.0 * (20 + 40 * strip) + 6.45 + 0.5 * local_x;
        real y = -13.5 + local_x + 96.0 * row;
        for (int channel = 0; channel < channel_count; channel++) begin
          mesh[eye][row][column][2 * channel] = fixed(x);
          mesh[eye][row][column][2 * channel + 1] = fixed(channel == strip % 3 ? y + LEAD_LINES : y);
        end
      end
    end
  endfunction

  // Strip 2 of the left eye at 15.75 source pixels a pixel, so that its boxes span 8 or 9 tile columns.
  function automatic void build_wide(int eye);
    for (int row = 0; row < mesh_size; row++) begin
      for (int column = 15; column <= 17; column++) begin
        real x = column == 15 ? 100.0 : column == 16 ? 1612.0 : 1708.0;
        for (int channel = 0; channel < channel_count; channel++) begin
          mesh[eye][row][column][2 * channel] = fixed(x);
          mesh[eye][row][column][2 * channel + 1] = fixed(96.0 * row + 0.3);
        end
      end
    end
  endfunction

  // Strip 0 on one source column, one line higher for each pixel to the right and seven lower for each line.
  // Block 0's box is one tile column and eight tile rows, and block 1's box is one row higher, so its only new
  // tile takes the entry of the tile requested just before it. Block 1 must wait for that tile's own beats.
  // The tile one row above the bottom of block 0's box comes late, so that block 0's pixels that read it must
  // wait for its own beats while the tiles before it are filled.
  function automatic void build_ladder(int eye);
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        real y = 51.5 + 672.0 * row - 96.0 * column;
        for (int channel = 0; channel < channel_count; channel++) begin
          mesh[eye][row][column][2 * channel] = fixed(70.5);
          mesh[eye][row][column][2 * channel + 1] = fixed(y);
        end
      end
    end
  endfunction

  function automatic void check_ladder(int eye, output int tile, output int bottom);
    int x_low;
    int x_high;
    int y_low;
    int y_high;
    block_box(eye, 0, 0, 0, x_low, x_high, y_low, y_high);
    tile = x_low / tile_width;
    bottom = y_high / 8;
    if (x_high / tile_width != tile || bottom - y_low / 8 != 7)
      fail($sformatf("ladder mesh: block 0 box is tiles %0d to %0d, rows %0d to %0d", tile, x_high / tile_width, y_low / 8, bottom));
    block_box(eye, 0, 0, 1, x_low, x_high, y_low, y_high);
    if (x_low / tile_width != tile || x_high / tile_width != tile || y_low / 8 != bottom - 8 || y_high / 8 != bottom - 1)
      fail($sformatf("ladder mesh: block 1 box is tiles %0d to %0d, rows %0d to %0d", x_low / tile_width, x_high / tile_width,
                     y_low / 8, y_high / 8));
    if (!footprint_reads(eye, 0, 0, 1, tile, bottom - 8))
      fail($sformatf("ladder mesh: block 1 never reads tile (%0d, %0d)", tile, bottom - 8));
    if (!footprint_reads(eye, 0, 0, 0, tile, bottom - 1))
      fail($sformatf("ladder mesh: block 0 never reads tile (%0d, %0d)", tile, bottom - 1));
  endfunction

  // Sixteen source pixels a pixel across and eight down, so that the box of every block is the whole window of
  // the directory, 128 x 64 source pixels, and each footprint lies inside one tile. The next block takes every
  // entry again for a tile of its own, which it can do only after this block has released them. Block 0 of each
  // strip covers the tiles that the stairs mesh read there, now from another buffer, so that an entry that is
  // valid without a fill of its own hits a tile of an earlier frame.
  function automatic void build_sweep(int eye);
    for (int row = 0; row < mesh_size; row++) begin
      for (int column = 0; column < mesh_size; column++) begin
        int strip = column_strip(column);
        real x = 16.0 * (96.0 * column - 720.0 * strip) + 16.0 * (16 + 40 * strip) + 6.5;
        real y = 8.0 * 96.0 * row + 2.5;
        for (int channel = 0; channel < channel_count; channel++) begin
          mesh[eye][row][column][2 * channel] = fixed(x);
          mesh[eye][row][column][2 * channel + 1] = fixed(y);
        end
      end
    end
  endfunction

  function automatic void check_sweep(int eye);
    int x_low;
    int x_high;
    int y_low;
    int y_high;
    int next_x;
    for (int strip = 0; strip < 4; strip++) begin
      next_x = -1;
      for (int column = 0; column < SWEEP_COLUMNS; column++) begin
        block_box(eye, strip, 0, column, x_low, x_high, y_low, y_high);
        if (x_high / tile_width - x_low / tile_width + 1 != window_columns || y_low / 8 != 0 || y_high / 8 != 7)
          fail($sformatf("sweep mesh: block %0d of eye %0d strip %0d has tiles %0d to %0d, rows %0d to %0d", column, eye, strip,
                         x_low / tile_width, x_high / tile_width, y_low / 8, y_high / 8));
        if (next_x >= 0 && x_low / tile_width != next_x)
          fail($sformatf("sweep mesh: block %0d of eye %0d strip %0d starts at tile %0d, expected %0d", column, eye, strip,
                         x_low / tile_width, next_x));
        next_x = x_high / tile_width + 1;
      end
    end
  endfunction

  task automatic test_directed();
    int x_low;
    int x_high;
    int y_low;
    int y_high;
    int tile;
    int unread_x;
    int unread_y;
    int ladder_x;
    int ladder_y;
    int pixels;
    int wide;
    int over;
    pixels = 64 * 4 * STAIRS_COLUMNS;
    start_bench(64, 6);
    u_fabric.configure(100, 16, 100, 0, 32'h5EED_0D17 ^ 32'(seed));
    u_fabric.pace = 1'b1;
    for (int eye = 0; eye < eye_count; eye++) begin
      build_stairs(eye);
      load_mesh(eye, 0, 1);
    end
    wait_drain();
    $display("cycle %0d: meshes loaded", cycle);

    // every slice's lower tile row comes late, so a pixel that reads it must wait
    for (int eye = 0; eye < eye_count; eye++) begin
      for (int strip = 0; strip < 4; strip++) begin
        block_box(eye, strip, 0, 0, x_low, x_high, y_low, y_high);
        tile = x_low / tile_width;
        if (x_high / tile_width != tile || y_high / 8 != 0)
          fail($sformatf("stairs mesh: block 0 of eye %0d strip %0d covers more than tile (%0d, 0)", eye, strip, tile));
        if (!footprint_reads(eye, strip, 0, 1, tile, 1) || footprint_reads(eye, strip, 0, 0, tile, 1))
          fail($sformatf("stairs mesh: tile (%0d, 1) of eye %0d strip %0d is not first read in block 1", tile, eye, strip));
        if (!footprint_alone(eye, strip, 0, 1, strip % 3, tile, 1))
          fail($sformatf("stairs mesh: channel %0d of eye %0d strip %0d never reads tile (%0d, 1) alone", strip % 3, eye, strip, tile));
        u_fabric.add_slow(tile_address(eye, tile, 1), LOWER_LATENCY);
      end
    end
    u_fabric.hold_requests(REQUEST_HOLD);
    start_frame(0, 1, pixels, pixels);
    wait_targets();
    for (int index = 0; index < u_fabric.slow_count; index++)
      if (u_fabric.slow_done[index] == 0)
        fail($sformatf("slow tile %0d was never requested", index));
    $display("cycle %0d, frame 1: lower tile rows %0d cycles late, request order checked for %0d left and %0d right requests", cycle,
             LOWER_LATENCY, walk_checked[0], walk_checked[1]);

    // rst_n held long with reads in flight, which the fabric returns after the release
    wait_in_flight(48);
    $display("cycle %0d: rst_n held %0d cycles with %0d beats in flight", cycle, LONG_RESET_CYCLES, u_fabric.outstanding);
    pulse_rst(LONG_RESET_CYCLES);
    csr_expect(REG_STATUS, STATUS_DRAIN);

    // span of exactly 8 and of 9 tile columns in strip 2 of the left eye, and the ladder in its strip 0, loaded
    // during the drain
    build_wide(0);
    build_ladder(0);
    load_mesh(0, 0, 1);
    while (reset_high_cycles < DRAIN_CYCLES + 64)
      @(posedge clk);
    csr_expect(REG_STATUS, 32'h0);
    if (!u_fabric.idle())
      fail("reads from before rst_n still in flight after the drain");
    pixels = 64 * 4 * WIDE_COLUMNS;
    wide = 0;
    over = 0;
    for (int column = 0; column < WIDE_COLUMNS; column++) begin
      if (box_columns(0, 2, 0, column) == window_columns && !span_error(0, 2, 0, column))
        wide++;
      if (box_columns(0, 2, 0, column) == window_columns + 1 && span_error(0, 2, 0, column))
        over++;
    end
    if (wide == 0 || over == 0)
      fail($sformatf("wide mesh gives %0d blocks of %0d tile columns and %0d of %0d", wide, window_columns, over, window_columns + 1));
    check_ladder(0, ladder_x, ladder_y);
    survey_span(0, 4 * WIDE_COLUMNS);
    $display("frame 2: %0d blocks span %0d tile columns, %0d blocks span %0d, span errors in blocks %0d to %0d",
             wide, window_columns, over, window_columns + 1, span_first, span_last);

    // a box tile that no footprint reads, returned late, holds the block's last pixel
    u_fabric.clear_slow();
    block_box(1, 0, 0, 1, x_low, x_high, y_low, y_high);
    unread_x = x_high / tile_width;
    unread_y = y_high / 8;
    if (footprint_reads(1, 0, 0, 1, unread_x, unread_y))
      fail($sformatf("stairs mesh: block 1 of the right eye reads tile (%0d, %0d)", unread_x, unread_y));
    u_fabric.add_slow(tile_address(3, unread_x, unread_y), UNREAD_LATENCY);
    u_fabric.add_slow(tile_address(2, ladder_x, ladder_y - 1), LOWER_LATENCY);
    u_sink_right.watch_pixel = 4 * 64 + 63;
    u_fabric.hold_requests(REQUEST_HOLD);
    start_frame(2, 3, pixels, pixels);
    csr_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_SPAN_ERR | STATUS_MESH_ERR);
    wait_pixels(64 * span_last + 64, 0);
    repeat (64) @(posedge clk);
    csr_expect(REG_STATUS, STATUS_BUSY | STATUS_SPAN_ERR, STATUS_BUSY | STATUS_SPAN_ERR | STATUS_MESH_ERR);
    wait_targets();
    if (u_fabric.slow_done[0] == 0)
      fail("the unread tile was never requested");
    if (u_fabric.slow_done[1] == 0)
      fail("the late ladder tile was never requested");
    if (u_sink_right.watch_time <= u_fabric.slow_done_time[0])
      fail($sformatf("pixel 63 of block 1 of right strip 0 left at %0.3f ns, before its unread tile at %0.3f ns",
                     u_sink_right.watch_time, u_fabric.slow_done_time[0]));
    if (u_sink_left.span_blocks != span_total)
      fail($sformatf("%0d span error blocks checked, expected %0d", u_sink_left.span_blocks, span_total));
    $display("frame 2: unread tile (%0d, %0d) back at %0.3f ns, the block's last pixel at %0.3f ns; request order checked for %0d left and %0d right requests",
             unread_x, unread_y, u_fabric.slow_done_time[0], u_sink_right.watch_time, walk_checked[0], walk_checked[1]);

    // every entry of every slice taken twice, meshes loaded during the drain
    u_fabric.clear_slow();
    pulse_rst(RESET_CYCLES);
    for (int eye = 0; eye < eye_count; eye++) begin
      build_sweep(eye);
      check_sweep(eye);
      load_mesh(eye, 0, 1);
    end
    while (reset_high_cycles < DRAIN_CYCLES + 64)
      @(posedge clk);
    csr_expect(REG_STATUS, 32'h0);
    pixels = 64 * 4 * SWEEP_COLUMNS;
    start_frame(4, 5, pixels, pixels);
    wait_targets();
    $display("cycle %0d, frame 3: %0d blocks a slice of %0d tiles each, request order checked for %0d left and %0d right requests",
             cycle, SWEEP_COLUMNS, 8 * window_columns, walk_checked[0], walk_checked[1]);
  endtask

  // TEST: RESET IN TEST MODE
  // scan_en stays low throughout. test_mode keeps the synchronizers' own flops from clearing, so in test mode
  // rst_n reaches the clk side only through their bypass.
  task automatic test_test_mode_reset();
    start_bench(64, 6);
    wait_drain();

    // registers away from their reset values
    csr_write_word(REG_BASE_L_LO, 32'h5A5A_5A40);
    csr_write_word(REG_BASE_R_HI, 32'h0000_00A5);
    csr_write_word(REG_MESH_ADDR, 32'h0000_0123);
    csr_write_word(REG_MESH_DATA0, 32'hDEAD_BEEF);
    csr_expect(REG_BASE_L_LO, 32'h5A5A_5A40);
    csr_expect(REG_BASE_R_HI, 32'h0000_00A5);
    csr_expect(REG_MESH_ADDR, 32'h0000_0123);
    csr_expect(REG_MESH_DATA0, 32'hDEAD_BEEF);
    csr_expect(REG_STATUS, 32'h0);

    // rst_n alone in test mode
    @(negedge clk);
    test_mode = 1'b1;
    pulse_rst(RESET_CYCLES);
    @(negedge clk);
    test_mode = 1'b0;

    // The registers are read before the reset that follows the return from test mode, so that only the pulse
    // in test mode can have reset them and started the drain.
    csr_expect(REG_STATUS, STATUS_DRAIN);
    check_reset_values(1'b1);
    wait_drain();
    csr_expect(REG_STATUS, 32'h0);

    // the reset that follows the return
    pulse_rst(RESET_CYCLES);
    csr_expect(REG_STATUS, STATUS_DRAIN);
    csr_write_word(REG_BASE_L_LO, 32'hA5A5_A5A0);
    csr_expect(REG_BASE_L_LO, 32'hA5A5_A5A0);
  endtask

  // TEST: FRAME END
  // Two whole frames with no reset between them. The second starts on its own, on bases written during the
  // first, and ends after ENABLE is cleared in it. The mesh folds back at vertex row 15, so that the last band
  // of a frame reads the source tiles that the first band of the next frame reads, and a tile that outlived
  // its frame would be hit there instead of fetched.
  localparam int FRAME_BANDS = 360;
  localparam int FRAME_PIXELS = FRAME_BANDS * PIXELS_PER_BAND;
  localparam int FRAME_BLOCKS = FRAME_BANDS * BLOCKS_PER_BAND;
  localparam int CELL_BANDS = CELL / 8;
  localparam logic [31:0] STATUS_FIELDS = 32'hFFFF_0303;
  localparam int BASE_BAND = 20;          // band of the first frame in which the next bases are written
  localparam int DISABLE_BAND = 40;       // band of the second frame in which ENABLE is cleared
  localparam int POLL_BANDS = 24;
  localparam int END_POLL_PIXELS = 1024;
  localparam int END_MARGIN = 32;         // clk cycles from the last pixel to a read that must see the frame end
  localparam int QUIET_CYCLES = 5000;

  bit chain_frames = 1'b0;
  int frames_done = 0;
  int next_image [2] = '{0, 1};
  real frame_end_time [3] = '{0.0, 0.0, 0.0};
  longint frame_values [3] = '{0, 0, 0};
  longint frame_pixels [3] = '{0, 0, 0};
  string spoil = "";

  // Each frame's last pixel on both ports moves the models to the next frame at once, since the next frame
  // may request tiles a few tens of cycles after it.
  always @(negedge clk) begin
    if (chain_frames && u_sink_left.received >= FRAME_PIXELS && u_sink_right.received >= FRAME_PIXELS) begin
      frames_done++;
      frame_end_time[frames_done] = u_sink_left.watch_time > u_sink_right.watch_time ? u_sink_left.watch_time
                                                                                     : u_sink_right.watch_time;
      frame_values[frames_done] = u_sink_left.values_checked + u_sink_right.values_checked;
      frame_pixels[frames_done] = longint'(u_sink_left.received) + longint'(u_sink_right.received);
      if (frames_done == 1) begin
        frame_image = next_image;
        u_sink_left.restart();
        u_sink_right.restart();
        walk_restart();
      end else begin
        frame_running = 1'b0;
        chain_frames = 1'b0;
      end
    end
  end

  function automatic void build_fold(int eye);
    build_mesh(eye, MESH_LENS);
    for (int row = (mesh_used + 1) / 2; row < mesh_used; row++)
      for (int column = 0; column < mesh_size; column++)
        for (int coordinate = 0; coordinate < coordinate_count; coordinate++)
          mesh[eye][row][column][coordinate] = mesh[eye][mesh_used - 1 - row][column][coordinate];
  endfunction

  // Values are checked in the first three and last two bands and on both sides of every cell row boundary.
  function automatic void choose_value_bands();
    for (int band = 0; band < FRAME_BANDS; band++) begin
      bit chosen = band < 3 || band >= FRAME_BANDS - 2 || band % CELL_BANDS == 0 || band % CELL_BANDS == CELL_BANDS - 1;
      u_sink_left.value_band[band] = chosen;
      u_sink_right.value_band[band] = chosen;
    end
  endfunction

  function automatic logic [31:0] status_value(bit busy, int count);
    return {16'(count), 15'h0, busy};
  endfunction

  task automatic expect_running(int frame);
    csr_expect(REG_STATUS, status_value(1'b1, frame - 1), STATUS_FIELDS);
  endtask

  // Polled every 64 cycles, which is fine enough for a band of 23,040.
  task automatic wait_band(int band);
    while (u_sink_left.received < band * PIXELS_PER_BAND || u_sink_right.received < band * PIXELS_PER_BAND)
      repeat (64) @(posedge clk);
  endtask

  // A read acknowledged before the last pixel went out must find the frame running, and a read requested
  // END_MARGIN cycles after it must find the count moved on. A read in between may find either.
  task automatic poll_frame_end(int frame);
    logic [31:0] running;
    logic [31:0] ended;
    logic [31:0] data;
    real requested;
    int polls;
    running = status_value(1'b1, frame - 1);
    ended = status_value(frame == 1, spoil == "count" ? frame + 1 : frame);
    polls = 0;
    while (frames_done < frame && (u_sink_left.received < FRAME_PIXELS - END_POLL_PIXELS ||
                                   u_sink_right.received < FRAME_PIXELS - END_POLL_PIXELS))
      repeat (64) @(posedge clk);
    forever begin
      requested = $realtime;
      csr_read_word(REG_STATUS, data);
      data &= STATUS_FIELDS;
      polls++;
      if (frames_done < frame || agent_ack_time < frame_end_time[frame]) begin
        if (data !== running)
          fail($sformatf("frame %0d: STATUS %h before its last pixel, expected %h", frame, data, running));
      end else if (requested > frame_end_time[frame] + END_MARGIN * period_ns) begin
        if (data !== ended)
          fail($sformatf("frame %0d: STATUS %h %0d cycles after its last pixel, expected %h", frame, data,
                         $rtoi((requested - frame_end_time[frame]) / period_ns), ended));
        break;
      end else if (data !== running && data !== ended) begin
        fail($sformatf("frame %0d: STATUS %h at its last pixel, expected %h or %h", frame, data, running, ended));
      end
    end
    $display("frame %0d: last pixel at cycle %0d, STATUS read %0d times around it, then %h", frame,
             $rtoi(frame_end_time[frame] / period_ns), polls, data);
  endtask

  // The frame's register writes at their bands, then STATUS every few bands.
  task automatic watch_frame(int frame);
    if (frame == 1) begin
      wait_band(BASE_BAND);
      write_bases(2, 3);
      csr_expect(REG_BASE_L_LO, image_base[2][31:0]);
      csr_expect(REG_BASE_L_HI, 32'(image_base[2][39:32]));
      csr_expect(REG_BASE_R_LO, image_base[3][31:0]);
      csr_expect(REG_BASE_R_HI, 32'(image_base[3][39:32]));
      $display("frame 1: bases of buffers 2 and 3 written in band %0d", BASE_BAND);
    end else begin
      wait_band(DISABLE_BAND);
      csr_write_word(REG_CTRL, 32'h0);
      csr_expect(REG_CTRL, 32'h0);
      $display("frame 2: ENABLE cleared in band %0d", DISABLE_BAND);
    end
    for (int band = POLL_BANDS; band < FRAME_BANDS; band += POLL_BANDS) begin
      wait_band(band);
      expect_running(frame);
      if (band % 48 == 0)
        $display("frame %0d: band %0d at cycle %0d", frame, band, cycle);
    end
    poll_frame_end(frame);
  endtask

  task automatic test_frame_end();
    longint frame_cycles [3];
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 40_000_000;
    void'($value$plusargs("spoil=%s", spoil));
    start_bench(64, 6);
    for (int eye = 0; eye < eye_count; eye++) begin
      build_fold(eye);
      load_mesh(eye, 0, mesh_used - 1);
      survey_span(eye, FRAME_BLOCKS);
      if (span_total != 0)
        fail($sformatf("fold mesh of eye %0d gives %0d span error blocks", eye, span_total));
    end
    wait_drain();
    csr_expect(REG_STATUS, status_value(1'b0, 0), STATUS_FIELDS);
    $display("cycle %0d: both meshes loaded, rows 0 to %0d", cycle, mesh_used - 1);

    // A spoiled run expects what the design must not do, so it must fail.
    next_image = spoil == "base" ? '{4, 5} : '{2, 3};
    choose_value_bands();
    u_sink_left.watch_pixel = FRAME_PIXELS - 1;
    u_sink_right.watch_pixel = FRAME_PIXELS - 1;
    chain_frames = 1'b1;
    start_frame(0, 1, FRAME_PIXELS, FRAME_PIXELS);
    expect_running(1);
    watch_frame(1);
    watch_frame(2);

    // nothing more after the second frame
    repeat (QUIET_CYCLES) @(posedge clk);
    csr_expect(REG_STATUS, status_value(1'b0, 2), STATUS_FIELDS);
    csr_expect(REG_CTRL, 32'h0);

    frame_cycles[1] = longint'($rtoi((frame_end_time[1] - frame_start_time) / period_ns + 0.5));
    frame_cycles[2] = longint'($rtoi((frame_end_time[2] - frame_end_time[1]) / period_ns + 0.5));
    for (int frame = 1; frame <= 2; frame++)
      $display("FRAME_END frame %0d cycles %0d pixels %0d values %0d", frame, frame_cycles[frame], frame_pixels[frame],
               frame_values[frame] - frame_values[frame - 1]);
    $display("no frame and no tile request for %0d cycles after the second frame", QUIET_CYCLES);
  endtask

  // TEST: REGISTER PORT AND RST_N
  // rst_n alone meets register accesses at every point of the handshake, with reg_clk at 10 ns. An access is
  // acknowledged at the first rising edge of reg_clk that sees csr_ack at 1. A csr_ack that has risen is still 1 at
  // the next rising edge, so an access whose csr_ack rose before rst_n fell is complete: the reset clears what it
  // wrote and it is not answered again. From the first rising edge after rst_n falls, csr_ack is 0 until the clk
  // side is back and has answered. Any access whose csr_ack had not risen when rst_n fell must be done once after
  // the release, on the reset state, and answered once.
  localparam int PORT_BOUND = 7;               // reg_clk cycles from a csr_req edge to the csr_ack edge
  localparam int PORT_PATIENCE = 40;           // reg_clk cycles that a requester waits for csr_ack
  localparam int PORT_LONGEST_RESET = 80;
  localparam int SWEEP_FIRST_PS = 300;
  localparam int SWEEP_STEP_PS = 900;
  localparam int AFTER_FIRST_PS = 100;
  localparam int HOLD_LONGEST = 10;
  localparam logic [31:0] BASE_MASK = 32'hFFFF_FFE0;
  localparam logic [31:0] VERTEX_MASK = 32'h00FF_FFFF;
  localparam int HOLD_FIXED = 0;               // csr_req held a fixed count of cycles after the acknowledge
  localparam int HOLD_WATCH = 1;               // as HOLD_FIXED, but the hold ends at an edge that sees csr_ack at 0
  localparam int HOLD_RELEASE = 2;             // csr_req held until the first falling edge after rst_n rises

  string port_part = "";
  string port_case = "";
  string port_faults = "";
  bit [7:0] port_noted = '0;

  function automatic void port_fault(string what);
    port_faults = port_faults == "" ? what : {port_faults, "; ", what};
  endfunction

  function automatic void port_note(int kind, string what);
    if (!port_noted[kind])
      port_fault($sformatf("%s at %0.3f ns", what, $realtime));
    port_noted[kind] = 1'b1;
  endfunction

  // fail() ends the run at the end of the time step, so the test waits there rather than run on into the next case.
  task automatic port_close();
    if (port_faults != "") begin
      fail($sformatf("%s: %s", port_case, port_faults));
      #1ns;
    end
    port_noted = '0;
  endtask

  function automatic void port_abort(string what);
    port_fault(what);
    fail($sformatf("%s: %s", port_case, port_faults));
  endfunction

  // RULE MONITOR
  // Each rise of csr_ack is taken at the instant it happens, so that one that is gone again by the next rising
  // edge of reg_clk is still seen. The rest is judged at rising edges, on the values taken just before them. The
  // bounds apply only to edges two reg_clk cycles or more clear of rst_n.
  longint port_edges = 0;
  longint port_low_edge = -16;
  longint request_rise_edge = 0;
  longint request_fall_edge = 0;
  logic port_req_last = 1'b0;
  logic port_ack_last = 1'b0;
  bit rise_pending = 1'b0;
  bit fall_pending = 1'b0;
  bit reset_fell = 1'b0;                       // rst_n asserted since the last rising edge of reg_clk
  bit ack_barred = 1'b0;                       // csr_ack must be 0 until it rises after the release
  bit rise_open = 1'b0;
  real ack_rise_time = 0.0;
  int port_acks = 0;                           // acknowledges, as rising edges see them
  int period_acks = 0;                         // rises of csr_ack since csr_req last rose
  int rise_worst = 0;
  int fall_worst = 0;
  int bound_rises = 0;
  int bound_falls = 0;

  always @(posedge csr_req)
    period_acks = 0;

  always @(negedge rst_n)
    reset_fell = 1'b1;

  // rises
  always @(posedge csr_ack) begin
    if (port_watch) begin
      rise_open = 1'b1;
      ack_rise_time = $realtime;
      if (!rst_n)
        port_note(0, "csr_ack rose while rst_n is asserted");
      else
        ack_barred = 1'b0;
      if (!reg_clk || $realtime != reg_rise_time)
        port_note(5, "csr_ack rose away from a rising edge of reg_clk");
      if (!csr_req) begin
        port_note(1, "csr_ack rose with csr_req low");
      end else begin
        period_acks++;
        if (period_acks > 1)
          port_note(2, $sformatf("csr_ack rose %0d times for one csr_req", period_acks));
      end
    end
  end

  always @(posedge reg_clk) begin
    if (port_watch) begin
      port_edges++;
      if (reset_fell || !rst_n)
        port_low_edge = port_edges;

      // held to the next edge
      if (rise_open && ack_rise_time < $realtime) begin
        if (!edge_ack)
          port_note(6, $sformatf("csr_ack rose at %0.3f ns and was 0 at the next rising edge of reg_clk", ack_rise_time));
        rise_open = 1'b0;
      end

      // cleared from the first edge after rst_n falls
      if (ack_barred && edge_ack)
        port_note(7, "csr_ack 1 at a rising edge of reg_clk after the first one after rst_n fell");
      if (reset_fell)
        ack_barred = 1'b1;

      // acknowledges and their bounds
      if (edge_ack && !port_ack_last) begin
        port_acks++;
        if (rise_pending && port_low_edge < request_rise_edge - 2) begin
          rise_worst = port_edges - request_rise_edge > rise_worst ? int'(port_edges - request_rise_edge) : rise_worst;
          bound_rises++;
        end
        rise_pending = 1'b0;
      end
      if (!edge_ack && fall_pending) begin
        if (port_low_edge < request_fall_edge - 2) begin
          fall_worst = port_edges - request_fall_edge > fall_worst ? int'(port_edges - request_fall_edge) : fall_worst;
          bound_falls++;
        end
        fall_pending = 1'b0;
      end
      if (rise_pending && port_low_edge < request_rise_edge - 2 && port_edges - request_rise_edge >= PORT_BOUND) begin
        port_note(3, $sformatf("csr_ack still 0 at the rising edge of reg_clk %0d cycles after the one that took csr_req at 1",
                               PORT_BOUND));
        rise_pending = 1'b0;
      end
      if (fall_pending && port_low_edge < request_fall_edge - 2 && port_edges - request_fall_edge >= PORT_BOUND) begin
        port_note(4, $sformatf("csr_ack still 1 at the rising edge of reg_clk %0d cycles after the one that took csr_req at 0",
                               PORT_BOUND));
        fall_pending = 1'b0;
      end

      // csr_req, driven at the falling edge before
      if (csr_req && !port_req_last) begin
        request_rise_edge = port_edges;
        rise_pending = 1'b1;
      end
      if (!csr_req && port_req_last) begin
        request_fall_edge = port_edges;
        fall_pending = 1'b1;
      end
      port_req_last = csr_req;
      port_ack_last = edge_ack;
    end
    reset_fell = 1'b0;
  end

  always @(negedge reg_clk) begin
    if (port_watch && ack_barred && csr_ack)
      port_note(7, "csr_ack 1 at a falling edge of reg_clk after the first rising edge after rst_n fell");
  end

  // REQUESTER
  // A sequence is one or two accesses and an rst_n pulse timed from the first of them. Like the driver, the
  // requester drives at falling edges of reg_clk and reads the port as rising edges take it. It sets up the next
  // access at the edge at which it lowers csr_req.
  int sequence_length = 1;
  bit sequence_write [2] = '{default: 1'b0};
  logic [11:0] sequence_address [2] = '{default: '0};
  logic [31:0] sequence_wdata [2] = '{default: '0};
  logic [31:0] sequence_rdata [2] = '{default: '0};
  bit sequence_acked [2] = '{default: 1'b0};
  bit sequence_caught [2] = '{default: 1'b0};  // csr_ack had not risen when rst_n fell
  bit sequence_inside [2] = '{default: 1'b0};  // rst_n fell between the rise of csr_ack and the edge that saw it
  real sequence_raise_time [2] = '{default: 0.0};
  real sequence_ack_time [2] = '{default: 0.0};
  real sequence_end_time = 0.0;
  int hold_style = HOLD_FIXED;
  int hold_cycles = 0;
  int raise_gap = 0;                            // falling edges from one access to the next, 0 to wait for csr_ack low
  bit reset_armed = 1'b0;
  bit reset_after_ack = 1'b0;
  int reset_offset_ps = 0;
  int reset_cycles = RESET_CYCLES;
  bit reset_go = 1'b0;
  bit reset_done = 1'b0;
  real reset_fall_time = -1.0;
  real reset_rise_time = 0.0;
  bit port_pending = 1'b0;
  bit port_open = 1'b0;                         // csr_req high for an access of the sequence
  int port_access = 0;

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_BASE_L_LO: return "BASE_L_LO";
      REG_BASE_R_LO: return "BASE_R_LO";
      REG_MESH_ADDR: return "MESH_ADDR";
      REG_MESH_DATA3: return "MESH_DATA3";
      default: return $sformatf("register %h", address);
    endcase
  endfunction

  function automatic string access_name(int index);
    if (sequence_write[index])
      return {"write of ", register_name(sequence_address[index])};
    return {"read of ", register_name(sequence_address[index])};
  endfunction

  task automatic port_wait_ack(logic level, string after);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > PORT_PATIENCE)
        port_abort($sformatf("csr_ack not %b at a rising edge of reg_clk %0d cycles after %s", level, PORT_PATIENCE, after));
    end while (edge_ack !== level);
    @(negedge reg_clk);
  endtask

  // rst_n timed from the rise of csr_ack for the first access
  always @(posedge csr_ack) begin
    if (port_open && port_access == 0 && reset_after_ack)
      reset_go = 1'b1;
  end

  task automatic port_wait_acked(int index);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > PORT_PATIENCE)
        port_abort($sformatf("no csr_ack at a rising edge of reg_clk %0d cycles after csr_req rose for the %s", PORT_PATIENCE,
                             access_name(index)));
    end while (!edge_ack);
    sequence_acked[index] = 1'b1;
    sequence_ack_time[index] = $realtime;
    sequence_rdata[index] = edge_rdata;
    sequence_inside[index] = reset_fall_time > ack_rise_time && reset_fall_time < $realtime;
  endtask

  task automatic port_requests();
    for (int index = 0; index < sequence_length; index++) begin
      if (index == 0) begin
        port_wait_ack(1'b0, "the last access");
        csr_addr = sequence_address[0];
        csr_write = sequence_write[0];
        csr_wdata = sequence_wdata[0];
      end else if (raise_gap > 0) begin
        repeat (raise_gap) @(negedge reg_clk);
      end else begin
        port_wait_ack(1'b0, $sformatf("csr_req fell for the %s", access_name(index - 1)));
      end
      port_access = index;
      port_open = 1'b1;
      csr_req = 1'b1;
      sequence_raise_time[index] = $realtime;
      if (index == 0 && !reset_after_ack)
        reset_go = 1'b1;
      port_wait_acked(index);

      // hold, then the next access at the edge that lowers csr_req
      if (hold_style == HOLD_RELEASE) begin
        wait (reset_done);
        @(negedge reg_clk);
      end else begin
        @(negedge reg_clk);
        for (int held = 0; held < hold_cycles && (hold_style == HOLD_FIXED || edge_ack); held++)
          @(negedge reg_clk);
      end
      csr_req = 1'b0;
      port_open = 1'b0;
      if (index + 1 < sequence_length) begin
        csr_addr = sequence_address[index + 1];
        csr_write = sequence_write[index + 1];
        csr_wdata = sequence_wdata[index + 1];
      end
    end
    port_wait_ack(1'b0, $sformatf("csr_req fell for the %s", access_name(sequence_length - 1)));
    sequence_end_time = $realtime;
  endtask

  task automatic port_pulse();
    reset_fall_time = $realtime;
    rst_n = 1'b0;
    frame_running = 1'b0;
    staged_known = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
  endtask

  // csr_ack at 1 as rst_n falls has risen for the access that holds the port.
  task automatic port_reset();
    wait (reset_go);
    #(reset_offset_ps * 1ps);
    for (int index = 0; index < sequence_length; index++)
      sequence_caught[index] = !sequence_acked[index] && !(csr_ack && port_access == index);
    port_pulse();
    reset_done = 1'b1;
  endtask

  initial begin
    forever begin
      wait (port_pending);
      sequence_acked = '{default: 1'b0};
      sequence_caught = '{default: 1'b0};
      sequence_inside = '{default: 1'b0};
      reset_go = 1'b0;
      reset_done = 1'b0;
      reset_fall_time = -1.0;
      fork
        port_requests();
        if (reset_armed)
          port_reset();
      join
      reset_armed = 1'b0;
      port_pending = 1'b0;
    end
  end

  function automatic void set_access(int index, bit write, logic [11:0] address, logic [31:0] wdata);
    sequence_write[index] = write;
    sequence_address[index] = address;
    sequence_wdata[index] = wdata;
    sequence_length = index + 1;
  endfunction

  // An offset on an edge of reg_clk moves by a picosecond, so that neither a rise of csr_ack nor the requester's
  // samples race rst_n.
  function automatic void arm_reset(int offset_ps, int cycles, bit after_ack);
    reset_offset_ps = offset_ps % reg_half_ps == 0 ? offset_ps + 1 : offset_ps;
    reset_cycles = cycles;
    reset_after_ack = after_ack;
    reset_armed = 1'b1;
  endfunction

  function automatic string reset_label(string reference);
    return $sformatf("rst_n %0.3f ns after %s for %0d cycles", reset_offset_ps / 1000.0, reference, reset_cycles);
  endfunction

  task automatic port_run(int style, int cycles, int gap);
    if (style == HOLD_RELEASE && !reset_armed)
      port_abort("a hold until the release of rst_n needs an rst_n pulse");
    hold_style = style;
    hold_cycles = cycles;
    raise_gap = gap;
    port_pending = 1'b1;
    wait (!port_pending);
  endtask

  // A directed case that misses its point cannot check it, so it fails.
  function automatic void need_caught(int index);
    if (!sequence_caught[index])
      port_fault($sformatf("csr_ack for the %s rose before rst_n fell, so the case does not catch it", access_name(index)));
  endfunction

  task automatic port_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    csr_read_word(address, data);
    if (data !== expected)
      port_fault($sformatf("%s reads %h, expected %h", register_name(address), data, expected));
  endtask

  function automatic void expect_read(int index, logic [31:0] expected);
    if (sequence_rdata[index] !== expected)
      port_fault($sformatf("the %s gives %h, expected %h", access_name(index), sequence_rdata[index], expected));
  endfunction

  function automatic logic [31:0] fresh_base();
    logic [31:0] value;
    value = next_random(random_state);
    return (value & BASE_MASK) == 32'h0 ? value | 32'h20 : value;
  endfunction

  function automatic bit port_runs(string part);
    return port_part == "" || port_part == part;
  endfunction

  // a read that rst_n meets after the clk side has read the old value
  task automatic port_caught_read();
    logic [31:0] value;
    value = fresh_base();
    arm_reset(random_range(random_state, 15000, 23000), RESET_CYCLES, 1'b0);
    port_case = {"caught read, ", reset_label("csr_req rose")};
    csr_write_word(REG_BASE_L_LO, value);
    set_access(0, 1'b0, REG_BASE_L_LO, 32'h0);
    port_run(HOLD_FIXED, 0, 0);
    need_caught(0);
    expect_read(0, 32'h0);
    port_close();
    $display("%s: read answered %0.3f ns after the release", port_case, sequence_ack_time[0] - reset_rise_time);
  endtask

  // writes that rst_n meets after the clk side has done them, and a read of the reset value
  task automatic port_caught_write();
    logic [31:0] value;
    arm_reset(random_range(random_state, 18000, 24000), RESET_CYCLES, 1'b0);
    port_case = {"caught write of BASE_L_LO, ", reset_label("csr_req rose")};
    csr_write_word(REG_BASE_L_LO, 32'hCF33_CF80);
    set_access(0, 1'b1, REG_BASE_L_LO, 32'hB880_D820);
    port_run(HOLD_FIXED, 0, 0);
    need_caught(0);
    port_expect(REG_BASE_L_LO, 32'hB880_D820);
    port_close();

    // Cell 0 of each eye is loaded, so that no block can leave without tiles. The next reset stops the frame
    // while the drain still holds its tile requests, since the bases are back at 0.
    for (int eye = 0; eye < eye_count; eye++) begin
      build_mesh(eye, MESH_STAGED);
      load_vertices(eye, 0, 0, 1);
      load_vertices(eye, 1, 0, 1);
    end
    arm_reset(random_range(random_state, 18000, 24000), RESET_CYCLES, 1'b0);
    port_case = {"caught write of CTRL.ENABLE, ", reset_label("csr_req rose")};
    set_access(0, 1'b1, REG_CTRL, 32'h1);
    port_run(HOLD_FIXED, 0, 0);
    need_caught(0);
    port_expect(REG_CTRL, 32'h1);
    csr_read_word(REG_STATUS, value);
    if (!value[0])
      port_fault($sformatf("STATUS reads %h, expected BUSY set by the frame that ENABLE starts", value));
    port_close();
    port_case = "rst_n that stops the frame";
    pulse_rst(RESET_CYCLES);
    port_expect(REG_STATUS, STATUS_DRAIN);
    port_close();

    // the accesses below write vertices 0 and 1 of the left eye
    forget_mesh();

    value = fresh_base();
    arm_reset(random_range(random_state, 18000, 24000), RESET_CYCLES, 1'b0);
    port_case = {"caught read of BASE_R_LO, ", reset_label("csr_req rose")};
    csr_write_word(REG_BASE_R_LO, value);
    set_access(0, 1'b0, REG_BASE_R_LO, 32'h0);
    port_run(HOLD_FIXED, 0, 0);
    need_caught(0);
    expect_read(0, 32'h0);
    port_close();
    $display("caught writes and read: rst_n about 20 ns after csr_req rose, the frame started by ENABLE seen busy");
  endtask

  // a write acknowledged before rst_n, csr_req held through it, then a read of ID
  task automatic port_acknowledged();
    arm_reset(random_range(random_state, 17000, 23000), 55, 1'b1);
    port_case = {"acknowledged write held through rst_n, ", reset_label("csr_ack rose")};
    set_access(0, 1'b1, REG_BASE_L_LO, 32'hF130_78A0);
    set_access(1, 1'b0, REG_ID, 32'h0);
    port_run(HOLD_RELEASE, 0, 1);
    expect_read(1, ID_VALUE);
    port_expect(REG_BASE_L_LO, 32'h0);
    port_close();
    $display("%s: ID read answered %0.3f ns after the release", port_case, sequence_ack_time[1] - reset_rise_time);
  endtask

  // a caught write, then the next access set up as csr_req falls
  task automatic port_next_access();
    int hold;
    logic [31:0] value;
    logic [31:0] vertex;
    hold = random_range(random_state, 1, 2);
    value = fresh_base();
    vertex = next_random(random_state) & VERTEX_MASK;
    arm_reset(random_range(random_state, 19000, 21000), random_range(random_state, RESET_CYCLES, 55), 1'b0);
    port_case = $sformatf("next access %0d cycles after a caught write, %s", hold, reset_label("csr_req rose"));
    set_access(0, 1'b1, REG_BASE_L_LO, value);
    set_access(1, 1'b1, REG_MESH_DATA3, vertex);
    port_run(HOLD_FIXED, hold, 0);
    need_caught(0);
    port_expect(REG_BASE_L_LO, value & BASE_MASK);
    port_expect(REG_MESH_ADDR, 32'd1);
    port_close();
    $display("%s: MESH_ADDR 1", port_case);
  endtask

  // rst_n at points across the reg_clk cycle after the rise of csr_ack, in accesses of the register driver: writes
  // of CTRL.ENABLE and BASE_L_LO, a read of ID and a read of BASE_R_LO as written just before
  localparam int AFTER_KINDS = 4;

  task automatic port_after_ack();
    int points;
    int offset_ps;
    int acks;
    bit write;
    bit aborted;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    real ack_time;
    real rise_time;
    points = (2 * reg_half_ps - AFTER_FIRST_PS - 1) / SWEEP_STEP_PS + 2;
    for (int point = 0; point < points; point++) begin
      offset_ps = point < points - 1 ? AFTER_FIRST_PS + point * SWEEP_STEP_PS : 2 * reg_half_ps - AFTER_FIRST_PS;
      for (int kind = 0; kind < AFTER_KINDS; kind++) begin
        write = kind < 2;
        address = kind == 0 ? REG_CTRL : kind == 1 ? REG_BASE_L_LO : kind == 2 ? REG_ID : REG_BASE_R_LO;
        value = kind == 0 ? 32'h1 : fresh_base();
        reset_offset_ps = offset_ps;
        reset_cycles = random_range(random_state, RESET_CYCLES, PORT_LONGEST_RESET);
        set_access(0, write, address, write ? value : 32'h0);
        port_case = $sformatf("%s by the driver, %s", access_name(0), reset_label("csr_ack rose"));
        if (kind == 3)
          csr_write_word(REG_BASE_R_LO, value);

        // The frame that ENABLE starts must fall in a drain, which holds back its tile requests until the reset.
        if (kind == 0 && reset_high_cycles > DRAIN_CYCLES / 2)
          pulse_rst(RESET_CYCLES);

        acks = port_acks;
        fork
          csr_transfer(write, address, write ? value : 32'h0, data, aborted, ack_time);
          begin
            @(posedge csr_ack);
            rise_time = $realtime;
            #(reset_offset_ps * 1ps);
            port_pulse();
          end
        join

        // one acknowledge, at the edge after the rise
        if (aborted)
          port_fault("the access was cut with reg_rst_n high");
        if (port_acks - acks != 1)
          port_fault($sformatf("%0d acknowledges at rising edges of reg_clk, expected 1", port_acks - acks));
        if ($rtoi((ack_time - rise_time) * 1000.0 + 0.5) != 2 * reg_half_ps)
          port_fault($sformatf("csr_ack rose at %0.3f ns and the driver saw it at %0.3f ns, not at the next rising edge",
                               rise_time, ack_time));
        expected = kind == 2 ? ID_VALUE : value & BASE_MASK;
        if (!write && data !== expected)
          port_fault($sformatf("the %s gives %h, expected %h", access_name(0), data, expected));

        // ID first, as in the sweep below, so that a late repeat of the access would answer it with other data
        port_expect(REG_ID, ID_VALUE);
        case (kind)
          0: begin
            port_expect(REG_CTRL, 32'h0);
            port_expect(REG_STATUS, STATUS_DRAIN);
          end
          1: port_expect(REG_BASE_L_LO, 32'h0);
          3: port_expect(REG_BASE_R_LO, 32'h0);
          default: ;
        endcase
        port_close();
      end
    end
    $display("after the acknowledge: rst_n at %0d points from %0.3f to %0.3f ns after csr_ack rose, in %0d kinds of access",
             points, AFTER_FIRST_PS / 1000.0, (2 * reg_half_ps - AFTER_FIRST_PS) / 1000.0, AFTER_KINDS);
  endtask

  // rst_n one step later at each point, from before csr_req is registered to after csr_ack falls
  task automatic port_sweep(int span_ps);
    int points;
    int caught;
    int window_points;
    logic [31:0] value;
    points = (span_ps - SWEEP_FIRST_PS) / SWEEP_STEP_PS + 2;
    caught = 0;
    window_points = 0;
    for (int point = 0; point < points; point++) begin
      value = fresh_base();
      arm_reset(SWEEP_FIRST_PS + point * SWEEP_STEP_PS, random_range(random_state, RESET_CYCLES, PORT_LONGEST_RESET), 1'b0);
      case (point % 3)
        0: set_access(0, 1'b1, REG_BASE_L_LO, value);
        1: set_access(0, 1'b1, REG_MESH_DATA3, value & VERTEX_MASK);
        default: set_access(0, 1'b0, REG_BASE_R_LO, 32'h0);
      endcase
      port_case = $sformatf("sweep point %0d, %s, %s", point, access_name(0), reset_label("csr_req rose"));
      if (point % 3 == 2)
        csr_write_word(REG_BASE_R_LO, value);
      port_run(HOLD_FIXED, 0, 0);

      // ID is read first because it is not 0, so a read that the design answers with a late repeat of the access
      // gives the wrong data, where a register back at its reset value would match.
      port_expect(REG_ID, ID_VALUE);
      case (point % 3)
        0: port_expect(REG_BASE_L_LO, sequence_caught[0] ? value & BASE_MASK : 32'h0);
        1: port_expect(REG_MESH_ADDR, sequence_caught[0] ? 32'd1 : 32'd0);
        default: expect_read(0, sequence_caught[0] ? 32'h0 : value & BASE_MASK);
      endcase
      port_close();
      caught += int'(sequence_caught[0]);
      window_points += int'(sequence_inside[0]);
    end
    if (caught == 0 || caught == points)
      fail($sformatf("sweep: rst_n caught %0d of %0d accesses, so it missed one side of the acknowledge", caught, points));
    if (window_points == 0)
      fail($sformatf("sweep: rst_n fell in the cycle between the rise of csr_ack and the edge that saw it at none of %0d points",
                     points));
    $display("sweep: %0d points from %0.3f to %0.3f ns after csr_req rose, %0d caught and %0d with csr_ack risen before rst_n",
             points, SWEEP_FIRST_PS / 1000.0, (SWEEP_FIRST_PS + (points - 1) * SWEEP_STEP_PS) / 1000.0, caught,
             points - caught);
    $display("sweep: rst_n fell between the rise of csr_ack and the next rising edge at %0d points", window_points);
  endtask

  // Requesters that hold csr_req 0 to 10 cycles after the acknowledge, one of which lowers it early when csr_ack
  // falls, with a write of BASE_L_LO and the write of MESH_DATA3 set up behind it. At every other point rst_n falls
  // in the hold of the first access, and at the rest anywhere in the two accesses.
  task automatic port_holds(int span_ps);
    int point;
    int window_points;
    bit in_hold;
    string reference;
    logic [31:0] value;
    logic [31:0] vertex;
    point = 0;
    window_points = 0;
    for (int hold = 0; hold <= HOLD_LONGEST; hold++) begin
      for (int style = HOLD_FIXED; style <= HOLD_WATCH; style++) begin
        value = fresh_base();
        vertex = next_random(random_state) & VERTEX_MASK;
        in_hold = (hold + style) % 2 == 0;
        if (in_hold)
          arm_reset(random_range(random_state, SWEEP_FIRST_PS, (hold + 1) * 2 * reg_half_ps),
                    random_range(random_state, RESET_CYCLES, PORT_LONGEST_RESET), 1'b1);
        else
          arm_reset(random_range(random_state, SWEEP_FIRST_PS, 2 * span_ps + hold * 2 * reg_half_ps),
                    random_range(random_state, RESET_CYCLES, PORT_LONGEST_RESET), 1'b0);
        reference = "csr_req rose";
        if (in_hold)
          reference = "csr_ack rose";
        port_case = $sformatf("hold point %0d, csr_req held %0d cycles after the acknowledge, %s", point, hold,
                              reset_label(reference));
        if (style == HOLD_WATCH)
          port_case = $sformatf("hold point %0d, csr_req held %0d cycles after the acknowledge or until csr_ack falls, %s",
                                point, hold, reset_label(reference));
        set_access(0, 1'b1, REG_BASE_L_LO, value);
        set_access(1, 1'b1, REG_MESH_DATA3, vertex);
        port_run(style, hold, 0);
        port_expect(REG_BASE_L_LO, sequence_caught[0] ? value & BASE_MASK : 32'h0);
        port_expect(REG_MESH_ADDR, sequence_caught[1] ? 32'd1 : 32'd0);
        port_close();
        window_points += int'(sequence_inside[0]);
        point++;
      end
    end
    $display("holds: %0d points, csr_req held 0 to %0d cycles after the acknowledge", point, HOLD_LONGEST);
    $display("holds: rst_n fell between the rise of csr_ack and the next rising edge at %0d points", window_points);
  endtask

  task automatic test_register_resets();
    int span_ps;
    void'($value$plusargs("case=%s", port_part));
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 110000;
    start_bench(64, 6);
    port_watch = 1'b1;

    // span of an access without a reset
    port_case = "access without a reset";
    set_access(0, 1'b1, REG_BASE_R_HI, 32'h0000_005A);
    port_run(HOLD_FIXED, 0, 0);
    port_close();
    span_ps = $rtoi((sequence_end_time - sequence_raise_time[0]) * 1000.0 + 0.5);
    $display("an access takes %0.3f ns from the rise of csr_req to the falling edge after csr_ack is seen at 0", span_ps / 1000.0);

    if (port_runs("after_ack"))
      port_after_ack();
    if (port_runs("caught_read"))
      port_caught_read();
    if (port_runs("caught_write"))
      port_caught_write();
    if (port_runs("acknowledged"))
      port_acknowledged();
    if (port_runs("next_access"))
      port_next_access();
    if (port_runs("sweep"))
      port_sweep(span_ps);
    if (port_runs("holds"))
      port_holds(span_ps);

    // bounds over every access without a reset
    port_case = "bounds";
    if (bound_rises == 0 || bound_falls == 0)
      port_fault($sformatf("%0d rises and %0d falls of csr_req without a reset, too few to bound csr_ack", bound_rises, bound_falls));
    port_close();
    $display("csr_ack seen at 1 at most %0d and at 0 at most %0d reg_clk cycles after the edge that took csr_req, in %0d accesses",
             rise_worst, fall_worst, bound_rises);
  endtask

  // MAIN
  initial begin
    string name;
    init_weights();
    init_images();
    forget_mesh();
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    // watchdog at about twice the run's length
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 80000;
    begin
      int latency;
      if (!$value$plusargs("latency=%d", latency))
        latency = 100;
      u_fabric.configure(latency, 16, name == "stalls" ? 80 : 100, 5, 32'hC0FF_EE11 ^ 32'(seed));
    end
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns", name, seed, period_ns, reg_period_ns);
    case (name)
      "workload": test_workload();
      "fabric": test_fabric();
      "stalls": test_stalls();
      "registers": test_registers();
      "resets": test_resets();
      "traffic_resets": test_traffic_resets();
      "directed": test_directed();
      "test_reset": test_test_mode_reset();
      "frame_end": test_frame_end();
      "register_resets": test_register_resets();
      default: fail($sformatf("no test named %s", name));
    endcase
    u_fabric.report();
    $display("checked %0d left and %0d right pixels in %0d cycles", u_sink_left.received, u_sink_right.received, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
