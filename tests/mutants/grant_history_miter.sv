// mud_part_wgt with its grant tied to its request, the RTL beside partition mutant 28
module grant_history_miter (
  input         clk,
  input         rst_pin,
  input  [31:0] data,
  input  [9:0]  addr,
  input         valid,
  input         fill_valid,
  input  [1:0]  fill_gen,
  input         busy,
  input  [1:0]  block_gen,
  input  [4:0]  pass,
  input  [6:0]  op,
  input         pass_issued,
  input         grant_pin
);

  // Reset from a register, asserted in the first cycle
  reg rst_n = 1'b0;
  always @(posedge clk)
    rst_n <= rst_pin;

  // RTL
  wire         ready_a, request_a, grant_a;
  wire [8:0]   write_addr_a;
  wire [127:0] words_a;
  wire [1:0]   w_gen_a, b_gen_a;
  wire [7:0]   w_pairs_a, b_pairs_a;

  mud_part_wgt design_wgt (
    .clk(clk), .rst_n(rst_n), .data(data), .addr(addr), .valid(valid), .ready(ready_a), .fill_valid(fill_valid),
    .fill_gen(fill_gen), .busy(busy), .block_gen(block_gen), .pass(pass), .op(op), .pass_issued(pass_issued),
    .grant(grant_a), .request(request_a), .write_addr(write_addr_a), .words(words_a), .w_gen(w_gen_a),
    .w_pairs(w_pairs_a), .b_gen(b_gen_a), .b_pairs(b_pairs_a));

  // Mutant
  wire         ready_b, request_b, grant_b;
  wire [8:0]   write_addr_b;
  wire [127:0] words_b;
  wire [1:0]   w_gen_b, b_gen_b;
  wire [7:0]   w_pairs_b, b_pairs_b;

  part_wgt_mutant mutant_wgt (
    .clk(clk), .rst_n(rst_n), .data(data), .addr(addr), .valid(valid), .ready(ready_b), .fill_valid(fill_valid),
    .fill_gen(fill_gen), .busy(busy), .block_gen(block_gen), .pass(pass), .op(op), .pass_issued(pass_issued),
    .grant(grant_b), .request(request_b), .write_addr(write_addr_b), .words(words_b), .w_gen(w_gen_b),
    .w_pairs(w_pairs_b), .b_gen(b_gen_b), .b_pairs(b_pairs_b));

  // Grant as the partition gives it, or from a pin that may grant without a request
`ifdef GRANT_FROM_PIN
  assign grant_a = grant_pin;
  assign grant_b = grant_pin;
`else
  assign grant_a = request_a;
  assign grant_b = request_b;
`endif

  // Every output, in every cycle
  always @*
    assert ({ready_a, request_a, write_addr_a, words_a, w_gen_a, w_pairs_a, b_gen_a, b_pairs_a}
            == {ready_b, request_b, write_addr_b, words_b, w_gen_b, w_pairs_b, b_gen_b, b_pairs_b});

endmodule
