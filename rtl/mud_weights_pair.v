// Bin pair arithmetic of the weight engine (Datapath arithmetic, Weight engine).
// A new bin pair starts every six cycles, and each step of a pair runs in a fixed cycle of that
// six-cycle slot on its own multipliers, so the pipeline needs no arbitration: three for the Gram
// matrix, one for the determinant and the noise term, four for the W numerators, and two for the
// W scaling and the B terms, with one reciprocal pipeline for 1/det, 1/b00 and 1/b11. Every product
// is registered before it is summed or rounded. Results stay in their registers for six cycles and
// are offered to the bus or the memory in fixed cycles, and the whole pipeline holds while advance
// is low. The data registers and the reciprocal run on a clock that is gated off while no job uses
// the pipeline. The slot phase and the ages, which make every strobe, stay on clk.
module mud_weights_pair (
  input wire clk,
  input wire rst_n,
  input wire clock_enable,
  input wire test_mode,
  input wire scan_en,
  input wire advance,
  input wire start,
  input wire [15:0] noise,
  input wire [63:0] entry,

  output wire take_even,
  output wire take_odd,
  output wire w_strobe,
  output wire [1:0] w_index,
  output wire wb_even_open,
  output wire wb_even_last,
  output wire wb_odd_open,
  output wire wb_odd_last,
  output wire b_strobe,
  output wire b_index,
  output reg [31:0] w00,
  output reg [31:0] w01,
  output reg [31:0] w10,
  output reg [31:0] w11,
  output wire [31:0] b01,
  output wire [31:0] gains
);

  // Offsets below count from the first cycle of the pair's slot, in which its bin k entry is in
  // place. Each register written at offset t holds its value from t + 1 to t + 6.

  // Slot phase, one-hot, and the pairs in flight by slot age
  reg [5:0] at;
  reg [6:0] age;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at <= 6'b000001;
      age <= 7'd0;
    end else if (advance) begin
      at <= {at[4:0], at[5]};
      if (at[5]) begin
        age <= {age[5:0], start};
      end
    end
  end

  // Data clock, held open in test mode. The engine raises clock_enable with the job that drives
  // advance, so a data register never sees advance high behind a closed gate.
  wire data_clk;

  mud_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable | test_mode),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // Offers: W words at offsets 27 to 30, b01 at 32, gains at 37. W goes back into the memory as
  // two words, each in a window of four cycles that closes at offset 28 or 29.
  assign take_even = at[5];
  assign take_odd = at[2] & age[0];
  assign w_strobe = (age[4] & (at[3] | at[4] | at[5])) | (age[5] & at[0]);
  assign w_index = {at[5] | at[0], at[4] | at[0]};
  assign wb_even_open = age[4] & (at[1] | at[2] | at[3] | at[4]);
  assign wb_even_last = age[4] & at[4];
  assign wb_odd_open = age[4] & (at[2] | at[3] | at[4] | at[5]);
  assign wb_odd_last = age[4] & at[5];
  assign b_strobe = (age[5] & at[2]) | (age[6] & at[1]);
  assign b_index = at[1];

  // Bit length of a non-negative value
  function [5:0] bitlength;
    input [35:0] value;
    integer n;
    begin
      bitlength = 6'd0;
      for (n = 0; n < 36; n = n + 1) begin
        if (value[n]) begin
          bitlength = n[5:0] + 6'd1;
        end
      end
    end
  endfunction

  // Channel entries: even entry (bin k) and odd entry (bin k+128), each {h1, h0}
  reg [63:0] even_entry;
  reg [63:0] odd_entry;
  reg [63:0] even_copy;
  reg [63:0] odd_copy;

  always @(posedge data_clk) begin
    if (advance & at[5] & start) begin
      even_entry <= entry;
    end
    if (advance & take_odd) begin
      odd_entry <= entry;
    end
    if (advance & at[5]) begin
      even_copy <= even_entry;
    end
    if (advance & at[2]) begin
      odd_copy <= odd_entry;
    end
  end

  // Gram products, offsets 0 to 5: bin k in the first three cycles, bin k+128 in the last three
  wire second_bin = at[3] | at[4] | at[5];
  wire [31:0] x = second_bin ? odd_entry[31:0] : even_entry[31:0];
  wire [31:0] y = second_bin ? odd_entry[63:32] : even_entry[63:32];
  wire signed [15:0] xr = x[15:0];
  wire signed [15:0] xi = x[31:16];
  wire signed [15:0] yr = y[15:0];
  wire signed [15:0] yi = y[31:16];
  wire square_real = at[0] | at[3];
  wire square_imag = at[1] | at[4];

  wire signed [15:0] gram1_a = square_real ? xr : square_imag ? xi : xr;
  wire signed [15:0] gram1_b = square_real ? xr : square_imag ? xi : yi;
  wire signed [15:0] gram2_a = square_real ? yr : square_imag ? yi : xi;
  wire signed [15:0] gram2_b = square_real ? yr : square_imag ? yi : yr;
  wire signed [15:0] gram3_a = square_imag ? xi : xr;
  wire signed [15:0] gram3_b = square_imag ? yi : yr;

  reg signed [31:0] gram_product1;
  reg signed [31:0] gram_product2;
  reg signed [31:0] gram_product3;

  always @(posedge data_clk) begin
    if (advance) begin
      gram_product1 <= gram1_a * gram1_b;
      gram_product2 <= gram2_a * gram2_b;
      gram_product3 <= gram3_a * gram3_b;
    end
  end

  // Gram sums, offsets 1 to 6, each a cycle after its products
  wire sum_real = at[1] | at[4];
  wire sum_imag = at[2] | at[5];
  wire sum_cross = at[3] | at[0];
  wire signed [33:0] term1 = {{2{gram_product1[31]}}, gram_product1};
  wire signed [33:0] term2 = {{2{gram_product2[31]}}, gram_product2};
  wire signed [33:0] term3 = {{2{gram_product3[31]}}, gram_product3};

  wire [15:0] floor_noise = (noise == 16'd0) ? 16'd1 : noise;
  wire signed [33:0] noise_term = {6'd0, floor_noise, 12'd0};

  reg signed [33:0] gram00;
  reg signed [33:0] gram11;
  reg signed [33:0] gram_pr;
  reg signed [33:0] gram_pi;

  always @(posedge data_clk) begin
    if (advance & (sum_real | sum_imag)) begin
      gram00 <= (at[1] ? noise_term : gram00) + term1;
      gram11 <= (at[1] ? noise_term : gram11) + term2;
      gram_pr <= (at[1] ? 34'sd0 : gram_pr) + term3;
    end
    if (advance & sum_cross) begin
      gram_pi <= (at[3] ? 34'sd0 : gram_pi) + term1 - term2;
    end
  end

  // Normalization shift, offset 6: e + 4, in [0, 20], from the larger diagonal, taken modulo 32
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] gram_length = bitlength({2'd0, gram00 | gram11});
  /* verilator lint_on UNUSEDSIGNAL */
  reg [4:0] norm_shift;

  always @(posedge data_clk) begin
    if (advance & at[0]) begin
      norm_shift <= gram_length[4:0] - 5'd13;
    end
  end

  // Normalized values, offset 7. Only the low bits of each shifted value are kept, because the
  // larger diagonal lands in [2^16, 2^17) and the rest scale with it.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [37:0] g00_wide = {gram00, 4'd0} >> norm_shift;
  wire [37:0] g11_wide = {gram11, 4'd0} >> norm_shift;
  wire signed [37:0] pr_wide = $signed({gram_pr, 4'd0}) >>> norm_shift;
  wire signed [37:0] pi_wide = $signed({gram_pi, 4'd0}) >>> norm_shift;
  wire [37:0] sn_wide = {6'd0, floor_noise, 16'd0} >> norm_shift;
  /* verilator lint_on UNUSEDSIGNAL */

  reg [16:0] g00;
  reg [16:0] g11;
  reg signed [17:0] pr;
  reg signed [17:0] pi;
  reg [16:0] sn;
  reg [4:0] exponent;

  always @(posedge data_clk) begin
    if (advance & at[1]) begin
      g00 <= g00_wide[16:0];
      g11 <= g11_wide[16:0];
      pr <= pr_wide[17:0];
      pi <= pi_wide[17:0];
      sn <= sn_wide[16:0];
      exponent <= norm_shift;
    end
  end

  // Copies taken at offsets 13, 19 and 25, for the last numerator term, v and the B terms
  reg [69:0] gram_copy;
  reg [69:0] gram_late;
  reg [34:0] gram_last;
  reg [16:0] sn_copy;
  reg [16:0] sn_late;

  always @(posedge data_clk) begin
    if (advance & at[1]) begin
      gram_copy <= {g00, g11, pr, pi};
      gram_late <= gram_copy;
      gram_last <= {gram_late[69:53], gram_late[17:0]};
      sn_copy <= sn;
      sn_late <= sn_copy;
    end
  end

  wire signed [17:0] copy_pr = gram_copy[35:18];
  wire signed [17:0] copy_pi = gram_copy[17:0];
  wire [16:0] late_g11 = gram_late[52:36];
  wire signed [17:0] late_pr = gram_late[35:18];
  wire [16:0] last_g00 = gram_last[34:18];
  wire signed [17:0] last_pi = gram_last[17:0];

  // Determinant products, offsets 8 to 10, and v = sn * rd at offset 23, on one multiplier
  reg [15:0] det_reciprocal;
  wire signed [17:0] single_a = at[2] ? {1'b0, g00} : at[3] ? pr : at[4] ? pi : {1'b0, sn_late};
  wire signed [17:0] single_b = at[2] ? {1'b0, g11} : at[3] ? pr : at[4] ? pi : {2'b00, det_reciprocal};
  reg signed [35:0] single_product;

  always @(posedge data_clk) begin
    if (advance) begin
      single_product <= single_a * single_b;
    end
  end

  // Determinant sum, offsets 9 to 11
  reg signed [35:0] det;

  always @(posedge data_clk) begin
    if (advance & (at[3] | at[4] | at[5])) begin
      det <= at[3] ? single_product : det - single_product;
    end
  end

  // Determinant floor, bit length and mantissa, offset 12. The shifts are taken modulo 32, which
  // is exact for their ranges.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [4:0] floor_exponent = (exponent > 5'd13) ? 5'd16 : 5'd29 - exponent;
  wire [5:0] det_length = bitlength(det);
  wire det_large = ~det[35] & (det_length > {1'b0, floor_exponent});
  wire [5:0] length_d = det_large ? det_length : {1'b0, floor_exponent} + 6'd1;
  wire [5:0] mantissa_shift = det_length - 6'd16;
  wire [35:0] det_shifted = det >> mantissa_shift;
  wire [15:0] mantissa_d = det_large ? det_shifted[15:0] : 16'h8000;
  /* verilator lint_on UNUSEDSIGNAL */

  reg [15:0] det_mantissa;
  reg [4:0] numerator_shift;
  reg [4:0] noise_shift;
  reg [4:0] noise_shift_copy;

  always @(posedge data_clk) begin
    if (advance & at[0]) begin
      det_mantissa <= mantissa_d;
      numerator_shift <= length_d[4:0] + exponent - 5'd30;
      noise_shift <= length_d[4:0] - 5'd17;
      noise_shift_copy <= noise_shift;
    end
  end

  // Reciprocals: 1/det entered at offset 13 and taken at 20, 1/b00 at 28 and 35, 1/b11 at 29
  // and 36
  reg [15:0] gain_mantissa;
  wire [15:0] quotient;

  mud_weights_recip u_recip (
    .clk(data_clk),
    .advance(advance),
    .divisor(at[1] ? det_mantissa : gain_mantissa),
    .quotient(quotient)
  );

  always @(posedge data_clk) begin
    if (advance & at[2]) begin
      det_reciprocal <= quotient;
    end
  end

  // vn, offset 24
  wire [32:0] noise_scaled = single_product[32:0] >> noise_shift_copy;
  reg [16:0] vn;

  always @(posedge data_clk) begin
    if (advance & at[0]) begin
      vn <= (noise_scaled > 33'd131071) ? 17'd131071 : noise_scaled[16:0];
    end
  end

  // W numerator products, bin k at offsets 9 to 11 and bin k+128 at 12 to 14, three terms each.
  // The last term of bin k+128 comes after the normalized values have moved on, and takes pr and
  // pi from their copy.
  wire numerator_odd = at[0] | at[1] | at[2];
  wire [63:0] row = numerator_odd ? odd_copy : even_copy;
  wire signed [15:0] h0r = row[15:0];
  wire signed [15:0] h0i = row[31:16];
  wire signed [15:0] h1r = row[47:32];
  wire signed [15:0] h1i = row[63:48];
  wire term_g = at[3] | at[0];
  wire term_p = at[4] | at[1];

  wire signed [17:0] g00_signed = {1'b0, g00};
  wire signed [17:0] g11_signed = {1'b0, g11};
  wire signed [17:0] third_pr = at[2] ? copy_pr : pr;
  wire signed [17:0] third_pi = at[2] ? copy_pi : pi;
  wire signed [17:0] num1_a = term_g ? g11_signed : term_p ? pr : third_pi;
  wire signed [15:0] num1_b = term_g ? h0r : term_p ? h1r : h1i;
  wire signed [17:0] num2_a = term_g ? g11_signed : term_p ? pi : third_pr;
  wire signed [15:0] num2_b = term_g ? h0i : term_p ? h1r : h1i;
  wire signed [17:0] num3_a = term_g ? g00_signed : term_p ? pr : third_pi;
  wire signed [15:0] num3_b = term_g ? h1r : term_p ? h0r : h0i;
  wire signed [17:0] num4_a = term_g ? g00_signed : term_p ? pr : third_pi;
  wire signed [15:0] num4_b = term_g ? h1i : term_p ? h0i : h0r;

  reg [33:0] product1;
  reg [33:0] product2;
  reg [33:0] product3;
  reg [33:0] product4;

  always @(posedge data_clk) begin
    if (advance) begin
      product1 <= num1_a * num1_b;
      product2 <= num2_a * num2_b;
      product3 <= num3_a * num3_b;
      product4 <= num4_a * num4_b;
    end
  end

  // W numerator sums, bin k at offsets 10 to 12 and bin k+128 at 13 to 15. Term signs: n0r + - -,
  // n0i - - +, n1r + - +, n1i - + +. Each sum adds the product or its complement plus one, and
  // both bins share the adders.
  wire sum_first = at[4] | at[1];
  wire sum_second = at[5] | at[2];
  wire sum_odd = at[1] | at[2] | at[3];
  wire negate1 = ~sum_first;
  wire negate2 = sum_first | sum_second;
  wire negate3 = sum_second;
  wire negate4 = sum_first;

  reg [34:0] even_n0r;
  reg [34:0] even_n0i;
  reg [34:0] even_n1r;
  reg [34:0] even_n1i;
  reg [34:0] odd_n0r;
  reg [34:0] odd_n0i;
  reg [34:0] odd_n1r;
  reg [34:0] odd_n1i;

  wire [34:0] base1 = sum_first ? 35'd0 : sum_odd ? odd_n0r : even_n0r;
  wire [34:0] base2 = sum_first ? 35'd0 : sum_odd ? odd_n0i : even_n0i;
  wire [34:0] base3 = sum_first ? 35'd0 : sum_odd ? odd_n1r : even_n1r;
  wire [34:0] base4 = sum_first ? 35'd0 : sum_odd ? odd_n1i : even_n1i;
  wire [34:0] sum1 = base1 + ({product1[33], product1} ^ {35{negate1}}) + {34'd0, negate1};
  wire [34:0] sum2 = base2 + ({product2[33], product2} ^ {35{negate2}}) + {34'd0, negate2};
  wire [34:0] sum3 = base3 + ({product3[33], product3} ^ {35{negate3}}) + {34'd0, negate3};
  wire [34:0] sum4 = base4 + ({product4[33], product4} ^ {35{negate4}}) + {34'd0, negate4};

  always @(posedge data_clk) begin
    if (advance & (at[4] | at[5] | at[0])) begin
      even_n0r <= sum1;
      even_n0i <= sum2;
      even_n1r <= sum3;
      even_n1i <= sum4;
    end
    if (advance & sum_odd) begin
      odd_n0r <= sum1;
      odd_n0i <= sum2;
      odd_n1r <= sum3;
      odd_n1i <= sum4;
    end
  end

  // Numerators reduced to 18 bits: bin k at offset 16, bin k+128 at offset 18
  function [17:0] reduce;
    input [34:0] value;
    input [4:0] shift;
    reg signed [34:0] shifted;
    begin
      shifted = $signed(value) >>> shift;
      if (shifted > 35'sd131071) begin
        reduce = 18'h1FFFF;
      end else if (shifted < -35'sd131072) begin
        reduce = 18'h20000;
      end else begin
        reduce = shifted[17:0];
      end
    end
  endfunction

  wire reduce_odd = at[0];
  wire [17:0] reduced_n0r = reduce(reduce_odd ? odd_n0r : even_n0r, numerator_shift);
  wire [17:0] reduced_n0i = reduce(reduce_odd ? odd_n0i : even_n0i, numerator_shift);
  wire [17:0] reduced_n1r = reduce(reduce_odd ? odd_n1r : even_n1r, numerator_shift);
  wire [17:0] reduced_n1i = reduce(reduce_odd ? odd_n1i : even_n1i, numerator_shift);

  reg [71:0] even_reduced;
  reg [71:0] odd_reduced;

  always @(posedge data_clk) begin
    if (advance & at[4]) begin
      even_reduced <= {reduced_n1i, reduced_n1r, reduced_n0i, reduced_n0r};
    end
    if (advance & at[0]) begin
      odd_reduced <= {reduced_n1i, reduced_n1r, reduced_n0i, reduced_n0r};
    end
  end

  // W scaling at offsets 21 to 24 (w00, w10, w01, w11) and B terms at 25 and 26, on two multipliers
  wire [35:0] scale_operands = ({36{at[3]}} & even_reduced[35:0]) |
                               ({36{at[4]}} & even_reduced[71:36]) |
                               ({36{at[5]}} & odd_reduced[35:0]) |
                               ({36{at[0]}} & odd_reduced[71:36]);

  wire b_terms = at[1] | at[2];
  wire signed [17:0] vn_signed = {1'b0, vn};
  wire signed [17:0] pair1_a = b_terms ? vn_signed : scale_operands[17:0];
  wire signed [17:0] pair1_b = at[1] ? {1'b0, late_g11} : at[2] ? {1'b0, last_g00} : {2'b00, det_reciprocal};
  wire signed [17:0] pair2_a = b_terms ? vn_signed : scale_operands[35:18];
  wire signed [17:0] pair2_b = at[1] ? late_pr : at[2] ? last_pi : {2'b00, det_reciprocal};

  reg signed [35:0] pair1;
  reg signed [35:0] pair2;

  always @(posedge data_clk) begin
    if (advance) begin
      pair1 <= pair1_a * pair1_b;
      pair2 <= pair2_a * pair2_b;
    end
  end

  // Words rounded at offsets 22 to 25, B terms at 26 and 27
  function [15:0] round_word;
    input signed [35:0] product;
    reg signed [35:0] rounded;
    begin
      rounded = (product + 36'sd65536) >>> 17;
      if (rounded > 36'sd32767) begin
        round_word = 16'h7FFF;
      end else if (rounded < -36'sd32768) begin
        round_word = 16'h8000;
      end else begin
        round_word = rounded[15:0];
      end
    end
  endfunction

  wire [15:0] word1 = round_word(pair1);
  wire [15:0] word2 = round_word(pair2);
  // b = 65536 - min((c + 2^15) >>> 16, 65536) is taken in one subtraction, as
  // (2^32 + 2^15 - 1 - c) >>> 16 floored at zero
  /* verilator lint_off UNUSEDSIGNAL */
  wire [36:0] diagonal_rest = 37'h1_0000_7FFF - {pair1[35], pair1};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [16:0] diagonal_b = diagonal_rest[36] ? 17'd0 : diagonal_rest[32:16];

  reg [16:0] b00;
  reg [16:0] b11;
  reg [15:0] b01_real;
  reg [15:0] b01_imag;

  always @(posedge data_clk) begin
    if (advance & at[4]) begin
      w00 <= {word2, word1};
    end
    if (advance & at[5]) begin
      w10 <= {word2, word1};
    end
    if (advance & at[0]) begin
      w01 <= {word2, word1};
    end
    if (advance & at[1]) begin
      w11 <= {word2, word1};
    end
    if (advance & at[2]) begin
      b00 <= diagonal_b;
      b01_real <= word2;
    end
    if (advance & at[3]) begin
      b11 <= diagonal_b;
      b01_imag <= word2;
    end
  end

  // Gain operands, b00 at offset 27 and b11 at 28
  wire [16:0] gain_b = at[3] ? b00 : b11;
  wire [5:0] gain_length = bitlength({19'd0, gain_b});
  // A normalized b fits 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] gain_normal = (gain_length == 6'd17) ? {1'b0, gain_b[16:1]} : gain_b << (5'd16 - gain_length[4:0]);
  /* verilator lint_on UNUSEDSIGNAL */

  // Rounding shift and saturation of each gain, kept until its quotient arrives
  wire [3:0] gain_code = {gain_b < 17'd4096, gain_length[2:0] - 3'd5};
  reg [3:0] g0_code;
  reg [3:0] g0_code_late;
  reg [3:0] g1_code;
  reg [3:0] g1_code_late;

  always @(posedge data_clk) begin
    if (advance & (at[3] | at[4])) begin
      gain_mantissa <= gain_normal[15:0];
    end
    if (advance & at[3]) begin
      g0_code <= gain_code;
      g0_code_late <= g0_code;
    end
    if (advance & at[4]) begin
      g1_code <= gain_code;
      g1_code_late <= g1_code;
    end
  end

  // Gains rounded to Q4.12, g0 at offset 35 and g1 at 36
  wire [3:0] round_code = at[5] ? g0_code_late : g1_code_late;
  wire [2:0] round_shift = round_code[2:0];
  wire [16:0] gain_half = (round_shift == 3'd0) ? 17'd0 : 17'd1 << (round_shift - 3'd1);
  wire [16:0] gain_sum = {1'b0, quotient} + gain_half;
  // A rounded gain fits 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] gain_rounded = gain_sum >> round_shift;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] gain_value = round_code[3] ? 16'hFFFF : gain_rounded[15:0];

  reg [15:0] g0;
  reg [15:0] g1;

  always @(posedge data_clk) begin
    if (advance & at[5]) begin
      g0 <= gain_value;
    end
    if (advance & at[0]) begin
      g1 <= gain_value;
    end
  end

  assign b01 = {b01_imag, b01_real};
  assign gains = {g1, g0};

endmodule
