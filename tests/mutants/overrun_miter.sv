// mud_part_out with its only reader of overrun, the RTL beside top mutant 110
module overrun_miter (
  input          clk,
  input          rst_pin,
  input          finished,
  input          finished_buffer,
  input          dropped,
  input          dropped_buffer,
  input          refill,
  input          refill_buffer,
  input  [5:0]   refill_group,
  input          grant,
  input          capture,
  input  [127:0] lanes,
  input          ready,
  input  [3:0]   addr,
  input  [7:0]   wdata,
  input          write,
  input          active,
  input          waited,
  input  [11:0]  cycles
);

  // Reset from a register, as the partition's own reset is
`ifdef RESET_FROM_PIN
  wire rst_n = rst_pin;
`else
  reg rst_n;
  always @(posedge clk)
    rst_n <= rst_pin;
`endif

  // RTL
  wire         request_a, request_b;
  wire [8:0]   read_addr_a, read_addr_b;
  wire [7:0]   read_select_a, read_select_b;
  wire [47:0]  data_a, data_b;
  wire         last_a, last_b, valid_a, valid_b, overrun_a, overrun_b;
  wire [7:0]   ampl_a, ampl_b, rdata_a, rdata_b;

  mud_part_out design_out (
    .clk(clk), .rst_n(rst_n), .finished(finished), .finished_buffer(finished_buffer), .dropped(dropped),
    .dropped_buffer(dropped_buffer), .refill(refill), .refill_buffer(refill_buffer), .refill_group(refill_group),
    .grant(grant), .capture(capture), .lanes(lanes), .request(request_a), .read_addr(read_addr_a),
    .read_select(read_select_a), .ready(ready), .data(data_a), .last(last_a), .valid(valid_a), .overrun(overrun_a));
  mud_part_regs design_regs (
    .clk(clk), .rst_n(rst_n), .addr(addr), .wdata(wdata), .write(write), .active(active), .overrun(overrun_a),
    .dropped(dropped), .finished(finished), .waited(waited), .cycles(cycles), .ampl(ampl_a), .rdata(rdata_a));

  // Mutant
  part_out_mutant mutant_out (
    .clk(clk), .rst_n(rst_n), .finished(finished), .finished_buffer(finished_buffer), .dropped(dropped),
    .dropped_buffer(dropped_buffer), .refill(refill), .refill_buffer(refill_buffer), .refill_group(refill_group),
    .grant(grant), .capture(capture), .lanes(lanes), .request(request_b), .read_addr(read_addr_b),
    .read_select(read_select_b), .ready(ready), .data(data_b), .last(last_b), .valid(valid_b), .overrun(overrun_b));
  mud_part_regs mutant_regs (
    .clk(clk), .rst_n(rst_n), .addr(addr), .wdata(wdata), .write(write), .active(active), .overrun(overrun_b),
    .dropped(dropped), .finished(finished), .waited(waited), .cycles(cycles), .ampl(ampl_b), .rdata(rdata_b));

  // Every output but overrun itself, in every cycle
  always @*
    assert ({request_a, read_addr_a, read_select_a, data_a, last_a, valid_a, ampl_a, rdata_a}
            == {request_b, read_addr_b, read_select_b, data_b, last_b, valid_b, ampl_b, rdata_b});

endmodule
