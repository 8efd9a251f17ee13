// Lens mesh store: four 256 x 256 SRAMs, two per eye.
module spine_mesh (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [1:0]         read_valid,       // per eye, one word
  input  logic [1:0]         read_half,
  input  logic [1:0][7:0]    read_word,
  output logic [1:0][255:0]  read_data,        // valid the cycle after the SRAM edge

  input  logic               write_valid,
  input  logic [10:0]        write_addr,       // eye, then vertex 32 row + column
  input  logic [119:0]       write_vertex      // held for the whole write
);

  // WRITE SEQUENCE
  // A mesh write reads the word, merges the vertex into it and writes it
  // back. Writes come only between frames, so they never meet a broadcaster
  // read. Address and vertex are held until the next write.
  logic       write_wait;
  logic       write_merge;
  logic       write_eye;
  logic       write_half;
  logic [7:0] write_word;

  assign write_eye = write_addr[10];
  assign write_half = write_addr[9];
  assign write_word = write_addr[8:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
      write_merge <= 1'b0;
    end else begin
      write_wait <= write_valid;
      write_merge <= write_wait;
    end
  end

  // SRAM INPUT REGISTERS
  logic [1:0][1:0]      sram_ce;
  logic [1:0][1:0]      sram_we;
  logic [1:0][1:0][7:0] sram_addr;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int h = 0; h < 2; h++) begin
        if (!rst_n) begin
          sram_ce[e][h] <= 1'b0;
          sram_we[e][h] <= 1'b0;
        end else begin
          sram_ce[e][h] <= (read_valid[e] && read_half[e] == 1'(h))
                        || ((write_valid || write_merge) && write_eye == 1'(e) && write_half == 1'(h));
          sram_we[e][h] <= write_merge && write_eye == 1'(e) && write_half == 1'(h);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int h = 0; h < 2; h++) begin
        if (write_valid || write_merge)
          sram_addr[e][h] <= write_word;
        else
          sram_addr[e][h] <= read_word[e];
      end
    end
  end

  // WRITE DATA
  // One register serves all four SRAMs, since a write touches one word.
  // Bits 127:120 and 255:248 of a word are always written as zero.
  logic [1:0][119:0] write_data;
  logic [119:0]      kept_vertex;
  logic              write_gated_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_merge),
    .test_enable (scan_en),
    .gated_clk   (write_gated_clk)
  );

  assign kept_vertex = write_addr[0] ? read_data[write_eye][119:0] : read_data[write_eye][247:128];

  always_ff @(posedge write_gated_clk) begin
    write_data <= write_addr[0] ? {write_vertex, kept_vertex} : {kept_vertex, write_vertex};
  end

  // MACROS
  // Read data is taken straight from the macro outputs into the register
  // that uses it, in the cycle after the SRAM edge.
  logic [1:0][1:0][255:0] sram_rdata;
  logic [1:0]             half_read;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++)
      half_read[e] <= sram_ce[e][1];
  end

  for (genvar e = 0; e < 2; e++) begin : g_eye
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_256x256 u_sram (
        .clk   (clk),
        .ce    (sram_ce[e][h]),
        .we    (sram_we[e][h]),
        .addr  (sram_addr[e][h]),
        .wdata ({8'd0, write_data[1], 8'd0, write_data[0]}),
        .rdata (sram_rdata[e][h])
      );
    end

    assign read_data[e] = sram_rdata[e][half_read[e]];
  end

endmodule
