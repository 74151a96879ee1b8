// Radix-4 butterfly additions with the halving and saturation of every stage
module mud_xform_add4 (
  input  [127:0] in,
  input          inverse,
  output [127:0] out
);

  wire signed [15:0] ar0 = in[15:0];
  wire signed [15:0] ai0 = in[31:16];
  wire signed [15:0] ar1 = in[47:32];
  wire signed [15:0] ai1 = in[63:48];
  wire signed [15:0] ar2 = in[79:64];
  wire signed [15:0] ai2 = in[95:80];
  wire signed [15:0] ar3 = in[111:96];
  wire signed [15:0] ai3 = in[127:112];

  // First level
  wire signed [16:0] t0r = ar0 + ar2;
  wire signed [16:0] t0i = ai0 + ai2;
  wire signed [16:0] t1r = ar0 - ar2;
  wire signed [16:0] t1i = ai0 - ai2;
  wire signed [16:0] t2r = ar1 + ar3;
  wire signed [16:0] t2i = ai1 + ai3;
  wire signed [16:0] t3r = ar1 - ar3;
  wire signed [16:0] t3i = ai1 - ai3;

  // Rotation of t3 by -j (forward) or +j (inverse)
  wire signed [16:0] jr = inverse ? -t3i : t3i;
  wire signed [16:0] ji = inverse ? t3r : -t3r;

  // Second level with the rounding carry
  wire signed [17:0] u0r = t0r + t2r + 18'sd1;
  wire signed [17:0] u0i = t0i + t2i + 18'sd1;
  wire signed [17:0] u1r = t1r + jr + 18'sd1;
  wire signed [17:0] u1i = t1i + ji + 18'sd1;
  wire signed [17:0] u2r = t0r - t2r + 18'sd1;
  wire signed [17:0] u2i = t0i - t2i + 18'sd1;
  wire signed [17:0] u3r = t1r - jr + 18'sd1;
  wire signed [17:0] u3i = t1i - ji + 18'sd1;

  assign out = {half(u3i), half(u3r), half(u2i), half(u2r),
                half(u1i), half(u1r), half(u0i), half(u0r)};

  // The rounding carry leaves bit 0 out of the halved value
  /* verilator lint_off UNUSEDSIGNAL */
  function [15:0] half;
    input [17:0] value;
    begin
      if (!value[17] && value[16])
        half = 16'h7FFF;
      else if (value[17] && !value[16])
        half = 16'h8000;
      else
        half = value[16:1];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
