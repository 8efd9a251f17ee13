module reset_x_tb;
  localparam int RESET_CYCLES = 48;
  localparam int REG_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 1100;  // past the end of the 1,024-cycle drain
  localparam int ACK_PATIENCE = 40;
  localparam logic [31:0] ID_VALUE = 32'h5357_0001;
  localparam int CONTROLS = 7;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever begin
      #455ps;
      clk = 1'b1;
      #454ps;
      clk = 1'b0;
    end
  end

  initial begin
    #3217ps;
    forever begin
      reg_clk = 1'b1;
      #5000ps;
      reg_clk = 1'b0;
      #5000ps;
    end
  end

  // DUT PORTS
  // Every input is known from time 0. An unknown output can only come from the design's own state.
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [68:0]  scan_in = '0;
  wire  [68:0]  scan_out;
  wire          fab_req_valid;
  logic         fab_req_ready = 1'b1;
  wire  [47:0]  fab_req_data;
  logic         fab_rsp_valid = 1'b0;
  wire          fab_rsp_ready;
  logic [255:0] fab_rsp_data = '0;
  wire          pix_l_valid;
  logic         pix_l_ready = 1'b1;
  wire  [31:0]  pix_l_data;
  wire  [8:0]   pix_l_block_x;
  wire  [8:0]   pix_l_block_y;
  wire          pix_r_valid;
  logic         pix_r_ready = 1'b1;
  wire  [31:0]  pix_r_data;
  wire  [8:0]   pix_r_block_x;
  wire  [8:0]   pix_r_block_y;
  logic         csr_req = 1'b0;
  wire          csr_ack;
  logic         csr_write = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire  [31:0]  csr_rdata;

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

  // CONTROL OUTPUTS
  // csr_rdata is data, but reg_rst_n clears it and it is held to the same rule. The slices' own control outputs
  // (px_valid, px_avail, treq_valid and vtx_credit of each) show that the pipelined slice reset arrives.
  string  control_name [CONTROLS] = '{"fab_req_valid", "fab_rsp_ready", "pix_l_valid", "pix_r_valid", "csr_ack",
                                      "csr_rdata", "slice_controls"};
  bit     control_on_reg [CONTROLS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
  wire [31:0] slice_controls = {
    dut.u_slice_l0.px_valid, dut.u_slice_l0.px_avail, dut.u_slice_l0.treq_valid, dut.u_slice_l0.vtx_credit,
    dut.u_slice_l1.px_valid, dut.u_slice_l1.px_avail, dut.u_slice_l1.treq_valid, dut.u_slice_l1.vtx_credit,
    dut.u_slice_l2.px_valid, dut.u_slice_l2.px_avail, dut.u_slice_l2.treq_valid, dut.u_slice_l2.vtx_credit,
    dut.u_slice_l3.px_valid, dut.u_slice_l3.px_avail, dut.u_slice_l3.treq_valid, dut.u_slice_l3.vtx_credit,
    dut.u_slice_r0.px_valid, dut.u_slice_r0.px_avail, dut.u_slice_r0.treq_valid, dut.u_slice_r0.vtx_credit,
    dut.u_slice_r1.px_valid, dut.u_slice_r1.px_avail, dut.u_slice_r1.treq_valid, dut.u_slice_r1.vtx_credit,
    dut.u_slice_r2.px_valid, dut.u_slice_r2.px_avail, dut.u_slice_r2.treq_valid, dut.u_slice_r2.vtx_credit,
    dut.u_slice_r3.px_valid, dut.u_slice_r3.px_avail, dut.u_slice_r3.treq_valid, dut.u_slice_r3.vtx_credit
  };
  logic [31:0] control_value [CONTROLS];
  logic [31:0] at_release [CONTROLS];
  int     unknown_samples [CONTROLS] = '{default: 0};
  int     samples [CONTROLS] = '{default: 0};
  bit     watch_clk = 1'b0;
  bit     watch_reg = 1'b0;

  always_comb begin
    control_value[0] = 32'(fab_req_valid);
    control_value[1] = 32'(fab_rsp_ready);
    control_value[2] = 32'(pix_l_valid);
    control_value[3] = 32'(pix_r_valid);
    control_value[4] = 32'(csr_ack);
    control_value[5] = csr_rdata;
    control_value[6] = slice_controls;
  end

  function automatic string shown(logic [31:0] value, int index);
    return index >= 5 ? $sformatf("%h", value) : $sformatf("%b", value[0]);
  endfunction

  // Each output is watched in its own clock domain from the last cycle of its reset on.
  always @(negedge clk) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (!control_on_reg[index] && watch_clk) begin
        samples[index]++;
        if ($isunknown(control_value[index]))
          unknown_samples[index]++;
      end
    end
  end

  always @(negedge reg_clk) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_on_reg[index] && watch_reg) begin
        samples[index]++;
        if ($isunknown(control_value[index]))
          unknown_samples[index]++;
      end
    end
  end

  // RESETS
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        watch_clk = 1'b1;
        for (int index = 0; index < CONTROLS; index++)
          if (!control_on_reg[index])
            at_release[index] = control_value[index];
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        watch_reg = 1'b1;
        for (int index = 0; index < CONTROLS; index++)
          if (control_on_reg[index])
            at_release[index] = control_value[index];
        reg_rst_n = 1'b1;
      end
    join
  end

  // REGISTER READ
  // One read of ID shows that the register port works after reset and its outputs are not merely stuck.
  logic [31:0] id_read = 'x;
  bit          id_acked = 1'b0;

  initial begin
    wait (rst_n && reg_rst_n);
    repeat (4) @(negedge reg_clk);
    csr_addr = 12'h000;
    csr_write = 1'b0;
    csr_req = 1'b1;
    for (int waited = 0; waited < ACK_PATIENCE && !id_acked; waited++) begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1) begin
        id_acked = 1'b1;
        id_read = csr_rdata;
      end
    end
    csr_req = 1'b0;
  end

  // REPORT
  // Unknown outputs just after time 0 show that the design starts from X.
  wire [253:0] all_outputs = {fab_req_valid, fab_rsp_ready, pix_l_valid, pix_r_valid, csr_ack, csr_rdata, fab_req_data,
                              pix_l_data, pix_l_block_x, pix_l_block_y, pix_r_data, pix_r_block_x, pix_r_block_y,
                              scan_out};

  initial begin
    #1ps;
    $display("RESETX start unknown %0d of %0d output bits", count_unknown(all_outputs), $bits(all_outputs));
  end

  initial begin
    wait (rst_n && reg_rst_n);
    repeat (WATCH_CYCLES) @(negedge clk);
    for (int index = 0; index < CONTROLS; index++)
      $display("RESETX control %s at_release %s end %s unknown %0d of %0d", control_name[index],
               shown(at_release[index], index), shown(control_value[index], index), unknown_samples[index],
               samples[index]);
    $display("RESETX data fab_req_data %0d pix_l %0d pix_r %0d", count_unknown(fab_req_data),
             count_unknown({pix_l_data, pix_l_block_x, pix_l_block_y}),
             count_unknown({pix_r_data, pix_r_block_x, pix_r_block_y}));
    $display("RESETX id acked %0d value %h expected %h", id_acked, id_read, ID_VALUE);
    $finish;
  end

  function automatic int count_unknown(logic [255:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

endmodule
