// Scan shift through every chain: a flush of zeros, then a marker and pattern to each scan output
`timescale 1ns / 10ps

module scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 40.0;

  // Marker 11, the pattern 0011 0101 and the chain's number, first bit shifted first. The number
  // shows a chain that arrives at another chain's scan output.
  localparam int PATTERN_LENGTH = 15;

  initial clk = 1'b0;
  always #(PERIOD / 2.0) clk = !clk;

  // The bound on a chain's length comes from the driver (the netlist's scan flip-flops)
  int bound;
  int length [CHAINS];
  logic [PATTERN_LENGTH-1:0] seen [CHAINS];
  int failures = 0;
  int total = 0;

  function automatic logic [PATTERN_LENGTH-1:0] pattern(int chain);
    return {2'b11, 8'b0011_0101, chain[4:0]};
  endfunction

  function automatic logic pattern_bit(int chain, int index);
    logic [PATTERN_LENGTH-1:0] bits = pattern(chain);
    return index >= 0 && index < PATTERN_LENGTH ? bits[PATTERN_LENGTH-1-index] : 1'b0;
  endfunction

  // scan_out is read and scan_in driven at the falling edge, half a period from the shift edge.
  // After n shift edges of the second pass, a chain of L flip-flops shows input bit n - L.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("bound=%d", bound) || bound <= 0)
      $fatal(1, "scan: no +bound=N given");
    scan_in = '0;

    // Flush
    repeat (bound + 2) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      seen[chain] = '0;
    end

    // Marker and pattern
    for (int n = 0; n < bound + PATTERN_LENGTH + 2; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && scan_out[chain] === 1'b1)
          length[chain] = n;
        if (length[chain] >= 0 && n - length[chain] < PATTERN_LENGTH)
          seen[chain] = {seen[chain][PATTERN_LENGTH-2:0], scan_out[chain]};
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, n);
    end

    // Lengths and patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        failures++;
        $display("scan chain %0d: FAIL, no marker at scan_out within %0d shifts", chain, bound + PATTERN_LENGTH + 2);
      end else if (seen[chain] !== pattern(chain)) begin
        failures++;
        $display("scan chain %0d: FAIL, %b arrived for %b after %0d flip-flops", chain, seen[chain], pattern(chain),
                 length[chain]);
      end else begin
        total += length[chain];
        $display("scan chain %0d: length %0d, pattern %b intact", chain, length[chain], pattern(chain));
      end
    end
    if (failures != 0)
      $error("scan: fail, %0d faults in %0d chains", failures, CHAINS);
    else
      $display("scan: pass, %0d chains, %0d flip-flops in all", CHAINS, total);
    $finish;
  end

endmodule
