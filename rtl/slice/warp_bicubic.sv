// Separable Catmull-Rom filter of one channel footprint a cycle, five stages deep.
module warp_bicubic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [159:0] in_taps,
  input  logic [5:0]   in_fx,
  input  logic [5:0]   in_fy,
  input  logic [9:0]   in_tag,
  output logic         out_valid,
  output logic [9:0]   out_value,
  output logic [9:0]   out_tag
);

  // WEIGHTS
  logic signed [8:0] weight_x [4];
  logic signed [8:0] weight_y [4];

  warp_cr_weights u_weights_x (
    .phase (in_fx),
    .w0    (weight_x[0]),
    .w1    (weight_x[1]),
    .w2    (weight_x[2]),
    .w3    (weight_x[3])
  );

  warp_cr_weights u_weights_y (
    .phase (in_fy),
    .w0    (weight_y[0]),
    .w1    (weight_y[1]),
    .w2    (weight_y[2]),
    .w3    (weight_y[3])
  );

  // INPUT STAGE
  // The weight tables take a third of the cycle, so they get a stage of their own.
  logic               in_stage_valid;
  logic [159:0]       in_stage_taps;
  logic signed [8:0]  in_stage_weight_x [4];
  logic signed [8:0]  in_stage_weight_y [4];
  logic [9:0]         in_stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_stage_valid <= 1'b0;
    end else begin
      in_stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_stage_taps <= in_taps;
    in_stage_weight_x <= weight_x;
    in_stage_weight_y <= weight_y;
    in_stage_tag <= in_tag;
  end

  // HORIZONTAL PASS
  // A row sum lies within -18,500 and 149,000, so 20 signed bits hold it exactly.
  logic signed [19:0] row_sum [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_sum[i] = 20'sd0;
      for (int j = 0; j < 4; j++) begin
        row_sum[i] = row_sum[i] + in_stage_weight_x[j] * $signed({1'b0, in_stage_taps[10*(4*i+j) +: 10]});
      end
    end
  end

  logic               h_valid;
  logic [9:0]         h_tag;
  logic signed [19:0] h_row [4];
  logic signed [8:0]  h_weight_y [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= in_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    h_tag <= in_stage_tag;
    h_row <= row_sum;
    h_weight_y <= in_stage_weight_y;
  end

  // VERTICAL PASS
  // The products of the rows are registered, then summed in pairs, then as a
  // whole. Every product and partial sum fits 28 signed bits.
  logic               p_valid;
  logic [9:0]         p_tag;
  logic signed [27:0] p_product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= h_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_tag <= h_tag;
    for (int i = 0; i < 4; i++) begin
      p_product[i] <= h_weight_y[i] * h_row[i];
    end
  end

  logic               v_valid;
  logic [9:0]         v_tag;
  logic signed [27:0] v_upper;
  logic signed [27:0] v_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    v_tag <= p_tag;
    v_upper <= p_product[0] + p_product[1];
    v_lower <= p_product[2] + p_product[3];
  end

  // ROUND AND CLAMP
  logic signed [13:0] scaled;
  logic [9:0]         value;

  assign scaled = 14'((v_upper + v_lower + 28'sd8192) >>> 14);

  always_comb begin
    if (scaled < 0) begin
      value = 10'd0;
    end else if (scaled > 14'sd1023) begin
      value = 10'd1023;
    end else begin
      value = scaled[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= v_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= v_tag;
    out_value <= value;
  end

endmodule
