// Reciprocal pipeline, floor((2^31 - 1) / m) for m in [2^15, 2^16), by restoring division.
// The dividend's low bits are all ones, so every quotient step is the same compare and subtract,
// and the first quotient bit is always 1 with ~m as its remainder. Seven registered stages take
// two steps each after that free one and the reader takes the last, so a divisor taken in cycle t
// gives its quotient in cycle t + 7. A divisor may enter in every cycle, and the pipeline holds
// while advance is low.
module mud_weights_recip (
  input wire clk,
  input wire advance,
  input wire [15:0] divisor,
  output wire [15:0] quotient
);

  localparam STAGES = 7;

  // One quotient step: 2r + 1 against the divisor, giving the new remainder and quotient bit
  function [16:0] divide_step;
    input [15:0] remainder;
    input [15:0] m;
    reg [16:0] twice;
    reg [16:0] difference;
    begin
      twice = {remainder, 1'b1};
      difference = twice - {1'b0, m};
      if (difference[16]) begin
        divide_step = {twice[15:0], 1'b0};
      end else begin
        divide_step = {difference[15:0], 1'b1};
      end
    end
  endfunction

  // Stages, stage k holding 2 + 2k quotient bits below the leading one
  genvar k;
  generate
    for (k = 0; k < STAGES; k = k + 1) begin : stages
      reg [15:0] remainder;
      reg [15:0] denominator;
      reg [2*k+1:0] bits;
      wire [15:0] remainder_before;
      wire [15:0] denominator_before;
      wire [16:0] first = divide_step(remainder_before, denominator_before);
      wire [16:0] second = divide_step(first[16:1], denominator_before);
      wire [2*k+1:0] bits_next;

      if (k == 0) begin : entry
        assign remainder_before = ~divisor;
        assign denominator_before = divisor;
        assign bits_next = {first[0], second[0]};
      end else begin : chain
        assign remainder_before = stages[k-1].remainder;
        assign denominator_before = stages[k-1].denominator;
        assign bits_next = {stages[k-1].bits, first[0], second[0]};
      end

      always @(posedge clk) begin
        if (advance) begin
          remainder <= second[16:1];
          denominator <= denominator_before;
          bits <= bits_next;
        end
      end
    end
  endgenerate

  // Last step, taken by the reader. Its remainder is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] last = divide_step(stages[STAGES-1].remainder, stages[STAGES-1].denominator);
  /* verilator lint_on UNUSEDSIGNAL */

  assign quotient = {1'b1, stages[STAGES-1].bits, last[0]};

endmodule
