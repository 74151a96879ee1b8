// Soft-symbol sink: so_ready pattern and comparison with the expected pairs of each sub-band
module mud_tb_symbol_sink
  import mud_tb_pkg::*;
#(
  parameter int BAND_DEPTH = 8192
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
  int          position [0:3];
  int          block_position [0:3];
  int          blocks_done [0:3];
  int          blocks_cut [0:3];
  int          pairs_taken [0:3];
  int          last_pairs [0:3];
  longint      first_pair_cycle [0:3][0:63];
  longint      last_pair_cycle [0:3][0:63];
  int          low_at_first [0:3][0:63];
  int          low_in_block [0:3][0:63];
  bit          checking;
  int          mismatches [0:3];
  int          early_closes [0:3];
  bit          overlong [0:3];
  int          first_block [0:3];

  // A stall of so_ready that starts when sub-band stall_band offers the first pair of its
  // compared block stall_block, and lasts until cycle stall_until
  int          stall_band;
  int          stall_block;
  longint      stall_until;
  longint      stall_start_cycle;
  longint      stall_end_cycle;
  int          extra_pairs [0:3];

  // A block that is expected to be dropped and replaced by one closing pair
  int          drop_band;
  int          drop_block;
  int          blocks_dropped [0:3];

  // so_ready pattern
  int          ready_low_percent;
  int          ready_longest_low;
  int          ready_low_left;
  int          forced_low;
  logic [15:0] ready_lfsr;
  int          ready_low_cycles;
  int          ready_cycles;

  // Spacing of the pairs within a block: so_ready-high cycles since the band's last pair
  int          high_since_pair [0:3];
  bit          mid_block [0:3];
  int          widest_spacing;

  // Previous cycle, for the hold rule
  logic        held_valid;
  logic [47:0] held_data;
  logic [1:0]  held_band;
  logic        held_last;

  initial begin
    so_ready = 1'b0;
    checking = 1'b0;
    stall_band = -1;
    drop_band = -1;
    drop_block = 0;
    stall_block = 0;
    stall_until = 0;
    stall_start_cycle = 0;
    stall_end_cycle = 0;
    ready_low_percent = 0;
    ready_longest_low = 0;
    ready_low_left = 0;
    forced_low = 0;
    ready_lfsr = 16'hBEEF;
    ready_low_cycles = 0;
    ready_cycles = 0;
    held_valid = 1'b0;
    held_data = '0;
    held_band = '0;
    held_last = 1'b0;
    widest_spacing = 0;
    for (int b = 0; b < 4; b++) begin
      high_since_pair[b] = 0;
      mid_block[b] = 1'b0;
      expected_count[b] = 0;
      position[b] = 0;
      block_position[b] = 0;
      blocks_done[b] = 0;
      blocks_cut[b] = 0;
      blocks_dropped[b] = 0;
      pairs_taken[b] = 0;
      last_pairs[b] = 0;
      extra_pairs[b] = 0;
      mismatches[b] = 0;
      early_closes[b] = 0;
      overlong[b] = 1'b0;
      first_block[b] = 0;
      for (int k = 0; k < 64; k++) begin
        first_pair_cycle[b][k] = 0;
        last_pair_cycle[b][k] = 0;
        low_at_first[b][k] = 0;
        low_in_block[b][k] = 0;
      end
    end
  end

  task automatic load(input string folder, input int band, input int count, input int first);
    if (count > BAND_DEPTH)
      fail($sformatf("%s: %0d pairs of sub-band %0d do not fit", folder, count, band));
    else if (count > 0)
      $readmemh($sformatf("%s/expect%0d.hex", folder, band), expected, band * BAND_DEPTH, band * BAND_DEPTH + count - 1);
    expected_count[band] = count;
    position[band] = 0;
    block_position[band] = 0;
    blocks_done[band] = 0;
    blocks_cut[band] = 0;
    blocks_dropped[band] = 0;
    extra_pairs[band] = 0;
    mismatches[band] = 0;
    early_closes[band] = 0;
    overlong[band] = 1'b0;
    first_block[band] = first;
  endtask

  // Counts after a core reset
  task automatic restart_counts();
    for (int b = 0; b < 4; b++) begin
      pairs_taken[b] = 0;
      last_pairs[b] = 0;
    end
  endtask

  // Cuts allowed around the stall
  function automatic bit cut_allowed();
    return stall_end_cycle > 0 && cycle + 1 >= stall_start_cycle && cycle + 1 <= stall_end_cycle + 256;
  endfunction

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

  // so_ready: random low spells of 1 to ready_longest_low cycles, low ready_low_percent of the
  // time on average, or forced low for a number of cycles
  function automatic logic next_ready();
    int threshold;
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (forced_low > 0) begin
      forced_low--;
      return 1'b0;
    end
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
    last_pair_cycle[b][blocks_done[b] % 64] = cycle + 1;
    low_in_block[b][blocks_done[b] % 64] = ready_low_cycles - low_at_first[b][blocks_done[b] % 64];
    blocks_done[b]++;
    block_position[b] = 0;
  endtask

  task automatic compare(input logic [47:0] data, input logic [1:0] band, input logic last);
    int b;
    int block;
    logic [48:0] want;
    b = int'(band);
    block = first_block[b] + blocks_done[b];

    // Blocks after the compared ones
    if (position[b] >= expected_count[b]) begin
      if (expected_count[b] == 0 && extra_pairs[b] == 0)
        fail($sformatf("sub-band %0d: a pair from a partition that has no burst (data 0x%012h last %0b)", b, data, last));
      extra_pairs[b]++;
      return;
    end

    // Rest of an unclosed block
    if (overlong[b]) begin
      if (last)
        overlong[b] = 1'b0;
      return;
    end

    want = expected[b * BAND_DEPTH + position[b]];
    if (block_position[b] == 0) begin
      first_pair_cycle[b][blocks_done[b] % 64] = cycle + 1;
      low_at_first[b][blocks_done[b] % 64] = ready_low_cycles;
    end

    // A block closed early is allowed only around the stall, with a zero pair. Either way the
    // comparison goes on with the next block.
    if (last && !want[48]) begin
      if (b == drop_band && block == drop_block && block_position[b] == 0 && data == '0) begin
        blocks_dropped[b]++;
        note($sformatf("sub-band %0d block %0d: dropped", b, block));
      end
      else if (cut_allowed() && data == '0) begin
        blocks_cut[b]++;
        note($sformatf("sub-band %0d block %0d: closed after %0d pairs", b, block, block_position[b]));
      end
      else begin
        early_closes[b]++;
        fail($sformatf("sub-band %0d block %0d: closed after %0d pairs with data 0x%012h", b, block, block_position[b], data));
      end
      position[b] += BLOCK_PAIRS - block_position[b];
      end_block(b);
      return;
    end

    // Block without so_last
    if (!last && want[48]) begin
      fail($sformatf("sub-band %0d block %0d: no so_last on pair %0d", b, block, block_position[b]));
      overlong[b] = 1'b1;
      position[b]++;
      end_block(b);
      return;
    end

    if (data !== want[47:0]) begin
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

    if (stall_band >= 0 && so_valid && int'(so_band) == stall_band && checking && blocks_done[stall_band] == stall_block
        && block_position[stall_band] == 0 && stall_end_cycle == 0) begin
      forced_low = int'(stall_until - cycle);
      stall_start_cycle = cycle + 1;
      stall_end_cycle = stall_until;
      note($sformatf("so_ready held low for %0d cycles from sub-band %0d's first pair of block %0d",
                     forced_low, stall_band, first_block[stall_band] + stall_block));
    end
    ready_next = next_ready();
    ready_cycles++;
    if (!ready_next)
      ready_low_cycles++;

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

    // Pair spacing within a block. A core reset loses the rest of an open block.
    for (int b = 0; b < 4; b++) begin
      if (in_reset)
        mid_block[b] = 1'b0;
      if (!mid_block[b])
        high_since_pair[b] = 0;
      else if (ready_next && !(so_valid && int'(so_band) == b)) begin
        high_since_pair[b]++;
        if (high_since_pair[b] > widest_spacing)
          widest_spacing = high_since_pair[b];
        if (high_since_pair[b] == PAIR_SPACING + 1)
          fail($sformatf("sub-band %0d: no pair for %0d cycles with so_ready high in the middle of a block", b,
                         high_since_pair[b]));
      end
    end

    if (so_valid && ready_next && !in_reset) begin
      mid_block[so_band] = !so_last;
      high_since_pair[so_band] = 0;
      pairs_taken[so_band]++;
      if (so_last)
        last_pairs[so_band]++;
      if (checking)
        compare(so_data, so_band, so_last);
    end
    so_ready <= ready_next;
  end

endmodule
