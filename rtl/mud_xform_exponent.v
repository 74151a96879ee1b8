// Twiddle exponent of word 1 of a butterfly (word m takes m times it), below 64
module mud_xform_exponent (
  input      [4:0] pass,
  input      [5:0] op,
  output reg [5:0] exponent
);

  always @(*) begin
    case (pass)
      5'd0: exponent = op[5:0];
      5'd1: exponent = {op[3:0], 2'b00};
      5'd2: exponent = {op[1:0], 4'd0};
      5'd5: exponent = {op[4:0], 1'b0};
      5'd6: exponent = {op[2:0], 3'd0};
      5'd7: exponent = {op[0], 5'd0};
      5'd10: exponent = {op[0], 5'd0};
      5'd11: exponent = {op[2:0], 3'd0};
      5'd12: exponent = {op[4:0], 1'b0};
      5'd16: exponent = {op[0], 5'd0};
      5'd17: exponent = {op[2:0], 3'd0};
      5'd18: exponent = {op[4:0], 1'b0};
      default: exponent = 6'd0;
    endcase
  end

endmodule
