// Soft-symbol sink that records each sub-band's blocks in one pass and holds a later pass to them
module outage_symbol_sink
  import mud_tb_pkg::*;
#(
  parameter int MOST_BLOCKS = 16
) (
  input  logic        clk,
  input  logic        in_reset,
  input  logic [47:0] so_data,
  input  logic [1:0]  so_band,
  input  logic        so_last,
  input  logic        so_valid,
  output logic        so_ready
);

  localparam int BAND_PAIRS = MOST_BLOCKS * BLOCK_PAIRS;

  // Pair n of block j of sub-band b at b * BAND_PAIRS + j * BLOCK_PAIRS + n, from the recorded pass
  logic [47:0] reference [0:4*BAND_PAIRS-1];
  int          reference_blocks [0:3];

  // With recording set the pairs become the reference, otherwise they are checked against it.
  // Block j of a sub-band is block first_block + j of the streams.
  bit          recording;
  int          first_block;

  // so_ready is low at the rising edges from stall_from up to, not including, stall_to
  longint      stall_from;
  longint      stall_to;

  // Blocks of the pass
  int          blocks_done [0:3];
  int          block_position [0:3];
  int          blocks_cut [0:3];
  int          blocks_lost [0:3];
  int          blocks_failed [0:3];
  int          last_pairs [0:3];
  int          extra_pairs [0:3];
  bit          skipping [0:3];
  bit          block_cut [0:3][0:MOST_BLOCKS-1];
  int          block_pairs [0:3][0:MOST_BLOCKS-1];
  longint      last_pair_edge [0:3][0:MOST_BLOCKS-1];

  // Previous cycle, for the hold rule
  logic        held_valid;
  logic [47:0] held_data;
  logic [1:0]  held_band;
  logic        held_last;

  initial begin
    so_ready = 1'b0;
    recording = 1'b1;
    first_block = 0;
    held_valid = 1'b0;
    held_data = '0;
    held_band = '0;
    held_last = 1'b0;
    for (int b = 0; b < 4; b++)
      reference_blocks[b] = 0;
    restart(1'b1);
  end

  // A new pass, recorded or checked
  task automatic restart(input bit record);
    recording = record;
    stall_from = 0;
    stall_to = 0;
    for (int b = 0; b < 4; b++) begin
      blocks_done[b] = 0;
      block_position[b] = 0;
      blocks_cut[b] = 0;
      blocks_lost[b] = 0;
      blocks_failed[b] = 0;
      last_pairs[b] = 0;
      extra_pairs[b] = 0;
      skipping[b] = 1'b0;
      if (record)
        reference_blocks[b] = 0;
      for (int j = 0; j < MOST_BLOCKS; j++) begin
        block_cut[b][j] = 1'b0;
        block_pairs[b][j] = 0;
        last_pair_edge[b][j] = 0;
      end
    end
  endtask

  function automatic logic [47:0] reference_pair(int b, int j, int n);
    return reference[b * BAND_PAIRS + j * BLOCK_PAIRS + n];
  endfunction

  // The reference block, other than the one expected, that holds this pair at position n
  function automatic int holder(int b, int expected_block, int n, logic [47:0] data);
    for (int j = 0; j < reference_blocks[b]; j++)
      if (j != expected_block && reference_pair(b, j, n) == data)
        return j;
    return -1;
  endfunction

  task automatic end_block(input int b, input int pairs, input bit cut);
    if (blocks_done[b] < MOST_BLOCKS) begin
      block_cut[b][blocks_done[b]] = cut;
      block_pairs[b][blocks_done[b]] = pairs;
      last_pair_edge[b][blocks_done[b]] = cycle + 1;
    end
    blocks_done[b]++;
    block_position[b] = 0;
    if (recording)
      reference_blocks[b] = blocks_done[b];
  endtask

  // Nothing stalls in the recorded pass, so every block has 128 pairs and so_last on the last
  task automatic record(input int b, input logic [47:0] data, input logic last);
    int j;
    int n;
    j = blocks_done[b];
    n = block_position[b];
    if (j >= MOST_BLOCKS) begin
      if (last)
        fail($sformatf("sub-band %0d: more than %0d blocks in the recorded pass", b, MOST_BLOCKS));
      return;
    end
    reference[b * BAND_PAIRS + j * BLOCK_PAIRS + n] = data;
    if (last && n != BLOCK_PAIRS - 1) begin
      fail($sformatf("recorded pass, sub-band %0d block %0d: so_last on pair %0d", b, first_block + j, n));
      end_block(b, n + 1, 1'b0);
    end
    else if (!last && n == BLOCK_PAIRS - 1) begin
      fail($sformatf("recorded pass, sub-band %0d block %0d: no so_last on pair %0d", b, first_block + j, n));
      end_block(b, n + 1, 1'b0);
    end
    else if (last)
      end_block(b, BLOCK_PAIRS, 1'b0);
    else
      block_position[b]++;
  endtask

  // In a checked pass each block is the reference block whole, or a prefix of it closed by one
  // pair with so_data zero and so_last high
  task automatic check(input int b, input logic [47:0] data, input logic last);
    int          j;
    int          n;
    int          other;
    logic [47:0] want;
    j = blocks_done[b];
    n = block_position[b];

    if (skipping[b]) begin
      if (last) begin
        skipping[b] = 1'b0;
        end_block(b, n + 1, 1'b0);
      end
      else
        block_position[b]++;
      return;
    end
    if (j >= reference_blocks[b]) begin
      if (extra_pairs[b] == 0)
        fail($sformatf("sub-band %0d: pairs after the %0d blocks of the recorded pass (data 0x%012h last %0b)", b,
                       reference_blocks[b], data, last));
      extra_pairs[b]++;
      return;
    end

    want = reference_pair(b, j, n);
    if (last && (n != BLOCK_PAIRS - 1 || data != want)) begin
      if (data == '0) begin
        blocks_cut[b]++;
        note($sformatf("sub-band %0d block %0d: closed by a zero pair after %0d pairs", b, first_block + j, n));
        end_block(b, n, 1'b1);
      end
      else begin
        blocks_failed[b]++;
        if (n == BLOCK_PAIRS - 1)
          fail($sformatf("sub-band %0d block %0d pair %0d: got 0x%012h with so_last, expected 0x%012h or a zero closing pair",
                         b, first_block + j, n, data, want));
        else
          fail($sformatf("sub-band %0d block %0d: so_last on pair %0d with data 0x%012h, not zero", b, first_block + j, n,
                         data));
        end_block(b, n + 1, 1'b0);
      end
      return;
    end

    if (data != want) begin
      other = holder(b, j, n, data);

      // Pairs of a later block where this one belongs, so the blocks between ended without a trace
      if (n == 0 && other > j) begin
        blocks_lost[b] += other - j;
        fail($sformatf("sub-band %0d: pair 0 of block %0d came where block %0d belongs, so %0d blocks ended with no pair with so_last",
                       b, first_block + other, first_block + j, other - j));
        for (int k = j; k < other; k++)
          end_block(b, 0, 1'b0);
        j = other;
      end
      else begin
        blocks_failed[b]++;
        if (other >= 0)
          fail($sformatf("sub-band %0d block %0d pair %0d: got 0x%012h, expected 0x%012h, which is that pair of block %0d", b,
                         first_block + j, n, data, want, first_block + other));
        else
          fail($sformatf("sub-band %0d block %0d pair %0d: got 0x%012h, expected 0x%012h", b, first_block + j, n, data, want));
        skipping[b] = !last;
        if (last)
          end_block(b, n + 1, 1'b0);
        else
          block_position[b]++;
        return;
      end
    end

    if (!last && n == BLOCK_PAIRS - 1) begin
      blocks_failed[b]++;
      fail($sformatf("sub-band %0d block %0d: no so_last on pair %0d", b, first_block + j, n));
      skipping[b] = 1'b1;
      block_position[b]++;
    end
    else if (last)
      end_block(b, BLOCK_PAIRS, 1'b0);
    else
      block_position[b]++;
  endtask

  // so_ready driven at a falling edge and the pair read there meet at the next rising edge
  always @(negedge clk) begin
    logic ready_next;
    ready_next = !(cycle + 1 >= stall_from && cycle + 1 < stall_to);

    // Pair held until taken
    if (held_valid && !in_reset) begin
      if (!so_valid)
        fail("so_valid fell before the pair was taken");
      else if (so_data != held_data || so_band != held_band || so_last != held_last)
        fail($sformatf("so_data, so_band or so_last changed before the pair was taken (sub-band %0d to %0d)",
                       held_band, so_band));
    end
    held_valid = so_valid && !ready_next && !in_reset;
    held_data = so_data;
    held_band = so_band;
    held_last = so_last;

    if (so_valid && ready_next && !in_reset) begin
      if (so_last)
        last_pairs[so_band]++;
      if (recording)
        record(int'(so_band), so_data, so_last);
      else
        check(int'(so_band), so_data, so_last);
    end
    so_ready <= ready_next;
  end

endmodule
