// Register block with the register port handshake and frame control.
module spine_csr #(
  parameter int TILE_ENTRIES = 64
) (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         clk_side_up,    // rst_n on reg_clk, asserted at once
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_in,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         drain,
  input  logic         frame_done_l,
  input  logic         frame_done_r,
  input  logic         span_err_l,
  input  logic         span_err_r,
  output logic         frame_start,
  output logic [39:0]  frame_base_l,
  output logic [39:0]  frame_base_r,
  output logic         mesh_write,
  output logic [10:0]  mesh_write_addr,
  output logic [119:0] mesh_write_vertex
);

  localparam int PAIRS      = 128 / TILE_ENTRIES;
  localparam int TILE_BEATS = 8 * PAIRS;
  localparam int TILE_WIDTH = 8 * PAIRS;

  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] CTRL        = 10'h001;
  localparam logic [9:0] STATUS      = 10'h002;
  localparam logic [9:0] CONFIG      = 10'h003;
  localparam logic [9:0] BASE_L_LO   = 10'h004;
  localparam logic [9:0] BASE_L_HI   = 10'h005;
  localparam logic [9:0] BASE_R_LO   = 10'h006;
  localparam logic [9:0] BASE_R_HI   = 10'h007;
  localparam logic [9:0] MESH_ADDR   = 10'h008;
  localparam logic [9:0] MESH_DATA0  = 10'h009;
  localparam logic [9:0] MESH_DATA1  = 10'h00A;
  localparam logic [9:0] MESH_DATA2  = 10'h00B;
  localparam logic [9:0] MESH_DATA3  = 10'h00C;

  localparam logic [31:0] ID_VALUE = 32'h5357_0001;

  // A frame may not start until a mesh write has reached its SRAM.
  localparam logic [3:0] MESH_HOLD = 4'd8;

  // PORT REGISTERS, REG_CLK SIDE
  // An access starts when the port is idle and the clk side has ended its
  // half of the last one. Address, write and data are taken only then, and
  // port_req stays high until csr_ack has been 1 at an edge, so they are held
  // for as long as the clk side may load them. A clk side reset that stops
  // csr_ack from rising leaves port_req high, and the clk side does the
  // access again after its release.
  logic        port_req;
  logic        port_write;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        ack_seen;
  logic        acked;          // csr_ack has been 1 for this csr_req
  logic        port_start;
  logic        port_answer;
  logic        ack_next;

  assign port_start = csr_req && !port_req && !acked && !ack_seen;
  assign port_answer = port_req && ack_seen && !csr_ack;

  // The record follows csr_ack's own value, one edge later, because a reset
  // asserted near the edge may leave csr_ack at either value.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_req <= 1'b0;
      acked <= 1'b0;
    end else begin
      if (port_start)
        port_req <= 1'b1;
      else if (csr_ack)
        port_req <= 1'b0;
      acked <= csr_req && (acked || csr_ack);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_start) begin
      port_write <= csr_write;
      port_addr <= csr_addr;
      port_wdata <= csr_wdata;
    end
  end

  // HANDSHAKE, CLK SIDE
  // A request that is still high when the clk side leaves reset belongs to
  // an access that was never acknowledged, so it is done again.
  logic        request;
  logic        captured;
  logic        ack_clk;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (port_req),
    .q   (request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      ack_clk <= 1'b0;
    end else begin
      captured <= request && !ack_clk && !captured;
      if (captured)
        ack_clk <= 1'b1;
      else if (!request)
        ack_clk <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request && !ack_clk && !captured) begin
      access_addr <= port_addr[11:2];
      access_write <= port_write;
      access_wdata <= port_wdata;
    end
  end

  // Bits 1:0 of the byte address select nothing.
  logic unused_byte_offset;
  assign unused_byte_offset = ^port_addr[1:0];

  // HANDSHAKE, REG_CLK SIDE
  // rst_n stops csr_ack from rising and lowers it at the next edge, but never
  // clears it between edges, so a requester on reg_clk always sees an
  // acknowledge that rose. clk_side_up is released two reg_clk edges after
  // rst_n, and an acknowledge from before the reset has left the synchronizer
  // by then, because rst_n is held for at least its minimum length.
  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (ack_clk),
    .q   (ack_seen)
  );

  assign ack_next = clk_side_up && (port_answer || (csr_ack && csr_req));

  scan_clear_dff u_ack_port (
    .clk       (reg_clk),
    .clear_n   (reg_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .d         (ack_next),
    .q         (csr_ack)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      csr_rdata <= '0;
    else if (port_answer)
      csr_rdata <= read_data;
  end

  // WRITE DECODE
  logic write_now;
  logic write_status;
  logic write_mesh_data3;
  logic mesh_take;

  assign write_now = captured && access_write;
  assign write_status = write_now && access_addr == STATUS;
  assign write_mesh_data3 = write_now && access_addr == MESH_DATA3;

  // REGISTERS
  logic         enable;
  logic         busy;
  logic         mesh_error;
  logic         span_error;
  logic [15:0]  frame_count;
  logic [39:5]  base_l;
  logic [39:5]  base_r;
  logic [10:0]  mesh_addr;
  logic [31:0]  mesh_data0;
  logic [31:0]  mesh_data1;
  logic [31:0]  mesh_data2;
  logic [23:0]  mesh_data3;

  assign mesh_take = write_mesh_data3 && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      base_l <= '0;
      base_r <= '0;
      mesh_addr <= '0;
      mesh_data0 <= '0;
      mesh_data1 <= '0;
      mesh_data2 <= '0;
      mesh_data3 <= '0;
    end else if (write_now) begin
      case (access_addr)
        CTRL:       enable <= access_wdata[0];
        BASE_L_LO:  base_l[31:5] <= access_wdata[31:5];
        BASE_L_HI:  base_l[39:32] <= access_wdata[7:0];
        BASE_R_LO:  base_r[31:5] <= access_wdata[31:5];
        BASE_R_HI:  base_r[39:32] <= access_wdata[7:0];
        MESH_ADDR:  mesh_addr <= access_wdata[10:0];
        MESH_DATA0: mesh_data0 <= access_wdata;
        MESH_DATA1: mesh_data1 <= access_wdata;
        MESH_DATA2: mesh_data2 <= access_wdata;
        MESH_DATA3: begin
          mesh_data3 <= access_wdata[23:0];
          if (!busy)
            mesh_addr <= mesh_addr + 11'd1;
        end
        default: ;
      endcase
    end
  end

  // STATUS ERRORS
  // A new error wins over a write-one-to-clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_error <= 1'b0;
      span_error <= 1'b0;
    end else begin
      mesh_error <= (mesh_error && !(write_status && access_wdata[8])) || (write_mesh_data3 && busy);
      span_error <= (span_error && !(write_status && access_wdata[9])) || span_err_l || span_err_r;
    end
  end

  // MESH WRITE
  logic [3:0] mesh_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_write <= 1'b0;
      mesh_hold <= '0;
    end else begin
      mesh_write <= mesh_take;
      if (mesh_take)
        mesh_hold <= MESH_HOLD;
      else if (mesh_hold != 4'd0)
        mesh_hold <= mesh_hold - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_take)
      mesh_write_addr <= mesh_addr;
  end

  assign mesh_write_vertex = {mesh_data3, mesh_data2, mesh_data1, mesh_data0};

  // FRAME CONTROL
  logic start;
  logic done_l;
  logic done_r;
  logic both_done;

  assign start = enable && !busy && !mesh_take && mesh_hold == 4'd0;
  assign both_done = (done_l || frame_done_l) && (done_r || frame_done_r);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done_l <= 1'b0;
      done_r <= 1'b0;
      frame_count <= '0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && both_done) begin
        busy <= 1'b0;
        frame_count <= frame_count + 16'd1;
      end
      if (start || both_done) begin
        done_l <= 1'b0;
        done_r <= 1'b0;
      end else begin
        done_l <= done_l || frame_done_l;
        done_r <= done_r || frame_done_r;
      end
    end
  end

  // Bases written in the cycle of frame start take effect a frame later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_base_l <= '0;
      frame_base_r <= '0;
    end else if (start) begin
      frame_base_l <= {base_l, 5'd0};
      frame_base_r <= {base_r, 5'd0};
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (captured) begin
      case (access_addr)
        ID:         read_data <= ID_VALUE;
        CTRL:       read_data <= {31'd0, enable};
        STATUS:     read_data <= {frame_count, 6'd0, span_error, mesh_error, 6'd0, drain, busy};
        CONFIG:     read_data <= {8'd0, 8'(TILE_BEATS), 8'(TILE_WIDTH), 8'(TILE_ENTRIES)};
        BASE_L_LO:  read_data <= {base_l[31:5], 5'd0};
        BASE_L_HI:  read_data <= {24'd0, base_l[39:32]};
        BASE_R_LO:  read_data <= {base_r[31:5], 5'd0};
        BASE_R_HI:  read_data <= {24'd0, base_r[39:32]};
        MESH_ADDR:  read_data <= {21'd0, mesh_addr};
        MESH_DATA0: read_data <= mesh_data0;
        MESH_DATA1: read_data <= mesh_data1;
        MESH_DATA2: read_data <= mesh_data2;
        MESH_DATA3: read_data <= {8'd0, mesh_data3};
        default:    read_data <= '0;
      endcase
    end
  end

endmodule
