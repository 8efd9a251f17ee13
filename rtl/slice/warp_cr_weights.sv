// Catmull-Rom weights of one 6-bit phase, in units of 1/128.
module warp_cr_weights (
  input  logic [5:0]        phase,
  output logic signed [8:0] w0,
  output logic signed [8:0] w1,
  output logic signed [8:0] w2,
  output logic signed [8:0] w3
);

  logic [35:0] weights;

  // w0, w1, w2, w3 from the top bits down
  always_comb begin
    case (phase)
      6'd0: weights = {9'sd0, 9'sd128, 9'sd0, 9'sd0};
      6'd1: weights = {-9'sd1, 9'sd128, 9'sd1, 9'sd0};
      6'd2: weights = {-9'sd2, 9'sd128, 9'sd2, 9'sd0};
      6'd3: weights = {-9'sd3, 9'sd127, 9'sd4, 9'sd0};
      6'd4: weights = {-9'sd4, 9'sd127, 9'sd5, 9'sd0};
      6'd5: weights = {-9'sd4, 9'sd126, 9'sd6, 9'sd0};
      6'd6: weights = {-9'sd5, 9'sd126, 9'sd8, -9'sd1};
      6'd7: weights = {-9'sd6, 9'sd125, 9'sd10, -9'sd1};
      6'd8: weights = {-9'sd6, 9'sd123, 9'sd12, -9'sd1};
      6'd9: weights = {-9'sd7, 9'sd122, 9'sd14, -9'sd1};
      6'd10: weights = {-9'sd7, 9'sd120, 9'sd16, -9'sd1};
      6'd11: weights = {-9'sd8, 9'sd120, 9'sd18, -9'sd2};
      6'd12: weights = {-9'sd8, 9'sd118, 9'sd20, -9'sd2};
      6'd13: weights = {-9'sd8, 9'sd116, 9'sd22, -9'sd2};
      6'd14: weights = {-9'sd9, 9'sd115, 9'sd24, -9'sd2};
      6'd15: weights = {-9'sd9, 9'sd113, 9'sd27, -9'sd3};
      6'd16: weights = {-9'sd9, 9'sd111, 9'sd29, -9'sd3};
      6'd17: weights = {-9'sd9, 9'sd109, 9'sd31, -9'sd3};
      6'd18: weights = {-9'sd9, 9'sd107, 9'sd34, -9'sd4};
      6'd19: weights = {-9'sd9, 9'sd104, 9'sd37, -9'sd4};
      6'd20: weights = {-9'sd9, 9'sd102, 9'sd39, -9'sd4};
      6'd21: weights = {-9'sd9, 9'sd100, 9'sd42, -9'sd5};
      6'd22: weights = {-9'sd9, 9'sd98, 9'sd44, -9'sd5};
      6'd23: weights = {-9'sd9, 9'sd95, 9'sd47, -9'sd5};
      6'd24: weights = {-9'sd9, 9'sd93, 9'sd50, -9'sd6};
      6'd25: weights = {-9'sd9, 9'sd90, 9'sd53, -9'sd6};
      6'd26: weights = {-9'sd9, 9'sd88, 9'sd55, -9'sd6};
      6'd27: weights = {-9'sd9, 9'sd86, 9'sd58, -9'sd7};
      6'd28: weights = {-9'sd9, 9'sd83, 9'sd61, -9'sd7};
      6'd29: weights = {-9'sd9, 9'sd80, 9'sd64, -9'sd7};
      6'd30: weights = {-9'sd8, 9'sd77, 9'sd66, -9'sd7};
      6'd31: weights = {-9'sd8, 9'sd75, 9'sd69, -9'sd8};
      6'd32: weights = {-9'sd8, 9'sd72, 9'sd72, -9'sd8};
      6'd33: weights = {-9'sd8, 9'sd69, 9'sd75, -9'sd8};
      6'd34: weights = {-9'sd7, 9'sd66, 9'sd77, -9'sd8};
      6'd35: weights = {-9'sd7, 9'sd64, 9'sd80, -9'sd9};
      6'd36: weights = {-9'sd7, 9'sd61, 9'sd83, -9'sd9};
      6'd37: weights = {-9'sd7, 9'sd59, 9'sd85, -9'sd9};
      6'd38: weights = {-9'sd6, 9'sd55, 9'sd88, -9'sd9};
      6'd39: weights = {-9'sd6, 9'sd52, 9'sd91, -9'sd9};
      6'd40: weights = {-9'sd6, 9'sd50, 9'sd93, -9'sd9};
      6'd41: weights = {-9'sd5, 9'sd46, 9'sd96, -9'sd9};
      6'd42: weights = {-9'sd5, 9'sd44, 9'sd98, -9'sd9};
      6'd43: weights = {-9'sd5, 9'sd42, 9'sd100, -9'sd9};
      6'd44: weights = {-9'sd4, 9'sd38, 9'sd103, -9'sd9};
      6'd45: weights = {-9'sd4, 9'sd36, 9'sd105, -9'sd9};
      6'd46: weights = {-9'sd4, 9'sd34, 9'sd107, -9'sd9};
      6'd47: weights = {-9'sd3, 9'sd31, 9'sd109, -9'sd9};
      6'd48: weights = {-9'sd3, 9'sd29, 9'sd111, -9'sd9};
      6'd49: weights = {-9'sd3, 9'sd27, 9'sd113, -9'sd9};
      6'd50: weights = {-9'sd2, 9'sd24, 9'sd115, -9'sd9};
      6'd51: weights = {-9'sd2, 9'sd22, 9'sd116, -9'sd8};
      6'd52: weights = {-9'sd2, 9'sd20, 9'sd118, -9'sd8};
      6'd53: weights = {-9'sd2, 9'sd18, 9'sd120, -9'sd8};
      6'd54: weights = {-9'sd1, 9'sd15, 9'sd121, -9'sd7};
      6'd55: weights = {-9'sd1, 9'sd14, 9'sd122, -9'sd7};
      6'd56: weights = {-9'sd1, 9'sd12, 9'sd123, -9'sd6};
      6'd57: weights = {-9'sd1, 9'sd11, 9'sd124, -9'sd6};
      6'd58: weights = {-9'sd1, 9'sd9, 9'sd125, -9'sd5};
      6'd59: weights = {9'sd0, 9'sd6, 9'sd126, -9'sd4};
      6'd60: weights = {9'sd0, 9'sd5, 9'sd127, -9'sd4};
      6'd61: weights = {9'sd0, 9'sd4, 9'sd127, -9'sd3};
      6'd62: weights = {9'sd0, 9'sd2, 9'sd128, -9'sd2};
      6'd63: weights = {9'sd0, 9'sd1, 9'sd128, -9'sd1};
    endcase
  end

  assign w0 = weights[35:27];
  assign w1 = weights[26:18];
  assign w2 = weights[17:9];
  assign w3 = weights[8:0];

endmodule
