// Reciprocal lane, floor((2^31 - 1) / m) for m in [2^15, 2^16), restoring division.
// The dividend's low bits are all ones, so every quotient step is the same compare and subtract.
// The load cycle does the first four steps (the first one always gives 1 and leaves ~m), and each
// step cycle three more, so four step cycles complete the sixteen quotient bits.
module mud_weights_recip (
  input wire clk,
  input wire load,
  input wire step,
  input wire [15:0] divisor,
  output wire [15:0] quotient
);

  reg [15:0] remainder;
  reg [15:0] denominator;
  reg [15:0] bits;

  // One quotient step: 2r + 1 against the divisor. The quotient's top bit is shifted out unused,
  // since sixteen steps fill exactly sixteen bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function [31:0] divide_step;
    input [31:0] state;
    input [15:0] m;
    reg [16:0] twice;
    reg [16:0] difference;
    begin
      twice = {state[31:16], 1'b1};
      difference = twice - {1'b0, m};
      if (difference[16]) begin
        divide_step = {twice[15:0], state[14:0], 1'b0};
      end else begin
        divide_step = {difference[15:0], state[14:0], 1'b1};
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  wire [31:0] first_state = {~divisor, 16'd1};
  wire [31:0] load_state = divide_step(divide_step(divide_step(first_state, divisor), divisor), divisor);
  wire [31:0] current_state = {remainder, bits};
  wire [31:0] step_state = divide_step(divide_step(divide_step(current_state, denominator), denominator), denominator);

  always @(posedge clk) begin
    if (load) begin
      denominator <= divisor;
      remainder <= load_state[31:16];
      bits <= load_state[15:0];
    end else if (step) begin
      remainder <= step_state[31:16];
      bits <= step_state[15:0];
    end
  end

  assign quotient = bits;

endmodule
