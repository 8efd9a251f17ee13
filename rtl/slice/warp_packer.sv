// Output block packer: merges the channels into a two-block buffer and streams granted blocks.
module warp_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [1:0]  strip,
  input  logic        pk_valid,
  input  logic [9:0]  pk_value,
  input  logic [9:0]  pk_tag,
  input  logic        pk_reserve,
  output logic        pk_free,
  input  logic        grant,
  input  logic        stop,
  output logic        px_avail,
  output logic        px_valid,
  output logic [31:0] px_data,
  output logic [8:0]  px_block_x,
  output logic [8:0]  px_block_y,
  output logic        px_span_err
);

  // CHANNEL MERGE
  logic [1:0] channel;
  logic [5:0] pixel;
  logic       block_end;
  logic [9:0] red;
  logic [9:0] green;
  logic       write;
  logic       write_buffer;

  assign channel = pk_tag[7:6];
  assign pixel = pk_tag[5:0];
  assign block_end = pk_valid && pk_tag[8];
  assign write = pk_valid && (channel == 2'd2);

  always_ff @(posedge clk) begin
    if (pk_valid && (channel == 2'd0)) begin
      red <= pk_value;
    end
  end

  always_ff @(posedge clk) begin
    if (pk_valid && (channel == 2'd1)) begin
      green <= pk_value;
    end
  end

  // BLOCK BUFFER
  // One clock gate a pixel, so the buffer needs no hold multiplexers.
  logic [29:0] buffer [128];

  for (genvar entry = 0; entry < 128; entry++) begin : g_buffer
    logic        entry_enable;
    logic        entry_clk;
    logic [29:0] word;

    assign entry_enable = write && ({write_buffer, pixel} == 7'(entry));

    clock_gate u_cg (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {pk_value, green, red};
    end

    assign buffer[entry] = word;
  end

  // BUFFER STATE
  // used counts reserved, filling, complete and streaming buffers; waiting counts complete blocks not yet granted.
  logic       stream_active;
  logic       stream_start;
  logic       stream_load;
  logic       stream_end;
  logic       read_buffer;
  logic [5:0] read_pixel;
  logic [1:0] used;
  logic [1:0] used_next;
  logic [1:0] waiting;
  logic [1:0] waiting_next;
  logic [1:0] span_flags;

  assign stream_start = grant && !stream_active && (waiting != 2'd0);
  assign stream_load = (stream_active || stream_start) && !stop;
  assign stream_end = stream_load && (read_pixel == 6'd63);

  always_comb begin
    used_next = used;
    if (pk_reserve && !stream_end) begin
      used_next = used + 2'd1;
    end else if (stream_end && !pk_reserve) begin
      used_next = used - 2'd1;
    end
  end

  always_comb begin
    waiting_next = waiting;
    if (block_end && !stream_start) begin
      waiting_next = waiting + 2'd1;
    end else if (stream_start && !block_end) begin
      waiting_next = waiting - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      used <= 2'd0;
      waiting <= 2'd0;
      pk_free <= 1'b1;
      px_avail <= 1'b0;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      read_pixel <= 6'd0;
      stream_active <= 1'b0;
    end else begin
      used <= used_next;
      waiting <= waiting_next;
      pk_free <= (used_next != 2'd2);
      px_avail <= (waiting_next != 2'd0);

      if (block_end) begin
        write_buffer <= !write_buffer;
      end

      if (stream_start) begin
        stream_active <= 1'b1;
      end else if (stream_end) begin
        stream_active <= 1'b0;
      end

      if (stream_load) begin
        read_pixel <= read_pixel + 6'd1;
      end

      if (stream_end) begin
        read_buffer <= !read_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      span_flags[write_buffer] <= pk_tag[9];
    end
  end

  // BLOCK POSITION
  logic [8:0] band;
  logic [6:0] column;
  logic [8:0] first_x;

  always_comb begin
    case (strip)
      2'd0: first_x = 9'd0;
      2'd1: first_x = 9'd90;
      2'd2: first_x = 9'd180;
      default: first_x = 9'd270;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      band <= 9'd0;
      column <= 7'd0;
    end else if (stream_end) begin
      if (column == 7'd89) begin
        column <= 7'd0;
        band <= band + 9'd1;
      end else begin
        column <= column + 7'd1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_data <= 32'd0;
      px_block_x <= 9'd0;
      px_block_y <= 9'd0;
      px_span_err <= 1'b0;
    end else begin
      px_valid <= stream_load;
      if (stream_load) begin
        px_data <= {2'b00, buffer[{read_buffer, read_pixel}]};
        px_block_x <= first_x + 9'(column);
        px_block_y <= band;
        px_span_err <= span_flags[read_buffer];
      end
    end
  end

endmodule
