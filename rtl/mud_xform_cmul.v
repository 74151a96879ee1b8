// Complex multiplier unit of the transform datapath, in two register stages.
// It forms the product with three real multipliers: k1 = wr (ar + ai),
// k2 = ar (wi - wr) and k3 = ai (wr + wi) give re = k1 - k3 and im = k1 + k2. The
// second stage rounds, scales by 2^-12 or 2^-14 and may saturate to 16 bits.
module mud_xform_cmul (
  input             clk,
  input      [31:0] data,
  input      [33:0] coef,
  input             conj,
  input             shift14,
  input             saturate,
  output reg [41:0] result
);

  wire signed [15:0] ar = data[15:0];
  wire signed [15:0] ai = data[31:16];
  wire signed [16:0] wr = coef[16:0];
  wire signed [16:0] wi = coef[33:17];

  // Stage 1: pre-additions and products; the conjugate flips the sign of wi
  wire signed [16:0] sum_a = ar + ai;
  wire signed [17:0] diff_w = conj ? -wi - wr : wi - wr;
  wire signed [17:0] sum_w = conj ? wr - wi : wr + wi;

  reg signed [33:0] k1;
  reg signed [33:0] k2;
  reg signed [33:0] k3;

  always @(posedge clk) begin
    k1 <= wr * sum_a;
    k2 <= ar * diff_w;
    k3 <= ai * sum_w;
  end

  // Stage 2: sums, rounding and scaling
  wire [34:0] round_bit = shift14 ? 35'h2000 : 35'h0800;

  // Bits below the scale point are rounded off
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [34:0] sum_re = {k1[33], k1} - {k3[33], k3} + round_bit;
  wire signed [34:0] sum_im = {k1[33], k1} + {k2[33], k2} + round_bit;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [20:0] scaled_re = shift14 ? sum_re[34:14] : sum_re[32:12];
  wire [20:0] scaled_im = shift14 ? sum_im[34:14] : sum_im[32:12];

  always @(posedge clk) begin
    result[20:0] <= saturate ? sat16(scaled_re) : scaled_re;
    result[41:21] <= saturate ? sat16(scaled_im) : scaled_im;
  end

  function [20:0] sat16;
    input [20:0] value;
    begin
      if (!value[20] && value[19:15] != 5'b00000)
        sat16 = 21'h007FFF;
      else if (value[20] && value[19:15] != 5'b11111)
        sat16 = 21'h1F8000;
      else
        sat16 = value;
    end
  endfunction

endmodule
