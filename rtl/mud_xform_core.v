// Butterfly and weighting datapath of the partition.
// Bank read data pass a rotation crossbar, the radix-4 additions of a DIF pass, the
// complex multipliers and the DIT additions or weighting sums, one register stage
// each. One radix-4 adder serves both the DIF and the DIT passes. With fewer than
// four multipliers an operation may spread its products over two cycles (beats),
// and the operand and result delay registers line them up again. The crossbar's A
// words also carry the readout, so that stage has a clock of its own, which runs
// for readout groups while the rest of the datapath is stopped.
module mud_xform_core #(
  parameter CMUL_COUNT = 3
) (
  input              clk,
  input              crossbar_clk,
  input      [4:0]   pass,
  input      [7:0]   ampl,
  input      [127:0] read_data_a,
  input      [127:0] read_data_b,
  input      [7:0]   cross_select,
  input      [1:0]   cross_select_b,
  input      [5:0]   op_twiddle,
  input              readout_cross,
  // Beat tags, used with two or three multipliers
  /* verilator lint_off UNUSEDSIGNAL */
  input              next_valid,
  input      [1:0]   next_class,
  input      [1:0]   next_held_class,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [1:0]   post_class,
  output     [127:0] lanes,
  output reg [127:0] result
);

  localparam UNITS = CMUL_COUNT;
  localparam THIRD = UNITS > 2 ? 2 : 0;
  localparam FOURTH = UNITS > 3 ? 3 : 0;
  localparam WIDE_W1 = CMUL_COUNT >= 4;

  // Pass decode, registered: a pass starts three cycles before its first data
  // reach the crossbar stage
  reg dif_pass;
  reg dit_pass;
  reg inverse;
  reg w1_pass;
  reg w2a_pass;
  reg w2b_pass;
  reg radix2_pass;
  reg clamp_pass;

  always @(posedge clk) begin
    dif_pass <= pass <= 5'd3 || (pass >= 5'd5 && pass <= 5'd7);
    dit_pass <= (pass >= 5'd10 && pass <= 5'd12) || pass >= 5'd16;
    inverse <= (pass >= 5'd5 && pass <= 5'd7) || pass >= 5'd16;
    w1_pass <= pass == 5'd4;
    w2a_pass <= pass == 5'd13;
    w2b_pass <= pass == 5'd14;
    radix2_pass <= pass == 5'd8 || pass == 5'd9 || pass == 5'd15;
    clamp_pass <= pass == 5'd9;
  end

  wire butterfly_pass = dif_pass | dit_pass;
  wire weight_pass = w1_pass | w2a_pass | w2b_pass;
  wire late_pass = (CMUL_COUNT == 2 && butterfly_pass) || (!WIDE_W1 && w1_pass);

  // Crossbar stage, with the remodulation mapping on the words of that pass (but
  // not on readout words, which share the crossbar)
  reg  [127:0] cross_a;
  reg  [63:0]  cross_b;
  reg  [127:0] crossed;
  wire [1:0]   select_far = cross_select_b + 2'd2;
  wire [15:0]  limit = {1'b0, ampl, 7'd0};
  wire         mapping = clamp_pass && !readout_cross;
  integer m;

  always @(*) begin
    for (m = 0; m < 4; m = m + 1)
      crossed[m * 32 +: 32] = read_data_a[cross_select[m * 2 +: 2] * 32 +: 32];
  end

  always @(posedge crossbar_clk) begin
    for (m = 0; m < 8; m = m + 1)
      cross_a[m * 16 +: 16] <= mapping ? clamp(crossed[m * 16 +: 16], limit) : crossed[m * 16 +: 16];
  end

  always @(posedge clk) begin
    cross_b[31:0] <= read_data_b[cross_select_b * 32 +: 32];
    cross_b[63:32] <= read_data_b[select_far * 32 +: 32];
  end

  assign lanes = cross_a;

  // Radix-4 additions, shared by the DIF operand stage and the DIT post stage
  wire [127:0] add_in;
  wire [127:0] dif_sum;

  mud_xform_add4 u_add (
    .in      (add_in),
    .inverse (inverse),
    .out     (dif_sum)
  );

  wire [127:0] radix2_sum = {pair_sum(cross_a[95:64], cross_a[127:96], 1'b1),
                             pair_sum(cross_a[95:64], cross_a[127:96], 1'b0),
                             pair_sum(cross_a[31:0], cross_a[63:32], 1'b1),
                             pair_sum(cross_a[31:0], cross_a[63:32], 1'b0)};

  // Twiddles of words 1 to 3, exponents registered a stage ahead. The exponent of
  // word 1 stays below 64, and that of word 3 shares its lowest bit.
  wire [5:0] exponent;
  reg  [5:0] exponent1;
  reg  [7:1] exponent3;

  mud_xform_exponent u_exponent (
    .pass     (pass),
    .op       (op_twiddle),
    .exponent (exponent)
  );

  always @(posedge clk) begin
    exponent1 <= exponent;
    exponent3 <= {1'b0, exponent} + {2'b00, exponent[5:1]};
  end

  wire [33:0] twiddle1;
  wire [33:0] twiddle2;
  wire [33:0] twiddle3;

  mud_xform_twiddle u_twiddle1 (
    .exponent ({2'b00, exponent1}),
    .coef     (twiddle1)
  );

  mud_xform_twiddle u_twiddle2 (
    .exponent ({1'b0, exponent1, 1'b0}),
    .coef     (twiddle2)
  );

  mud_xform_twiddle u_twiddle3 (
    .exponent ({exponent3, exponent1[0]}),
    .coef     (twiddle3)
  );

  // Operand stage
  reg [31:0] data0;
  reg [31:0] data1;
  reg [31:0] data2;
  reg [31:0] data3;
  reg [33:0] coef0;
  reg [31:0] coef1;
  reg [31:0] coef2;
  reg [31:0] coef3;

  always @(posedge clk) begin
    data0 <= weight_pass ? cross_b[31:0] : (dif_pass ? dif_sum[31:0] : cross_a[31:0]);
    data1 <= weight_pass ? cross_b[63:32] : (dif_pass ? dif_sum[63:32] : cross_a[63:32]);
    data2 <= w2a_pass ? cross_a[31:0] : (dif_pass ? dif_sum[95:64] : cross_a[95:64]);
    data3 <= w2a_pass ? cross_a[63:32] : (dif_pass ? dif_sum[127:96] : cross_a[127:96]);
    coef0 <= w1_pass ? widen(cross_a[31:0]) : (w2a_pass ? widen(cross_a[95:64]) : gains(cross_a[95:64]));
    coef1 <= w1_pass ? cross_a[63:32] : shorten(twiddle1);
    coef2 <= w1_pass ? cross_a[95:64] : shorten(twiddle2);
    coef3 <= w1_pass ? cross_a[127:96] : shorten(twiddle3);
  end

  // Operands of the previous operation, for second-beat products and for the words
  // that bypass the multipliers
  reg [31:0] bypass0_a;
  reg [31:0] bypass1_a;
  reg [31:0] bypass0_b;
  reg [31:0] bypass1_b;

  always @(posedge clk) begin
    bypass0_a <= data0;
    bypass1_a <= data1;
    bypass0_b <= bypass0_a;
    bypass1_b <= bypass1_a;
  end

  reg [31:0] held_data0;
  reg [31:0] held_data1;
  reg [31:0] held_data2;
  reg [31:0] held_data3;
  reg [31:0] held_coef1;
  reg [31:0] held_coef2;
  reg [31:0] held_coef3;

  generate
    if (CMUL_COUNT == 2) begin : g_held_two
      always @(posedge clk) begin
        held_data2 <= data2;
        held_data3 <= data3;
        held_coef2 <= coef2;
        held_coef3 <= coef3;
      end
      always @(*) begin
        held_data0 = bypass0_a;
        held_data1 = bypass1_a;
        held_coef1 = coef1;
      end
    end else if (CMUL_COUNT == 3) begin : g_held_three
      always @(posedge clk) begin
        held_coef1 <= coef1;
        held_coef2 <= coef2;
        held_coef3 <= coef3;
      end
      always @(*) begin
        held_data0 = bypass0_a;
        held_data1 = bypass1_a;
        held_data2 = data2;
        held_data3 = data3;
      end
    end else begin : g_held_none
      always @(*) begin
        held_data0 = data0;
        held_data1 = data1;
        held_data2 = data2;
        held_data3 = data3;
        held_coef1 = coef1;
        held_coef2 = coef2;
        held_coef3 = coef3;
      end
    end
  endgenerate

  // Multiplier operand selection. The operation and beat tags arrive a cycle early,
  // so that the selects come straight from registers on the multipliers' path.
  wire op_first;
  wire op_second;
  wire op_any;
  wire held_first;
  wire held_second;

  generate
    if (CMUL_COUNT <= 3) begin : g_select
      reg op_first_q;
      reg op_any_q;
      reg held_first_q;
      always @(posedge clk) begin
        op_first_q <= next_valid && next_class == 2'd0;
        op_any_q <= next_valid;
        held_first_q <= next_held_class == 2'd0;
      end
      assign op_first = op_first_q;
      assign op_any = op_any_q;
      assign held_first = held_first_q;
      if (CMUL_COUNT == 3) begin : g_second
        reg op_second_q;
        reg held_second_q;
        always @(posedge clk) begin
          op_second_q <= next_valid && next_class == 2'd1;
          held_second_q <= next_held_class == 2'd1;
        end
        assign op_second = op_second_q;
        assign held_second = held_second_q;
      end else begin : g_no_second
        assign op_second = 1'b0;
        assign held_second = 1'b0;
      end
    end else begin : g_no_select
      assign op_first = 1'b0;
      assign op_second = 1'b0;
      assign op_any = 1'b0;
      assign held_first = 1'b0;
      assign held_second = 1'b0;
    end
  endgenerate

  reg [31:0] unit_data [0:UNITS-1];
  reg [33:0] unit_coef [0:UNITS-1];
  reg        unit_conj [0:UNITS-1];
  integer u;

  always @(*) begin
    for (u = 0; u < UNITS; u = u + 1) begin
      unit_data[u] = data1;
      unit_coef[u] = widen(coef1);
      unit_conj[u] = inverse;
    end
    if (w2a_pass) begin
      unit_data[0] = data3;
      unit_coef[0] = coef0;
      unit_conj[0] = 1'b0;
      unit_data[1] = data2;
      unit_coef[1] = coef0;
      unit_conj[1] = 1'b1;
    end else if (w2b_pass) begin
      unit_data[0] = data0;
      unit_coef[0] = {17'd0, coef0[16:0]};
      unit_conj[0] = 1'b0;
      unit_data[1] = data1;
      unit_coef[1] = {17'd0, coef0[33:17]};
      unit_conj[1] = 1'b0;
    end else if (w1_pass) begin
      for (u = 0; u < UNITS; u = u + 1)
        unit_conj[u] = 1'b0;
      if (CMUL_COUNT >= 4) begin
        unit_data[0] = data0;
        unit_coef[0] = coef0;
        unit_data[1] = data1;
        unit_coef[1] = widen(coef1);
        unit_data[THIRD] = data0;
        unit_coef[THIRD] = widen(coef2);
        unit_data[FOURTH] = data1;
        unit_coef[FOURTH] = widen(coef3);
      end else if (CMUL_COUNT == 3) begin
        if (op_first) begin
          unit_data[0] = data0;
          unit_coef[0] = coef0;
        end else if (held_first) begin
          unit_data[0] = held_data1;
          unit_coef[0] = widen(held_coef3);
        end else if (held_second) begin
          unit_data[0] = held_data0;
          unit_coef[0] = widen(held_coef2);
        end else begin
          unit_data[0] = held_data1;
          unit_coef[0] = widen(held_coef1);
        end
        if (op_first) begin
          unit_data[1] = data1;
          unit_coef[1] = widen(coef1);
        end else if (op_second) begin
          unit_data[1] = data0;
          unit_coef[1] = coef0;
        end else if (held_second) begin
          unit_data[1] = held_data1;
          unit_coef[1] = widen(held_coef3);
        end else begin
          unit_data[1] = held_data0;
          unit_coef[1] = widen(held_coef2);
        end
        if (op_first) begin
          unit_data[THIRD] = data0;
          unit_coef[THIRD] = widen(coef2);
        end else if (op_second) begin
          unit_data[THIRD] = data1;
          unit_coef[THIRD] = widen(coef1);
        end else if (op_any) begin
          unit_data[THIRD] = data0;
          unit_coef[THIRD] = coef0;
        end else begin
          unit_data[THIRD] = held_data1;
          unit_coef[THIRD] = widen(held_coef3);
        end
      end else begin
        if (op_any) begin
          unit_data[0] = data0;
          unit_coef[0] = coef0;
          unit_data[1] = data1;
          unit_coef[1] = widen(coef1);
        end else begin
          unit_data[0] = held_data0;
          unit_coef[0] = widen(held_coef2);
          unit_data[1] = held_data1;
          unit_coef[1] = widen(held_coef3);
        end
      end
    end else if (CMUL_COUNT == 2) begin
      if (op_first) begin
        unit_data[0] = data1;
        unit_coef[0] = widen(coef1);
      end else if (held_first) begin
        unit_data[0] = held_data3;
        unit_coef[0] = widen(held_coef3);
      end else begin
        unit_data[0] = held_data2;
        unit_coef[0] = widen(held_coef2);
      end
      if (op_first) begin
        unit_data[1] = data2;
        unit_coef[1] = widen(coef2);
      end else if (op_any) begin
        unit_data[1] = data1;
        unit_coef[1] = widen(coef1);
      end else begin
        unit_data[1] = held_data3;
        unit_coef[1] = widen(held_coef3);
      end
    end else begin
      unit_data[1] = data2;
      unit_coef[1] = widen(coef2);
      unit_data[THIRD] = data3;
      unit_coef[THIRD] = widen(coef3);
    end
  end

  // Multipliers
  wire [41:0] unit_result [0:UNITS-1];

  genvar g;
  generate
    for (g = 0; g < UNITS; g = g + 1) begin : g_unit
      mud_xform_cmul u_cmul (
        .clk      (clk),
        .data     (unit_data[g]),
        .coef     (unit_coef[g]),
        .conj     (unit_conj[g]),
        .shift14  (butterfly_pass | w2a_pass),
        .saturate (butterfly_pass | w2b_pass),
        .result   (unit_result[g])
      );
    end
  endgenerate

  // Result delay registers

  reg [41:0] early_result [0:UNITS-1];
  reg [31:0] bypass0_c;

  generate
    if (CMUL_COUNT <= 3) begin : g_late
      always @(posedge clk) begin
        for (m = 0; m < UNITS; m = m + 1)
          early_result[m] <= unit_result[m];
      end
    end else begin : g_no_late
      always @(*) begin
        for (m = 0; m < UNITS; m = m + 1)
          early_result[m] = unit_result[m];
      end
    end
    if (CMUL_COUNT == 2) begin : g_bypass_late
      always @(posedge clk) begin
        bypass0_c <= bypass0_b;
      end
    end else begin : g_bypass_early
      always @(*) begin
        bypass0_c = bypass0_b;
      end
    end
  endgenerate

  // Products of the operation at the post stage
  reg [41:0] product1;
  reg [41:0] product2;
  reg [41:0] product3;
  reg [41:0] product4;

  always @(*) begin
    product1 = unit_result[0];
    product2 = unit_result[1];
    product3 = unit_result[THIRD];
    product4 = unit_result[FOURTH];
    if (late_pass) begin
      if (CMUL_COUNT == 2) begin
        if (w1_pass || post_class == 2'd0) begin
          product1 = early_result[0];
          product2 = early_result[1];
          product3 = unit_result[0];
          product4 = unit_result[1];
        end else begin
          product1 = early_result[1];
          product2 = unit_result[0];
          product3 = unit_result[1];
        end
      end else begin
        if (post_class == 2'd0) begin
          product1 = early_result[0];
          product2 = early_result[1];
          product3 = early_result[THIRD];
          product4 = unit_result[0];
        end else if (post_class == 2'd1) begin
          product1 = early_result[1];
          product2 = early_result[THIRD];
          product3 = unit_result[0];
          product4 = unit_result[1];
        end else begin
          product1 = early_result[THIRD];
          product2 = unit_result[0];
          product3 = unit_result[1];
          product4 = unit_result[THIRD];
        end
      end
    end
  end

  // Post stage
  wire [31:0] bypass0 = late_pass ? bypass0_c : bypass0_b;

  assign add_in = dit_pass ? {narrow(product3), narrow(product2), narrow(product1), bypass0} : cross_a;

  wire [31:0] w1_x0 = product_sum(product1, product2);
  wire [31:0] w1_x1 = product_sum(product3, product4);
  wire [31:0] w2_z0 = cancel(bypass0_b, product1);
  wire [31:0] w2_z1 = cancel(bypass1_b, product2);

  always @(posedge clk) begin
    if (radix2_pass)
      result <= radix2_sum;
    else if (dit_pass)
      result <= dif_sum;
    else if (w1_pass)
      result <= {64'd0, w1_x1, w1_x0};
    else if (w2a_pass)
      result <= {64'd0, w2_z1, w2_z0};
    else if (w2b_pass)
      result <= {64'd0, narrow(unit_result[1]), narrow(unit_result[0])};
    else
      result <= {narrow(product3), narrow(product2), narrow(product1), bypass0};
  end

  // The gains word holds two unsigned 16-bit gains
  function [33:0] gains;
    input [31:0] word;
    begin
      gains = {1'b0, word[31:16], 1'b0, word[15:0]};
    end
  endfunction

  function [33:0] widen;
    input [31:0] word;
    begin
      widen = {word[31], word[31:16], word[15], word[15:0]};
    end
  endfunction

  // Saturated results and twiddles carry sign copies above bit 15, which are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  function [31:0] shorten;
    input [33:0] value;
    begin
      shorten = {value[32:17], value[15:0]};
    end
  endfunction

  function [31:0] narrow;
    input [41:0] value;
    begin
      narrow = {value[36:21], value[15:0]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Sum of two unscaled products of the first weighting, saturated
  function [31:0] product_sum;
    input [41:0] first;
    input [41:0] second;
    begin
      product_sum = {sat16({first[41], first[41:21]} + {second[41], second[41:21]}),
                     sat16({first[20], first[20:0]} + {second[20], second[20:0]})};
    end
  endfunction

  // Word less the other user's remodulated part, saturated
  function [31:0] cancel;
    input [31:0] word;
    input [41:0] product;
    begin
      cancel = {sat16({{6{word[31]}}, word[31:16]} - {product[41], product[41:21]}),
                sat16({{6{word[15]}}, word[15:0]} - {product[20], product[20:0]})};
    end
  endfunction

  function [15:0] sat16;
    input [21:0] value;
    begin
      if (!value[21] && value[20:15] != 6'b000000)
        sat16 = 16'h7FFF;
      else if (value[21] && value[20:15] != 6'b111111)
        sat16 = 16'h8000;
      else
        sat16 = value[15:0];
    end
  endfunction

  // The rounding carry leaves bit 0 out of the halved value
  /* verilator lint_off UNUSEDSIGNAL */
  function [15:0] halve;
    input [17:0] value;
    begin
      if (!value[17] && value[16])
        halve = 16'h7FFF;
      else if (value[17] && !value[16])
        halve = 16'h8000;
      else
        halve = value[16:1];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function [15:0] clamp;
    input [15:0] value;
    input [15:0] bound;
    begin
      if ($signed(value) > $signed(bound))
        clamp = bound;
      else if ($signed(value) < -$signed(bound))
        clamp = -bound;
      else
        clamp = value;
    end
  endfunction

  function [31:0] pair_sum;
    input [31:0] first;
    input [31:0] second;
    input        difference;
    reg   [17:0] sum_r;
    reg   [17:0] sum_i;
    begin
      if (difference) begin
        sum_r = {{2{first[15]}}, first[15:0]} - {{2{second[15]}}, second[15:0]} + 18'd1;
        sum_i = {{2{first[31]}}, first[31:16]} - {{2{second[31]}}, second[31:16]} + 18'd1;
      end else begin
        sum_r = {{2{first[15]}}, first[15:0]} + {{2{second[15]}}, second[15:0]} + 18'd1;
        sum_i = {{2{first[31]}}, first[31:16]} + {{2{second[31]}}, second[31:16]} + 18'd1;
      end
      pair_sum = {halve(sum_i), halve(sum_r)};
    end
  endfunction

endmodule
