// Twiddle factor exp(-2 pi j e/256) scaled by 16384, from an octant table
module mud_xform_twiddle (
  input  [7:0]  exponent,
  output [33:0] coef
);

  wire       upper = exponent[5:0] > 6'd32;
  wire [5:0] index = upper ? 6'd0 - exponent[5:0] : exponent[5:0];

  // Entries hold floor(16384 cos(2 pi r/256) + 0.5) for r and 64 - r
  reg [29:0] pair;

  always @(*) begin
    case (index)
      6'd0: pair = {15'd0, 15'd16384};
      6'd1: pair = {15'd402, 15'd16379};
      6'd2: pair = {15'd804, 15'd16364};
      6'd3: pair = {15'd1205, 15'd16340};
      6'd4: pair = {15'd1606, 15'd16305};
      6'd5: pair = {15'd2006, 15'd16261};
      6'd6: pair = {15'd2404, 15'd16207};
      6'd7: pair = {15'd2801, 15'd16143};
      6'd8: pair = {15'd3196, 15'd16069};
      6'd9: pair = {15'd3590, 15'd15986};
      6'd10: pair = {15'd3981, 15'd15893};
      6'd11: pair = {15'd4370, 15'd15791};
      6'd12: pair = {15'd4756, 15'd15679};
      6'd13: pair = {15'd5139, 15'd15557};
      6'd14: pair = {15'd5520, 15'd15426};
      6'd15: pair = {15'd5897, 15'd15286};
      6'd16: pair = {15'd6270, 15'd15137};
      6'd17: pair = {15'd6639, 15'd14978};
      6'd18: pair = {15'd7005, 15'd14811};
      6'd19: pair = {15'd7366, 15'd14635};
      6'd20: pair = {15'd7723, 15'd14449};
      6'd21: pair = {15'd8076, 15'd14256};
      6'd22: pair = {15'd8423, 15'd14053};
      6'd23: pair = {15'd8765, 15'd13842};
      6'd24: pair = {15'd9102, 15'd13623};
      6'd25: pair = {15'd9434, 15'd13395};
      6'd26: pair = {15'd9760, 15'd13160};
      6'd27: pair = {15'd10080, 15'd12916};
      6'd28: pair = {15'd10394, 15'd12665};
      6'd29: pair = {15'd10702, 15'd12406};
      6'd30: pair = {15'd11003, 15'd12140};
      6'd31: pair = {15'd11297, 15'd11866};
      6'd32: pair = {15'd11585, 15'd11585};
      default: pair = 30'd0;
    endcase
  end

  // Octant and quadrant folding
  wire [14:0] cos_part = upper ? pair[29:15] : pair[14:0];
  wire [14:0] sin_part = upper ? pair[14:0] : pair[29:15];
  wire signed [16:0] cos_word = {2'b00, cos_part};
  wire signed [16:0] sin_word = {2'b00, sin_part};

  reg signed [16:0] tr;
  reg signed [16:0] ti;

  always @(*) begin
    case (exponent[7:6])
      2'd0: begin
        tr = cos_word;
        ti = -sin_word;
      end
      2'd1: begin
        tr = -sin_word;
        ti = -cos_word;
      end
      2'd2: begin
        tr = -cos_word;
        ti = sin_word;
      end
      default: begin
        tr = sin_word;
        ti = cos_word;
      end
    endcase
  end

  assign coef = {ti, tr};

endmodule
