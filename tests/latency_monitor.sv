module latency_monitor;

  localparam int SLICES = 8;
  localparam int QUEUE_LIMIT = 4096;
  localparam int REPORT_LIMIT = 20;

  // Beats and pixels waiting for their later edge
  typedef struct {
    longint     edge_index;
    logic [119:0] word;
  } beat_t;

  typedef struct {
    longint     edge_index;
    logic [29:0] data;
    logic [8:0] block_x;
    logic [8:0] block_y;
  } pixel_t;

  string slice_name [SLICES] = '{"l0", "l1", "l2", "l3", "r0", "r1", "r2", "r3"};

  // EDGE COUNT
  // Edge t is the t-th rising edge of clk. Every probe samples at the falling edge, where
  // a register holds what it loaded at the rising edge before.
  longint edge_count = 0;
  longint quiet_until = 0;
  logic   clk;
  logic   rst_n;

  assign clk = skoll_warp_tb.clk;
  assign rst_n = skoll_warp_tb.rst_n;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // FILL PROBES
  logic [7:0]         capture_valid;
  logic [4:0]         capture_beat;
  logic [255:0]       capture_data;
  logic [SLICES-1:0][3:0] bank_write;
  logic [119:0]       bank_word [SLICES][4];

  assign capture_valid = skoll_warp_tb.dut.u_fill_router.fill_valid;
  assign capture_beat = skoll_warp_tb.dut.u_fill_router.fill_beat;
  assign capture_data = skoll_warp_tb.dut.u_fill_router.fill_data;

  // The even bank of each pair is probed at its macro pins; the odd bank is written in the same edge.
