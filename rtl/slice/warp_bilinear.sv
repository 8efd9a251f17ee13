// Mesh interpolation of one coordinate along one output row, six stages deep.
module warp_bilinear #(
  parameter int TAG_W = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                in_valid,
  input  logic signed [19:0]  in_a,
  input  logic signed [19:0]  in_b,
  input  logic signed [19:0]  in_c,
  input  logic signed [19:0]  in_d,
  input  logic [6:0]          in_v,
  input  logic [3:0]          in_column,
  input  logic [TAG_W-1:0]    in_tag,
  output logic                out_valid,
  output logic signed [19:0]  out_left,
  output logic signed [30:0]  out_step,
  output logic signed [20:0]  out_diff,
  output logic signed [36:0]  out_start,
  output logic [TAG_W-1:0]    out_tag
);

  // The cell weight ceil(2048 u / 3) is 683 u - floor(u / 3). in_column is the block column inside the
  // cell (u div 8 of the first pixel). With diff = right - left, step = 683 diff and start = diff w(u0),
  // the row gives s(u) = left + (position >>> 16), where position starts at start and grows by step,
  // less diff where u mod 3 is 2.

  // VALID PIPE
  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  assign out_valid = valid[5];

  // COLUMN DIFFERENCES AND ROW WEIGHT
  logic signed [20:0] s1_diff_left;
  logic signed [20:0] s1_diff_right;
  logic [15:0]        s1_weight;
  logic signed [19:0] s1_a;
  logic signed [19:0] s1_b;
  logic [3:0]         s1_column;
  logic [TAG_W-1:0]   s1_tag;

  always_ff @(posedge clk) begin
    s1_diff_left <= 21'(in_c) - 21'(in_a);
    s1_diff_right <= 21'(in_d) - 21'(in_b);
    s1_weight <= 16'(in_v) * 16'd683 - ((16'(in_v) * 16'd43) >> 7);
    s1_a <= in_a;
    s1_b <= in_b;
    s1_column <= in_column;
    s1_tag <= in_tag;
  end

  // PARTIAL PRODUCTS
  // The 21 x 16 products are split at weight bit 8 to fit the cycle.
  logic signed [29:0] s2_left_low;
  logic signed [29:0] s2_left_high;
  logic signed [29:0] s2_right_low;
  logic signed [29:0] s2_right_high;
  logic signed [19:0] s2_a;
  logic signed [19:0] s2_b;
  logic [3:0]         s2_column;
  logic [TAG_W-1:0]   s2_tag;

  always_ff @(posedge clk) begin
    s2_left_low <= s1_diff_left * $signed({1'b0, s1_weight[7:0]});
    s2_left_high <= s1_diff_left * $signed({1'b0, s1_weight[15:8]});
    s2_right_low <= s1_diff_right * $signed({1'b0, s1_weight[7:0]});
    s2_right_high <= s1_diff_right * $signed({1'b0, s1_weight[15:8]});
    s2_a <= s1_a;
    s2_b <= s1_b;
    s2_column <= s1_column;
    s2_tag <= s1_tag;
  end

  // LEFT AND RIGHT
  logic signed [37:0] left_sum;
  logic signed [37:0] right_sum;

  assign left_sum = (38'(s2_a) <<< 16) + 38'(s2_left_low) + (38'(s2_left_high) <<< 8);
  assign right_sum = (38'(s2_b) <<< 16) + 38'(s2_right_low) + (38'(s2_right_high) <<< 8);

  logic signed [19:0] s3_left;
  logic signed [19:0] s3_right;
  logic [3:0]         s3_column;
  logic [TAG_W-1:0]   s3_tag;

  always_ff @(posedge clk) begin
    s3_left <= 20'(left_sum >>> 16);
    s3_right <= 20'(right_sum >>> 16);
    s3_column <= s2_column;
    s3_tag <= s2_tag;
  end

  // DIFFERENCE
  logic signed [20:0] s4_diff;
  logic signed [19:0] s4_left;
  logic [3:0]         s4_column;
  logic [TAG_W-1:0]   s4_tag;

  always_ff @(posedge clk) begin
    s4_diff <= 21'(s3_right) - 21'(s3_left);
    s4_left <= s3_left;
    s4_column <= s3_column;
    s4_tag <= s3_tag;
  end

  // STEP AND SHORTFALL
  // floor(8 column / 3) is the weight's shortfall from 683 u at the block's first pixel.
  logic [4:0]         shortfall;
  logic signed [30:0] s5_step;
  logic signed [25:0] s5_shortfall;
  logic signed [20:0] s5_diff;
  logic signed [19:0] s5_left;
  logic [3:0]         s5_column;
  logic [TAG_W-1:0]   s5_tag;

  always_comb begin
    case (s4_column)
      4'd0: shortfall = 5'd0;
      4'd1: shortfall = 5'd2;
      4'd2: shortfall = 5'd5;
      4'd3: shortfall = 5'd8;
      4'd4: shortfall = 5'd10;
      4'd5: shortfall = 5'd13;
      4'd6: shortfall = 5'd16;
      4'd7: shortfall = 5'd18;
      4'd8: shortfall = 5'd21;
      4'd9: shortfall = 5'd24;
      4'd10: shortfall = 5'd26;
      default: shortfall = 5'd29;
    endcase
  end

  always_ff @(posedge clk) begin
    s5_step <= 31'(s4_diff) * 31'sd683;
    s5_shortfall <= 26'(s4_diff) * $signed({1'b0, shortfall});
    s5_diff <= s4_diff;
    s5_left <= s4_left;
    s5_column <= s4_column;
    s5_tag <= s4_tag;
  end

  // ROW START
  logic signed [36:0] start;

  assign start = ((37'(s5_step) * $signed({1'b0, s5_column})) <<< 3) - 37'(s5_shortfall);

  always_ff @(posedge clk) begin
    out_start <= start;
    out_step <= s5_step;
    out_diff <= s5_diff;
    out_left <= s5_left;
    out_tag <= s5_tag;
  end

endmodule
