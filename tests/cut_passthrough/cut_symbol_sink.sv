// Soft-symbol sink that compares each band with the model, framing only across a cut burst
module cut_symbol_sink
  import mud_tb_pkg::*;
#(
  parameter int BAND_DEPTH = 4096
) (
  input  logic        clk,
  input  logic        in_reset,
  input  logic [47:0] so_data,
  input  logic [1:0]  so_band,
  input  logic        so_last,
  input  logic        so_valid,
  output logic        so_ready
);

  // Expected pairs of sub-band b at b * BAND_DEPTH: so_last in bit 48, data in bits 47:0
  logic [48:0] expected [0:4*BAND_DEPTH-1];

  int          expected_count [0:3];
  int          first_block [0:3];
  int          position [0:3];
  int          block_position [0:3];
  int          blocks_done [0:3];
  int          last_pairs [0:3];
  int          mismatches [0:3];
  int          loose_pairs [0:3];
  bit          overlong [0:3];

  // Blocks whose weights the specification leaves open. Their pairs are checked for framing, and
  // with loose_zero set for zero data as well.
  int          loose_band;
  int          loose_first;
  int          loose_last;
  bit          loose_zero;

  // so_ready pattern
  int          ready_low_percent;
  int          ready_longest_low;
  int          ready_low_left;
  logic [15:0] ready_lfsr;

  // Previous cycle, for the hold rule
  logic        held_valid;
  logic [47:0] held_data;
  logic [1:0]  held_band;
  logic        held_last;

  initial begin
    so_ready = 1'b0;
    loose_band = -1;
    loose_first = 0;
    loose_last = -1;
    loose_zero = 1'b0;
    ready_low_percent = 0;
    ready_longest_low = 0;
    ready_low_left = 0;
    ready_lfsr = 16'hC0DE;
    held_valid = 1'b0;
    held_data = '0;
    held_band = '0;
    held_last = 1'b0;
    for (int b = 0; b < 4; b++) begin
      expected_count[b] = 0;
      first_block[b] = 0;
      position[b] = 0;
      block_position[b] = 0;
      blocks_done[b] = 0;
      last_pairs[b] = 0;
      mismatches[b] = 0;
      loose_pairs[b] = 0;
      overlong[b] = 1'b0;
    end
  end

  task automatic load(input string folder, input int band, input int count, input int first);
    if (count > BAND_DEPTH)
      fail($sformatf("%s: %0d pairs of sub-band %0d do not fit", folder, count, band));
    else if (count > 0)
      $readmemh($sformatf("%s/expect%0d.hex", folder, band), expected, band * BAND_DEPTH, band * BAND_DEPTH + count - 1);
    expected_count[band] = count;
    first_block[band] = first;
  endtask

  function automatic bit all_received();
    for (int b = 0; b < 4; b++)
      if (position[b] < expected_count[b])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int pairs_missing();
    int missing;
    missing = 0;
    for (int b = 0; b < 4; b++)
      missing += expected_count[b] - position[b];
    return missing;
  endfunction

  function automatic bit is_loose(int band, int block);
    return band == loose_band && block >= loose_first && block <= loose_last;
  endfunction

  function automatic logic next_ready();
    int threshold;
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (ready_low_left > 0) begin
      ready_low_left--;
      return 1'b0;
    end
    if (ready_low_percent > 0 && ready_longest_low > 0) begin
      threshold = 65536 * 2 * ready_low_percent / ((100 - ready_low_percent) * (ready_longest_low + 1));
      if (int'(ready_lfsr) < threshold) begin
        ready_low_left = int'(ready_lfsr[7:0]) % ready_longest_low;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic end_block(input int b);
    blocks_done[b]++;
    block_position[b] = 0;
  endtask

  task automatic compare(input logic [47:0] data, input int b, input logic last);
    int          block;
    logic [48:0] want;
    block = first_block[b] + blocks_done[b];

    if (position[b] >= expected_count[b]) begin
      if (expected_count[b] == 0)
        fail($sformatf("sub-band %0d: a pair from a partition that has no burst (data 0x%012h last %0b)", b, data, last));
      return;
    end
    if (overlong[b]) begin
      if (last)
        overlong[b] = 1'b0;
      return;
    end

    // Framing
    want = expected[b * BAND_DEPTH + position[b]];
    if (last && !want[48]) begin
      fail($sformatf("sub-band %0d block %0d: so_last on pair %0d", b, block, block_position[b]));
      position[b] += BLOCK_PAIRS - block_position[b];
      end_block(b);
      return;
    end
    if (!last && want[48]) begin
      fail($sformatf("sub-band %0d block %0d: no so_last on pair %0d", b, block, block_position[b]));
      overlong[b] = 1'b1;
      position[b]++;
      end_block(b);
      return;
    end

    // Data
    if (is_loose(b, block)) begin
      loose_pairs[b]++;
      if (loose_zero && data != '0) begin
        mismatches[b]++;
        if (mismatches[b] <= 4)
          fail($sformatf("sub-band %0d block %0d pair %0d: got 0x%012h, expected zero from a set of zero words", b, block,
                         block_position[b], data));
        else
          errors++;
      end
    end
    else if (data !== want[47:0]) begin
      mismatches[b]++;
      if (mismatches[b] <= 4)
        fail($sformatf("sub-band %0d block %0d pair %0d: got 0x%012h, expected 0x%012h", b, block, block_position[b], data,
                       want[47:0]));
      else
        errors++;
    end
    position[b]++;
    block_position[b]++;
    if (want[48])
      end_block(b);
  endtask

  // so_ready driven at a falling edge and the pair read there meet at the next rising edge
  always @(negedge clk) begin
    logic ready_next;
    ready_next = next_ready();

    // Pair held until taken
    if (held_valid && !in_reset) begin
      if (!so_valid)
        fail("so_valid fell before the pair was taken");
      else if (so_data != held_data || so_band != held_band || so_last != held_last)
        fail($sformatf("so_data, so_band or so_last changed before the pair was taken (sub-band %0d to %0d)",
                       held_band, so_band));
    end
    held_valid = so_valid && !ready_next;
    held_data = so_data;
    held_band = so_band;
    held_last = so_last;

    if (so_valid && ready_next && !in_reset) begin
      if (so_last)
        last_pairs[so_band]++;
      compare(so_data, int'(so_band), so_last);
    end
    so_ready <= ready_next;
  end

endmodule