`define LATENCY_BANKS(index, name) \
  assign bank_write[index] = { \
    skoll_warp_tb.dut.name.u_cache.u_bank6.u_ram.ce_in && skoll_warp_tb.dut.name.u_cache.u_bank6.u_ram.we_in, \
    skoll_warp_tb.dut.name.u_cache.u_bank4.u_ram.ce_in && skoll_warp_tb.dut.name.u_cache.u_bank4.u_ram.we_in, \
    skoll_warp_tb.dut.name.u_cache.u_bank2.u_ram.ce_in && skoll_warp_tb.dut.name.u_cache.u_bank2.u_ram.we_in, \
    skoll_warp_tb.dut.name.u_cache.u_bank0.u_ram.ce_in && skoll_warp_tb.dut.name.u_cache.u_bank0.u_ram.we_in}; \
  assign bank_word[index][0] = skoll_warp_tb.dut.name.u_cache.u_bank0.u_ram.wd_in[119:0]; \
  assign bank_word[index][1] = skoll_warp_tb.dut.name.u_cache.u_bank2.u_ram.wd_in[119:0]; \
  assign bank_word[index][2] = skoll_warp_tb.dut.name.u_cache.u_bank4.u_ram.wd_in[119:0]; \
  assign bank_word[index][3] = skoll_warp_tb.dut.name.u_cache.u_bank6.u_ram.wd_in[119:0];

  `LATENCY_BANKS(0, u_slice_l0)
  `LATENCY_BANKS(1, u_slice_l1)
  `LATENCY_BANKS(2, u_slice_l2)
  `LATENCY_BANKS(3, u_slice_l3)
  `LATENCY_BANKS(4, u_slice_r0)
  `LATENCY_BANKS(5, u_slice_r1)
  `LATENCY_BANKS(6, u_slice_r2)
  `LATENCY_BANKS(7, u_slice_r3)

`undef LATENCY_BANKS

  // OUTPUT PROBES
  logic [SLICES-1:0]        packer_valid;
  logic [SLICES-1:0][31:0]  packer_data;
  logic [SLICES-1:0][8:0]   packer_block_x;
  logic [SLICES-1:0][8:0]   packer_block_y;
  logic [1:0]               collect_in_valid;
  logic [1:0][3:0]          collect_write;
  logic [1:0][3:0]          collect_read;
  logic [1:0][31:0]         port_data;
  logic [1:0][8:0]          port_block_x;
  logic [1:0][8:0]          port_block_y;

  assign packer_valid = skoll_warp_tb.dut.px_valid;
  assign packer_data = skoll_warp_tb.dut.px_data;
  assign packer_block_x = skoll_warp_tb.dut.px_block_x;
  assign packer_block_y = skoll_warp_tb.dut.px_block_y;

  assign collect_in_valid = {skoll_warp_tb.dut.u_collect_r.in_valid, skoll_warp_tb.dut.u_collect_l.in_valid};
  assign collect_write = {skoll_warp_tb.dut.u_collect_r.fifo_wr, skoll_warp_tb.dut.u_collect_l.fifo_wr};
  assign collect_read = {skoll_warp_tb.dut.u_collect_r.fifo_rd, skoll_warp_tb.dut.u_collect_l.fifo_rd};
  assign port_data = {skoll_warp_tb.pix_r_data, skoll_warp_tb.pix_l_data};
  assign port_block_x = {skoll_warp_tb.pix_r_block_x, skoll_warp_tb.pix_l_block_x};
  assign port_block_y = {skoll_warp_tb.pix_r_block_y, skoll_warp_tb.pix_l_block_y};

  // RESULTS
  beat_t  beats [SLICES][4][$];
  pixel_t pixels [SLICES][$];
  longint fill_count [SLICES];
  int     fill_worst [SLICES];
  bit     fill_seen [SLICES][16];
  longint output_count [SLICES];
  int     output_worst [SLICES];
  longint queued_count [SLICES];
  int     queued_worst [SLICES];
  int     errors = 0;

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      fill_count[k] = 0;
      fill_worst[k] = 0;
      output_count[k] = 0;
      output_worst[k] = 0;
      queued_count[k] = 0;
      queued_worst[k] = 0;
      for (int latency = 0; latency < 16; latency++)
        fill_seen[k][latency] = 1'b0;
    end
  end

  function automatic void monitor_error(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("LATENCY ERROR edge %0d: %s", edge_count, text);
  endfunction

  // RESET
  // A reset drops every beat and pixel in flight. Writes and port loads in the few cycles
  // before the reset reaches the slices and collectors are not matched.
  always @(negedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        for (int q = 0; q < 4; q++)
          beats[k][q].delete();
        pixels[k].delete();
      end
      quiet_until = edge_count + 16;
    end
  end

  // FILL LATENCY
  // Edge 1 loads the fabric port register; the macro writes at the rising edge after the
  // falling edge at which its write enable is seen.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        if (capture_valid[k]) begin
          beat_t beat;
          beat.edge_index = edge_count;
          beat.word = capture_data[119:0];
          if (beats[k][capture_beat % 4].size() < QUEUE_LIMIT)
            beats[k][capture_beat % 4].push_back(beat);
        end
      end

      for (int k = 0; k < SLICES; k++) begin
        for (int q = 0; q < 4; q++) begin
          if (bank_write[k][q]) begin
            if (beats[k][q].size() == 0) begin
              if (edge_count > quiet_until)
                monitor_error($sformatf("slice %s pair %0d writes with no beat captured", slice_name[k], q));
            end else begin
              beat_t beat;
              int latency;
              beat = beats[k][q].pop_front();
              latency = int'(edge_count + 1 - beat.edge_index + 1);
              if (beat.word != bank_word[k][q]) begin
                monitor_error($sformatf("slice %s pair %0d writes %h, beat from edge %0d holds %h",
                                        slice_name[k], q, bank_word[k][q], beat.edge_index, beat.word));
              end else begin
                fill_count[k]++;
                if (latency > fill_worst[k])
                  fill_worst[k] = latency;
                fill_seen[k][latency > 15 ? 15 : latency] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // OUTPUT LATENCY
  // Edge 0 loads the packer output register. A pixel enters the port register straight from
  // the collector input register (bypass) or from the skid FIFO; only bypassed pixels met
  // no contention.
  logic [1:0]      last_in_valid = '0;
  logic [1:0][3:0] last_write = '0;
  logic [1:0][3:0] last_read = '0;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        if (packer_valid[k]) begin
          pixel_t pixel;
          pixel.edge_index = edge_count;
          pixel.data = packer_data[k][29:0];
          pixel.block_x = packer_block_x[k];
          pixel.block_y = packer_block_y[k];
          if (pixels[k].size() < QUEUE_LIMIT)
            pixels[k].push_back(pixel);
        end
      end

      for (int eye = 0; eye < 2; eye++) begin
        bit bypass;
        bit from_fifo;
        bypass = last_in_valid[eye] && collect_write[eye] == last_write[eye];
        from_fifo = collect_read[eye] != last_read[eye];
        if (bypass || from_fifo) begin
          int k;
          k = 4 * eye + int'(port_block_x[eye]) / 90;
          if (port_block_x[eye] >= 9'd360) begin
            monitor_error($sformatf("eye %0d port block_x %0d", eye, port_block_x[eye]));
          end else if (pixels[k].size() == 0) begin
            if (edge_count > quiet_until)
              monitor_error($sformatf("eye %0d port pixel of slice %s with no packer pixel", eye, slice_name[k]));
          end else begin
            pixel_t pixel;
            int latency;
            pixel = pixels[k].pop_front();
            latency = int'(edge_count - pixel.edge_index);
            if (pixel.data != port_data[eye][29:0] || pixel.block_x != port_block_x[eye]
                || pixel.block_y != port_block_y[eye]) begin
              monitor_error($sformatf("slice %s packer pixel %h (%0d, %0d) from edge %0d, port has %h (%0d, %0d)",
                                      slice_name[k], pixel.data, pixel.block_x, pixel.block_y, pixel.edge_index,
                                      port_data[eye][29:0], port_block_x[eye], port_block_y[eye]));
            end else if (bypass) begin
              output_count[k]++;
              if (latency > output_worst[k])
                output_worst[k] = latency;
            end else begin
              queued_count[k]++;
              if (latency > queued_worst[k])
                queued_worst[k] = latency;
            end
          end
        end
      end
    end
    last_in_valid <= collect_in_valid;
    last_write <= collect_write;
    last_read <= collect_read;
  end

  // REPORT
  final begin
    for (int k = 0; k < SLICES; k++) begin
      string seen;
      seen = "";
      for (int latency = 0; latency < 16; latency++) begin
        if (fill_seen[k][latency])
          seen = {seen, seen == "" ? "" : ",", $sformatf("%0d", latency)};
      end
      $display("LATENCY fill slice %s beats %0d worst %0d seen %s", slice_name[k], fill_count[k], fill_worst[k],
               seen == "" ? "-" : seen);
    end
    for (int k = 0; k < SLICES; k++) begin
      $display("LATENCY output slice %s pixels %0d worst %0d queued %0d queued_worst %0d", slice_name[k],
               output_count[k], output_worst[k], queued_count[k], queued_worst[k]);
    end
    $display("LATENCY errors %0d", errors);
  end

endmodule

bind skoll_warp_tb latency_monitor u_latency_monitor ();
