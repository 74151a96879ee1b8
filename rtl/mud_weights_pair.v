// Bin pair arithmetic of the weight engine (Datapath arithmetic, Weight engine).
// A new bin pair starts every six cycles, and each step of a pair runs in a fixed cycle of that
// six-cycle slot on its own multipliers, so the pipeline needs no arbitration: three for the Gram
// matrix, one for the determinant and the noise term, four for the W numerators, and two for the
// W scaling and the B terms, with three reciprocal lanes. Results stay in their registers for six
// cycles and are offered to the bus or the memory in fixed cycles. The whole pipeline holds while
// advance is low.
module mud_weights_pair (
  input wire clk,
  input wire rst_n,
  input wire advance,
  input wire start,
  input wire [15:0] noise,
  input wire [63:0] entry,

  output wire take_even,
  output wire take_odd,
  output wire w_strobe,
  output wire [1:0] w_index,
  output wire wb_strobe,
  output wire wb_odd,
  output wire b_strobe,
  output wire b_index,
  output reg [31:0] w00,
  output reg [31:0] w01,
  output reg [31:0] w10,
  output reg [31:0] w11,
  output wire [31:0] b01,
  output wire [31:0] gains
);

  // Slot phase, one-hot, and the pairs in flight by slot age
  reg [5:0] at;
  reg [5:0] age;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at <= 6'b000001;
      age <= 6'd0;
    end else if (advance) begin
      at <= {at[4:0], at[5]};
      if (at[5]) begin
        age <= {age[4:0], start};
      end
    end
  end

  // Offers: W words at offsets 20, 21, 23 and 24, write-backs at 22 and 23, b01 at 28, gains at 31
  assign take_even = at[5];
  assign take_odd = at[2] & age[0];
  assign w_strobe = (age[3] & (at[2] | at[3] | at[5])) | (age[4] & at[0]);
  assign w_index = {at[5] | at[0], at[3] | at[0]};
  assign wb_strobe = age[3] & (at[4] | at[5]);
  assign wb_odd = at[5];
  assign b_strobe = (age[4] & at[4]) | (age[5] & at[1]);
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

  always @(posedge clk) begin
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

  // Gram matrix, offsets 0 to 5: bin k in the first three cycles, bin k+128 in the last three
  wire second_bin = at[3] | at[4] | at[5];
  wire [31:0] x = second_bin ? odd_entry[31:0] : even_entry[31:0];
  wire [31:0] y = second_bin ? odd_entry[63:32] : even_entry[63:32];
  wire signed [15:0] xr = x[15:0];
  wire signed [15:0] xi = x[31:16];
  wire signed [15:0] yr = y[15:0];
  wire signed [15:0] yi = y[31:16];
  wire square_real = at[0] | at[3];
  wire square_imag = at[1] | at[4];
  wire cross_term = at[2] | at[5];

  wire signed [15:0] gram1_a = square_real ? xr : square_imag ? xi : xr;
  wire signed [15:0] gram1_b = square_real ? xr : square_imag ? xi : yi;
  wire signed [15:0] gram2_a = square_real ? yr : square_imag ? yi : xi;
  wire signed [15:0] gram2_b = square_real ? yr : square_imag ? yi : yr;
  wire signed [15:0] gram3_a = square_imag ? xi : xr;
  wire signed [15:0] gram3_b = square_imag ? yi : yr;
  wire signed [31:0] gram1 = gram1_a * gram1_b;
  wire signed [31:0] gram2 = gram2_a * gram2_b;
  wire signed [31:0] gram3 = gram3_a * gram3_b;

  wire [15:0] floor_noise = (noise == 16'd0) ? 16'd1 : noise;
  wire signed [33:0] noise_term = {6'd0, floor_noise, 12'd0};

  reg signed [33:0] gram00;
  reg signed [33:0] gram11;
  reg signed [33:0] gram_pr;
  reg signed [33:0] gram_pi;

  always @(posedge clk) begin
    if (advance & (square_real | square_imag)) begin
      gram00 <= (at[0] ? noise_term : gram00) + {{2{gram1[31]}}, gram1};
      gram11 <= (at[0] ? noise_term : gram11) + {{2{gram2[31]}}, gram2};
      gram_pr <= (at[0] ? 34'sd0 : gram_pr) + {{2{gram3[31]}}, gram3};
    end
    if (advance & cross_term) begin
      gram_pi <= (at[2] ? 34'sd0 : gram_pi) + {{2{gram1[31]}}, gram1} - {{2{gram2[31]}}, gram2};
    end
  end

  // Normalization, offset 6: shift = e + 4, in [0, 20]. Only the low bits of each shifted value
  // are kept, because the larger diagonal lands in [2^16, 2^17) and the rest scale with it.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] length00 = bitlength({2'd0, gram00});
  wire [5:0] length11 = bitlength({2'd0, gram11});
  wire [5:0] length_max = (length00 > length11) ? length00 : length11;
  wire [4:0] shift_new = length_max[4:0] - 5'd13;

  wire [37:0] g00_wide = {gram00, 4'd0} >> shift_new;
  wire [37:0] g11_wide = {gram11, 4'd0} >> shift_new;
  wire signed [37:0] pr_wide = $signed({gram_pr, 4'd0}) >>> shift_new;
  wire signed [37:0] pi_wide = $signed({gram_pi, 4'd0}) >>> shift_new;
  wire [37:0] sn_wide = {6'd0, floor_noise, 16'd0} >> shift_new;
  /* verilator lint_on UNUSEDSIGNAL */

  reg [16:0] g00;
  reg [16:0] g11;
  reg signed [17:0] pr;
  reg signed [17:0] pi;
  reg [16:0] sn;
  reg [4:0] exponent;

  always @(posedge clk) begin
    if (advance & at[0]) begin
      g00 <= g00_wide[16:0];
      g11 <= g11_wide[16:0];
      pr <= pr_wide[17:0];
      pi <= pi_wide[17:0];
      sn <= sn_wide[16:0];
      exponent <= shift_new;
    end
  end

  // Determinant, offsets 7 to 9, and the noise term v = sn * rd, offset 16, on one multiplier
  wire [15:0] det_quotient;
  reg [16:0] sn_copy;
  wire signed [17:0] single_a = at[1] ? {1'b0, g00} : at[2] ? pr : at[3] ? pi : {1'b0, sn_copy};
  wire signed [17:0] single_b = at[1] ? {1'b0, g11} : at[2] ? pr : at[3] ? pi : {2'b00, det_quotient};
  wire signed [35:0] single = single_a * single_b;

  reg signed [35:0] det;

  always @(posedge clk) begin
    if (advance & (at[1] | at[2] | at[3])) begin
      det <= at[1] ? single : det - single;
    end
  end

  // Determinant floor, bit length and mantissa, offset 10. The shifts are taken modulo 32, which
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

  always @(posedge clk) begin
    if (advance & at[4]) begin
      det_mantissa <= mantissa_d;
      numerator_shift <= length_d[4:0] + exponent - 5'd30;
      noise_shift <= length_d[4:0] - 5'd17;
      sn_copy <= sn;
    end
  end

  // 1/det, loaded at offset 11, steps at offsets 12 to 15
  mud_weights_recip u_recip_det (
    .clk(clk),
    .load(advance & at[5]),
    .step(advance & (at[0] | at[1] | at[2] | at[3])),
    .divisor(det_mantissa),
    .quotient(det_quotient)
  );

  reg [15:0] det_reciprocal;
  reg [32:0] noise_product;
  reg [4:0] noise_shift_copy;

  always @(posedge clk) begin
    if (advance & at[4]) begin
      det_reciprocal <= det_quotient;
      noise_product <= single[32:0];
      noise_shift_copy <= noise_shift;
    end
  end

  // vn, offset 17
  wire [32:0] noise_scaled = noise_product >> noise_shift_copy;
  reg [16:0] vn;

  always @(posedge clk) begin
    if (advance & at[5]) begin
      vn <= (noise_scaled > 33'd131071) ? 17'd131071 : noise_scaled[16:0];
    end
  end

  // W numerators, bin k at offsets 7 to 9 and bin k+128 at 10 to 12, three products each
  wire numerator_odd = at[4] | at[5] | at[0];
  wire [63:0] row = numerator_odd ? odd_copy : even_copy;
  wire signed [15:0] h0r = row[15:0];
  wire signed [15:0] h0i = row[31:16];
  wire signed [15:0] h1r = row[47:32];
  wire signed [15:0] h1i = row[63:48];
  wire term0 = at[1] | at[4];
  wire term1 = at[2] | at[5];

  wire signed [17:0] g00_signed = {1'b0, g00};
  wire signed [17:0] g11_signed = {1'b0, g11};
  wire signed [17:0] num1_a = term0 ? g11_signed : term1 ? pr : pi;
  wire signed [15:0] num1_b = term0 ? h0r : term1 ? h1r : h1i;
  wire signed [17:0] num2_a = term0 ? g11_signed : term1 ? pi : pr;
  wire signed [15:0] num2_b = term0 ? h0i : term1 ? h1r : h1i;
  wire signed [17:0] num3_a = term0 ? g00_signed : term1 ? pr : pi;
  wire signed [15:0] num3_b = term0 ? h1r : term1 ? h0r : h0i;
  wire signed [17:0] num4_a = term0 ? g00_signed : term1 ? pr : pi;
  wire signed [15:0] num4_b = term0 ? h1i : term1 ? h0i : h0r;
  wire signed [33:0] num1 = num1_a * num1_b;
  wire signed [33:0] num2 = num2_a * num2_b;
  wire signed [33:0] num3 = num3_a * num3_b;
  wire signed [33:0] num4 = num4_a * num4_b;
  // The products are registered and summed one cycle later, bin k at offsets 8 to 10 and bin
  // k+128 at 11 to 13.
  reg [33:0] product1;
  reg [33:0] product2;
  reg [33:0] product3;
  reg [33:0] product4;

  always @(posedge clk) begin
    if (advance) begin
      product1 <= num1;
      product2 <= num2;
      product3 <= num3;
      product4 <= num4;
    end
  end

  // Term signs: n0r + - -, n0i - - +, n1r + - +, n1i - + +. Each sum adds the product or its
  // complement plus one, and bin k and bin k+128 share the adders.
  wire sum_first = at[2] | at[5];
  wire sum_second = at[3] | at[0];
  wire sum_odd = at[5] | at[0] | at[1];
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

  always @(posedge clk) begin
    if (advance & (at[2] | at[3] | at[4])) begin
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

  // Numerators reduced to 18 bits: bin k at offset 12, bin k+128 at offset 15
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

  wire reduce_odd = at[3];
  wire [17:0] reduced_n0r = reduce(reduce_odd ? odd_n0r : even_n0r, numerator_shift);
  wire [17:0] reduced_n0i = reduce(reduce_odd ? odd_n0i : even_n0i, numerator_shift);
  wire [17:0] reduced_n1r = reduce(reduce_odd ? odd_n1r : even_n1r, numerator_shift);
  wire [17:0] reduced_n1i = reduce(reduce_odd ? odd_n1i : even_n1i, numerator_shift);

  reg [71:0] even_reduced;
  reg [71:0] odd_reduced;

  always @(posedge clk) begin
    if (advance & at[0]) begin
      even_reduced <= {reduced_n1i, reduced_n1r, reduced_n0i, reduced_n0r};
    end
    if (advance & at[3]) begin
      odd_reduced <= {reduced_n1i, reduced_n1r, reduced_n0i, reduced_n0r};
    end
  end

  // Gram copies for the B terms, offsets 12 and 18
  reg [69:0] gram_copy;
  reg [69:0] gram_late;

  always @(posedge clk) begin
    if (advance & at[0]) begin
      gram_copy <= {g00, g11, pr, pi};
      gram_late <= gram_copy;
    end
  end

  wire [16:0] late_g00 = gram_late[69:53];
  wire [16:0] late_g11 = gram_late[52:36];
  wire signed [17:0] late_pr = gram_late[35:18];
  wire signed [17:0] late_pi = gram_late[17:0];

  // W scaling at offsets 17 to 20 (w00, w10, w01, w11) and B terms at 21 and 22, on two multipliers
  reg [35:0] scale_operands;

  always @* begin
    if (at[5]) begin
      scale_operands = even_reduced[35:0];
    end else if (at[0]) begin
      scale_operands = even_reduced[71:36];
    end else if (at[1]) begin
      scale_operands = odd_reduced[35:0];
    end else begin
      scale_operands = odd_reduced[71:36];
    end
  end

  wire b_terms = at[3] | at[4];
  wire signed [17:0] vn_signed = {1'b0, vn};
  wire signed [17:0] pair1_a = b_terms ? vn_signed : scale_operands[17:0];
  wire signed [17:0] pair1_b = at[3] ? {1'b0, late_g11} : at[4] ? {1'b0, late_g00} : {2'b00, det_reciprocal};
  wire signed [17:0] pair2_a = b_terms ? vn_signed : scale_operands[35:18];
  wire signed [17:0] pair2_b = at[3] ? late_pr : at[4] ? late_pi : {2'b00, det_reciprocal};
  wire signed [35:0] pair1_product = pair1_a * pair1_b;
  wire signed [35:0] pair2_product = pair2_a * pair2_b;

  // Products registered, results one cycle later
  reg signed [35:0] pair1;
  reg signed [35:0] pair2;

  always @(posedge clk) begin
    if (advance) begin
      pair1 <= pair1_product;
      pair2 <= pair2_product;
    end
  end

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
  // The diagonal keeps bits 32:16 and saturates on the rest
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] diagonal_rounded = pair1 + 36'sd32768;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [16:0] diagonal = (diagonal_rounded[35:16] > 20'd65536) ? 17'd65536 : diagonal_rounded[32:16];

  reg [16:0] diag00;
  reg [16:0] diag11;
  reg [15:0] b01_real;
  reg [15:0] b01_imag;

  always @(posedge clk) begin
    if (advance & at[0]) begin
      w00 <= {word2, word1};
    end
    if (advance & at[1]) begin
      w10 <= {word2, word1};
    end
    if (advance & at[2]) begin
      w01 <= {word2, word1};
    end
    if (advance & at[3]) begin
      w11 <= {word2, word1};
    end
    if (advance & at[4]) begin
      diag00 <= diagonal;
      b01_real <= word2;
    end
    if (advance & at[5]) begin
      diag11 <= diagonal;
      b01_imag <= word2;
    end
  end

  // Gain operands, b00 at offset 23 and b11 at offset 24
  wire [16:0] diag_b = 17'd65536 - (at[5] ? diag00 : diag11);
  wire [5:0] diag_length = bitlength({19'd0, diag_b});
  wire gain_small = diag_b < 17'd4096;
  wire [2:0] gain_code = diag_length[2:0] - 3'd5;
  // A normalized b fits 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] gain_normal = (diag_length == 6'd17) ? {1'b0, diag_b[16:1]} : diag_b << (5'd16 - diag_length[4:0]);
  /* verilator lint_on UNUSEDSIGNAL */

  reg [15:0] gain_mantissa;
  reg [2:0] gain_shift;
  reg gain_saturate;

  always @(posedge clk) begin
    if (advance & (at[5] | at[0])) begin
      gain_mantissa <= gain_normal[15:0];
      gain_shift <= gain_code;
      gain_saturate <= gain_small;
    end
  end

  // 1/b00 loaded at offset 24, 1/b11 at 25
  wire [15:0] g0_quotient;
  wire [15:0] g1_quotient;

  mud_weights_recip u_recip_g0 (
    .clk(clk),
    .load(advance & at[0]),
    .step(advance & (at[1] | at[2] | at[3] | at[4])),
    .divisor(gain_mantissa),
    .quotient(g0_quotient)
  );

  mud_weights_recip u_recip_g1 (
    .clk(clk),
    .load(advance & at[1]),
    .step(advance & (at[2] | at[3] | at[4] | at[5])),
    .divisor(gain_mantissa),
    .quotient(g1_quotient)
  );

  reg [2:0] g0_shift;
  reg g0_saturate;
  reg [2:0] g1_shift;
  reg g1_saturate;

  always @(posedge clk) begin
    if (advance & at[0]) begin
      g0_shift <= gain_shift;
      g0_saturate <= gain_saturate;
    end
    if (advance & at[1]) begin
      g1_shift <= gain_shift;
      g1_saturate <= gain_saturate;
    end
  end

  // Gains rounded to Q4.12, g0 at offset 29 and g1 at 30
  wire [15:0] gain_quotient = at[5] ? g0_quotient : g1_quotient;
  wire [2:0] gain_round_shift = at[5] ? g0_shift : g1_shift;
  wire gain_round_saturate = at[5] ? g0_saturate : g1_saturate;
  wire [16:0] gain_half = (gain_round_shift == 3'd0) ? 17'd0 : 17'd1 << (gain_round_shift - 3'd1);
  wire [16:0] gain_sum = {1'b0, gain_quotient} + gain_half;
  // A rounded gain fits 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] gain_rounded = gain_sum >> gain_round_shift;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] gain_value = gain_round_saturate ? 16'hFFFF : gain_rounded[15:0];

  reg [15:0] g0;
  reg [15:0] g1;

  always @(posedge clk) begin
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
