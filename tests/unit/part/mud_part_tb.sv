// Unit testbench of the partition against the model's partition vectors
`timescale 1ns / 10ps

module mud_part_tb;

  parameter int CMUL_COUNT = 3;

  localparam int BLOCKS = 9;
  localparam int PAD_BLOCKS = 3;
  // Two multipliers need about 10.25 cycles a sample, so that build runs at 11. The
  // plusarg +gaps=A,B,C,D sets the gaps of each group of four samples instead.
  localparam int SPACING = CMUL_COUNT == 2 ? 11 : 9;
  localparam int PAIRS = 128;
  localparam int RESTART_BLOCK = 7;
  // In deadline a burst starts every third block, each on vector blocks 0 to 2
  localparam int DEADLINE_SPAN = 3;

  // Scenario, chosen with +scenario=NAME
  //   normal   sym_ready held low in short random runs, every pair checked
  //   overrun  sym_ready held low for 900 cycles after block 2 is processed
  //   drop     the W words of the last block come too late, so its processing is dropped
  //   mixed    as normal, with the W and B words of each set interleaved at random
  //   stall    sym_ready held low for 350 cycles from the end of every block's
  //            processing, the specification's allowance, and no pair may be lost
  //   reset    rst_n pulsed in block 6, after which the partition restarts at the burst of
  //            block 7 with its weights sent again, and blocks 7 and 8 are checked
  //   load     every allowance is used, each set waits for its burst and sends one B word
  //            in three, so a whole set arrives on consecutive cycles while one block is
  //            processed
  //   late     the engine's order for a set sent after its burst has started: each bin
  //            pair's four W words, then its two B words
  //   early    the engine's order for a set whose entry fires a block ahead: all B words
  //            from the marker before its burst, all W words once the burst has started
  //   engine   early and late sets in turn
  //   drain    some markers wait for the end of the block before them, by a different
  //            number of cycles each time, so that they meet the datapath gate in the
  //            first cycle after it closed, shortly after and after a longer close
  //   clear    clearing writes to STATUS, DROPS, WAITS and OVERRUNS while the datapath
  //            gate is closed
  //   quiet    rst_n pulsed while the datapath gate is closed, released one cycle before
  //            the marker of block 7, with a register write in that first cycle
  //   outage   sym_ready held low from 1,500 to 2,500 cycles after the marker of block 1
  //            for three block periods to just under five, so that the refill overtakes
  //            several readouts in a row, each of which must still close with its zero
  //            pair, and the blocks processed after it must come out whole
  //   paced    sym_ready lets the pairs of blocks 5 and 7 go only as fast as the next
  //            block but one refills their buffers. Block 5 is read out whole while block
  //            6 finishes behind it, and block 7 is held two groups short, so the refill's
  //            last sample group cuts it just before block 8 is dropped as in drop.
  //   deadline a burst every third block, sym_ready high. The W words of each burst but
  //            the first come later by one cycle a burst, counted from the marker that
  //            starts the processing of its first block, until that block is dropped.
  //            Then the marker that drops it comes later by one cycle a burst until the
  //            block finishes, so that one last pass ends in the cycle of its drop.
  // Late, early and engine use every allowance and check that no word and no group
  // write waits longer than its own hold-off needs.
  // Each scenario also clears a register in the cycle of one of its events, which
  // must keep the event.
  string scenario;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.34 clk = !clk;

  // Sample gaps and block period
  int gap [0:3] = '{SPACING, SPACING, SPACING, SPACING};
  int block_period = 256 * SPACING;

  // Vectors
  logic [23:0] samples [0:BLOCKS * 256 - 1];
  logic [31:0] weights [0:4 * 768 - 1];
  logic [15:0] blocks [0:BLOCKS - 1];
  logic [48:0] expect_pairs [0:BLOCKS * PAIRS - 1];

  // Device
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        smp_block = 1'b0;
  logic        burst_start = 1'b0;
  logic [31:0] wgt_data = '0;
  logic [9:0]  wgt_addr = '0;
  logic        wgt_valid = 1'b0;
  logic        wgt_ready;
  logic [47:0] sym_data;
  logic        sym_last;
  logic        sym_valid;
  logic        sym_ready = 1'b0;
  logic [3:0]  reg_addr = '0;
  logic [7:0]  reg_wdata = '0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_rdata;
  logic [3:0]  scan_out;

  mud_part #(
    .CMUL_COUNT (CMUL_COUNT)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .smp_block   (smp_block),
    .burst_start (burst_start),
    .wgt_data    (wgt_data),
    .wgt_addr    (wgt_addr),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .sym_data    (sym_data),
    .sym_last    (sym_last),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_rdata   (reg_rdata)
  );

  // Reference device with its clock gates held open by test_mode. Every output must
  // match the gated device in every cycle.
  logic [47:0] reference_sym_data;
  logic        reference_sym_last;
  logic        reference_sym_valid;
  logic        reference_wgt_ready;
  logic [7:0]  reference_reg_rdata;
  logic [3:0]  reference_scan_out;

  mud_part #(
    .CMUL_COUNT (CMUL_COUNT)
  ) u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b1),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (reference_scan_out),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .smp_block   (smp_block),
    .burst_start (burst_start),
    .wgt_data    (wgt_data),
    .wgt_addr    (wgt_addr),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (reference_wgt_ready),
    .sym_data    (reference_sym_data),
    .sym_last    (reference_sym_last),
    .sym_valid   (reference_sym_valid),
    .sym_ready   (sym_ready),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_rdata   (reference_reg_rdata)
  );

  // Only the first 20 errors of the run are shown, and every error of the final checks
  int errors = 0;
  bit final_checks = 1'b0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20 || final_checks)
      $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // Blocks of the run and the vector block that each one sends
  int run_blocks = BLOCKS;

  function automatic int vector_of(int b);
    return scenario == "deadline" ? b % DEADLINE_SPAN : b;
  endfunction

  function automatic int set_of(int b);
    return int'(blocks[vector_of(b < run_blocks ? b : run_blocks - 1)][15:8]);
  endfunction

  function automatic bit starts_burst(int b);
    if (scenario == "deadline")
      return b < run_blocks && b % DEADLINE_SPAN == 0;
    return b == 0 || (b < run_blocks && set_of(b) != set_of(b - 1));
  endfunction

  // The dropped block of the drop and paced scenarios closes with one zero pair
  int drop_block = -1;
  bit dropping;

  // Sample stream with block markers and burst starts
  int marker_block = -1;
  int samples_in = 0;
  int finishes = 0;
  always @(posedge clk) begin
    if (u_dut.finished)
      finishes <= finishes + 1;
  end

  // In drain, blocks 1, 2, 9 and 10 come at six cycles a sample, faster than they are
  // processed. The first sample of the block after each then goes DRAIN_WAIT[b] falling
  // edges after the last operation of block b - 2 reaches stage 7, and its marker
  // follows three cycles later. The datapath gate closes in the cycle before, so a
  // wait of 0 puts the marker in the first cycle after the close. The fast blocks stay
  // inside one burst, because a set whose blocks come faster than the specification's
  // rate can be overwritten before it is read.
  localparam int DRAIN_WAIT [0:BLOCKS + PAD_BLOCKS - 1] = '{0, 0, 0, 3, 0, 0, 0, 0, 0, 0, 12, 0};

  function automatic bit drain_fast(int b);
    return scenario == "drain" && (b == 1 || b == 2 || b == 9 || b == 10);
  endfunction

  // In quiet, rst_n is low for the last cycles before the marker of block 7
  localparam int QUIET_RESET = 8;
  bit quiet_reset = 1'b0;

  initial begin : samples_drive
    @(posedge rst_n);
    repeat (20) @(posedge clk);
    for (int b = 0; b < run_blocks + PAD_BLOCKS; b++) begin
      for (int n = 0; n < 256; n++) begin
        logic [23:0] word;
        word = b < run_blocks ? samples[256 * vector_of(b) + n] : 24'd0;
        if (n == 0 && drain_fast(b - 1)) begin
          if (finishes < b - 1)
            @(negedge clk iff u_dut.pass == 5'd18 && u_dut.u_seq.pass_issued && u_dut.u_seq.valid_pipe[7:1] == 7'b1000000);
          repeat (DRAIN_WAIT[b]) @(negedge clk);
        end
        if (scenario == "quiet" && n == 0 && b == RESTART_BLOCK) begin
          if (u_dut.datapath_open)
            fail("datapath gate open when the quiet reset starts");
          quiet_reset <= 1'b1;
          rst_n <= 1'b0;
          repeat (QUIET_RESET) @(negedge clk);
          rst_n <= 1'b1;
          reg_addr <= 4'd0;
          reg_wdata <= blocks[RESTART_BLOCK][7:0];
          reg_write <= 1'b1;
        end
        @(negedge clk);
        if (scenario == "quiet" && quiet_reset) begin
          reg_write <= 1'b0;
          quiet_reset <= 1'b0;
        end
        smp_i <= word[11:0];
        smp_q <= word[23:12];
        smp_valid <= 1'b1;
        smp_block <= n == 0;
        burst_start <= n == 0 && starts_burst(b);
        if (n == 0)
          marker_block <= b;
        samples_in <= n + 1;
        @(negedge clk);
        smp_valid <= 1'b0;
        smp_block <= 1'b0;
        burst_start <= 1'b0;
        repeat ((drain_fast(b) ? 6 : gap[n % 4]) - 2) @(negedge clk);
        if (scenario == "deadline" && n == 255 && delayed_block(b - 1))
          repeat (burst_late[(b - 1) / DEADLINE_SPAN]) @(negedge clk);
      end
    end
  end

  // Weight bus: each burst's set, B words first, then W words (mixed and load
  // interleave them, and load ends with a W word). A cycle with wgt_ready high lets
  // one word go two cycles later, and some allowances go unused except in load and
  // the engine orders. A word waits for the marker of block word_from. Every driver
  // of the bench works on the falling edge, where outputs are settled.
  int word_addr [$];
  int word_data [$];
  int word_from [$];
  int word_delay [$];
  int restart_from = -1;
  logic [1:0] allowance = 2'b00;
  bit engine_order;
  bit all_allowances;

  function automatic bit early_set(int i);
    return scenario == "early" || (scenario == "engine" && i % 2 == 0);
  endfunction

  function automatic bit late_set(int i);
    return scenario == "late" || (scenario == "engine" && i % 2 == 1);
  endfunction

  initial begin : weight_words
    int burst_sets [$];
    int burst_blocks [$];
    @(posedge rst_n);
    for (int b = 0; b < run_blocks; b++) begin
      if (starts_burst(b)) begin
        burst_sets.push_back(set_of(b));
        burst_blocks.push_back(b);
      end
    end
    foreach (burst_sets[i]) begin
      int next_w;
      int next_b;
      next_w = 0;
      next_b = 512;
      for (int j = 0; j < 768; j++) begin
        int a;
        if (late_set(i) && j % 6 < 4)
          a = 4 * (j / 6) + j % 6;
        else if (late_set(i))
          a = 512 + 2 * (j / 6) + j % 6 - 4;
        else if (early_set(i) && j < 256)
          a = 512 + j;
        else if (early_set(i))
          a = j - 256;
        else if (scenario == "load" && j % 3 == 0)
          a = next_b++;
        else if (scenario == "load")
          a = next_w++;
        else if (next_b == 768 || (next_w < 512 && scenario == "mixed" && $urandom_range(0, 2) == 0))
          a = next_w++;
        else
          a = next_b++;
        if (j == 0 && burst_blocks[i] == RESTART_BLOCK)
          restart_from = word_addr.size();
        if (dropping && i == burst_sets.size() - 1 && a == 0)
          word_from.push_back(run_blocks + 1);
        else if ((scenario == "load" || late_set(i)) && j == 0)
          word_from.push_back(burst_blocks[i]);
        else if (early_set(i) && j == 0)
          word_from.push_back(burst_blocks[i] - 1);
        else if (early_set(i) && j == 256)
          word_from.push_back(burst_blocks[i]);
        else if (scenario == "deadline" && i > 0 && j == 0)
          word_from.push_back(burst_blocks[i] - 1);
        else if (scenario == "deadline" && i > 0 && j == 256)
          word_from.push_back(burst_blocks[i] + 1);
        else
          word_from.push_back(-1);
        if (scenario == "deadline" && i > 0 && j == 0)
          word_delay.push_back(10);
        else if (scenario == "deadline" && i > 0 && j == 256)
          word_delay.push_back(-1);
        else
          word_delay.push_back(0);
        word_addr.push_back(a);
        word_data.push_back(int'(weights[768 * burst_sets[i] + a]));
      end
    end
  end

  int words_sent = 0;
  always @(negedge clk) begin
    allowance <= {allowance[0], wgt_ready};
    if (!rst_n && released) begin
      allowance <= 2'b00;
      wgt_valid <= 1'b0;
      words_sent <= restart_from;
    end else if (allowance[1] && words_sent < word_addr.size() && (all_allowances || $urandom_range(0, 9) != 0)
        && marker_block >= word_from[words_sent] && delay_passed(words_sent)) begin
      wgt_valid <= 1'b1;
      wgt_addr <= 10'(word_addr[words_sent]);
      wgt_data <= word_data[words_sent];
      words_sent <= words_sent + 1;
    end else begin
      wgt_valid <= 1'b0;
    end
  end

  // Register writes: the amplitude of block b is set while it is received, and the
  // partition takes it when the block's processing starts
  task automatic reg_write_word(input logic [3:0] a, input logic [7:0] d);
    @(negedge clk);
    reg_addr <= a;
    reg_wdata <= d;
    reg_write <= 1'b1;
    @(negedge clk);
    reg_write <= 1'b0;
  endtask

  task automatic reg_read_word(input logic [3:0] a, output logic [7:0] d);
    @(negedge clk);
    reg_addr <= a;
    repeat (3) @(negedge clk);
    d = reg_rdata;
  endtask

  initial begin : amplitude_drive
    @(posedge rst_n);
    for (int b = 0; b < run_blocks; b++) begin
      wait (marker_block == b);
      repeat (40) @(posedge clk);
      reg_write_word(4'd0, blocks[vector_of(b)][7:0]);
    end
  end

  // Pacing of the paced scenario. Block b's buffer is refilled by block b + 2, and
  // the pairs of b may go at one pair for every two of its samples at the pins. The
  // readout reads up to two groups ahead of the pairs taken, since the output queue
  // holds four pairs, so it stays ahead of the refill. Block 7 stops six pairs short,
  // so its reads stop at group 63, which the refill's last group then overtakes.
  localparam int PACED_WHOLE = 5;
  localparam int PACED_CUT = 7;

  function automatic int paced_pairs();
    int pairs;
    if (marker_block < block_out + 2)
      return 0;
    if (marker_block > block_out + 2)
      return PAIRS;
    pairs = samples_in / 2;
    if (block_out == PACED_CUT && pairs > PAIRS - 6)
      pairs = PAIRS - 6;
    return pairs;
  endfunction

  // Symbol port backpressure. The outage covers the rising edges outage_first to
  // outage_last, and at a falling edge cycle already names the next rising edge.
  localparam int OUTAGE_BLOCK = 1;
  int stall_left = 0;
  bit long_stall_done = 0;
  int outage_offset;
  int outage_length;
  longint outage_first = -1;
  longint outage_last = -1;

  always @(negedge clk) begin
    if (scenario == "outage" && outage_first < 0 && marker_block == OUTAGE_BLOCK) begin
      outage_first = cycle + outage_offset;
      outage_last = outage_first + outage_length - 1;
    end
    if (scenario == "outage" && cycle >= outage_first && cycle <= outage_last) begin
      sym_ready <= 1'b0;
    end else if (scenario == "paced" && (block_out == PACED_WHOLE || block_out == PACED_CUT)) begin
      sym_ready <= sym_valid && pair_in_block < paced_pairs();
    end else if (scenario == "deadline") begin
      sym_ready <= 1'b1;
    end else if (scenario == "overrun" && !long_stall_done && u_dut.finished && u_dut.block_buffer == 1'b0 && marker_block == 3) begin
      stall_left <= 900;
      long_stall_done <= 1;
      sym_ready <= 1'b0;
    end else if (scenario == "stall" && u_dut.finished) begin
      stall_left <= 349;
      sym_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      sym_ready <= 1'b0;
    end else if (scenario != "stall" && $urandom_range(0, 99) < 1) begin
      stall_left <= $urandom_range(10, 40);
      sym_ready <= 1'b0;
    end else begin
      sym_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // Output check, on the rising edge where a transfer takes place. Pairs with sym_last
  // are counted for the whole run, the blocks after the vectors included, and each
  // vector block's ending is kept: whole, cut by the refill or dropped.
  localparam int ENDED_WHOLE = 1;
  localparam int ENDED_CUT = 2;
  localparam int ENDED_DROPPED = 3;
  int received = 0;
  int pair_in_block = 0;
  int block_out = 0;
  int closings = 0;
  int cut_closings = 0;
  int last_pairs = 0;
  int ending [0:BLOCKS - 1] = '{default: 0};
  int outage_block = -1;
  int outage_pairs = 0;
  int outcome [$];

  always @(posedge clk) begin
    if (!rst_n && released) begin
      block_out = RESTART_BLOCK;
      pair_in_block = 0;
      last_pairs = 0;
    end
    if (cycle == outage_first) begin
      outage_block = block_out;
      outage_pairs = pair_in_block;
    end
    if (sym_valid && sym_ready && sym_last)
      last_pairs++;
    if (sym_valid && sym_ready && block_out < run_blocks) begin
      bit closing;
      bit cut;
      logic [47:0] want;
      cut = (scenario == "overrun" || scenario == "outage" || scenario == "paced") && sym_last
          && pair_in_block != PAIRS - 1 && block_out != drop_block;
      closing = block_out == drop_block || cut;
      if (scenario == "deadline" && block_out >= outcome.size())
        fail($sformatf("block %0d pair %0d sent before the block finished or was dropped", block_out, pair_in_block));
      else if (scenario == "deadline")
        closing = outcome[block_out] == ENDED_DROPPED;
      want = closing ? 48'd0 : expect_pairs[PAIRS * vector_of(block_out) + pair_in_block][47:0];
      if (sym_data !== want)
        fail($sformatf("block %0d pair %0d: got %h, expected %h", block_out, pair_in_block, sym_data, want));
      if (sym_last !== (closing || pair_in_block == PAIRS - 1))
        fail($sformatf("block %0d pair %0d: sym_last %b", block_out, pair_in_block, sym_last));
      received++;
      if (sym_last) begin
        if (closing)
          closings++;
        if (cut)
          cut_closings++;
        if (block_out < BLOCKS)
          ending[block_out] = cut ? ENDED_CUT : (closing ? ENDED_DROPPED : ENDED_WHOLE);
        block_out++;
        pair_in_block = 0;
      end else begin
        pair_in_block++;
      end
    end
  end

  // Outcomes of the deadline scenario. Block b is dropped at the marker of block b + 2,
  // or finishes in the cycle after its last pass ends, at that marker at the latest. It
  // must do exactly one of the two, and the output check expects what it did.
  int window_block = -1;
  int ended_block = -1;
  int edge_hits = 0;
  int edge_finishes = 0;
  string edge_points = "";
  string finish_points = "";

  function automatic string ending_name(int kind);
    return kind == ENDED_DROPPED ? "dropped" : "finished";
  endfunction

  function automatic bit block_outcome(int b, int kind);
    if (b < 0) begin
      fail("a block finished without ending its last pass");
      return 1'b0;
    end
    if (b < outcome.size()) begin
      fail($sformatf("block %0d %s and then %s", b, ending_name(outcome[b]), ending_name(kind)));
      return 1'b0;
    end
    if (b > outcome.size()) begin
      fail($sformatf("block %0d ended ahead of block %0d", b, outcome.size()));
      return 1'b0;
    end
    outcome.push_back(kind);
    return 1'b1;
  endfunction

  // Steps of the deadline scenario, one per delayed block. The W delay starts at zero
  // and grows by one cycle until a block is dropped. The processing time does not follow
  // the delay cycle by cycle, because stolen cycles move whole operations, and with a
  // sample every nine cycles it jumps over the cycle after the marker. So from the first
  // drop on we hold the delay and make the marker that drops the block one cycle later
  // each time, until the block finishes.
  localparam int DEADLINE_LATE = 64;
  int deadline_bursts;
  int burst_delay [int];
  int burst_late [int];
  int first_drop = -1;

  function automatic bit delayed_block(int b);
    return b >= DEADLINE_SPAN && b < run_blocks && b % DEADLINE_SPAN == 0;
  endfunction

  function automatic string deadline_point(int b);
    return $sformatf(" %0d+%0d", burst_delay[b / DEADLINE_SPAN], burst_late[b / DEADLINE_SPAN]);
  endfunction

  function automatic void deadline_report(int b, bit dropped);
    $display("deadline: block %0d, W words %0d cycles after the marker of block %0d, marker of block %0d %0d cycles late, %s",
             b, burst_delay[b / DEADLINE_SPAN], b + 1, b + 2, burst_late[b / DEADLINE_SPAN],
             dropped ? $sformatf("dropped in pass %0d", u_dut.pass) : $sformatf("finished in %0d cycles", u_dut.cycles));
  endfunction

  task automatic deadline_step(int b, bit dropped);
    int i;
    bit last;
    i = b / DEADLINE_SPAN;
    last = first_drop >= 0 && !dropped;
    burst_delay[i + 1] = burst_delay[i] + (first_drop < 0 && !dropped ? 1 : 0);
    burst_late[i + 1] = first_drop < 0 && !dropped ? 0 : burst_late[i] + 1;
    if (first_drop < 0 && dropped)
      first_drop = burst_delay[i];
    if (first_drop < 0 && burst_delay[i + 1] > block_period / 2) begin
      fail("no block dropped with its W words up to half a block period late");
      last = 1'b1;
    end
    if (first_drop >= 0 && burst_late[i + 1] > DEADLINE_LATE) begin
      fail($sformatf("block %0d still dropped with its marker %0d cycles late", b, DEADLINE_LATE));
      last = 1'b1;
    end

    // Last delayed block, then the rest of its burst
    if (last) begin
      deadline_bursts = i;
      run_blocks = DEADLINE_SPAN * (i + 1);
      while (word_addr.size() > 768 * (i + 1)) begin
        void'(word_addr.pop_back());
        void'(word_data.pop_back());
        void'(word_from.pop_back());
        void'(word_delay.pop_back());
      end
    end
  endtask

  always @(posedge clk) begin
    if (scenario == "deadline" && rst_n) begin
      int finish_block;
      finish_block = ended_block;
      ended_block = u_dut.u_seq.pass_end && u_dut.pass == 5'd18 ? window_block : -1;
      if (u_dut.u_seq.pass_end && u_dut.pass == 5'd18 && u_dut.drop) begin
        edge_hits++;
        edge_points = {edge_points, deadline_point(window_block)};
      end
      if (u_dut.finished && u_dut.marker) begin
        edge_finishes++;
        finish_points = {finish_points, deadline_point(finish_block)};
      end

      // The delayed blocks set the next steps
      if (u_dut.finished && block_outcome(finish_block, ENDED_WHOLE) && delayed_block(finish_block)) begin
        deadline_report(finish_block, 1'b0);
        deadline_step(finish_block, 1'b0);
      end
      if (u_dut.drop && block_outcome(window_block, ENDED_DROPPED) && delayed_block(window_block)) begin
        deadline_report(window_block, 1'b1);
        deadline_step(window_block, 1'b1);
      end

      if (u_dut.marker) begin
        if (window_block >= 0 && outcome.size() <= window_block)
          fail($sformatf("block %0d neither finished nor was dropped", window_block));
        window_block++;
      end
    end
  end

  // Reset in mid-traffic: no port takes a transfer while it lasts
  initial begin : reset_pulse
    if ($test$plusargs("scenario=reset")) begin
      wait (marker_block == 6);
      repeat (400) @(negedge clk);
      rst_n <= 1'b0;
      repeat (8) @(negedge clk);
      rst_n <= 1'b1;
    end
  end

  bit released = 1'b0;
  always @(posedge rst_n) released = 1'b1;

  always @(posedge clk) begin
    if (!rst_n && released && (wgt_ready !== 1'b0 || sym_valid !== 1'b0))
      fail("a port is open during reset");
  end

  // Control outputs are known from reset on (seen in a four-state simulator)
  always @(posedge clk) begin
    if (rst_n && $isunknown({sym_valid, sym_last, wgt_ready, reg_rdata, scan_out}))
      fail("control output unknown");
  end

  // Outputs against the reference device
  always @(posedge clk) begin
    if ({sym_data, sym_last, sym_valid, wgt_ready, reg_rdata, scan_out} !==
        {reference_sym_data, reference_sym_last, reference_sym_valid, reference_wgt_ready, reference_reg_rdata,
         reference_scan_out})
      fail($sformatf("outputs differ from the ungated reference: sym_data %h/%h, valid %b/%b, rdata %h/%h",
                     sym_data, reference_sym_data, sym_valid, reference_sym_valid, reg_rdata, reference_reg_rdata));
  end

  // A block that finishes or is dropped always finds a readout job slot. Both slots
  // taken with no job leaving would store it nowhere, and it would never close.
  always @(posedge clk) begin
    if (rst_n && (u_dut.u_out.finished || u_dut.u_out.dropped) && u_dut.u_out.job_valid[0]
        && u_dut.u_out.job_valid[1] && !u_dut.u_out.pop_job)
      fail("a block finished or was dropped while both readout jobs were taken and none left");
  end

  // Clock gates. The latch holds the enable of the low phase for the next rising edge,
  // so each gate's pass flag is taken at the falling edge.
  bit     datapath_pass = 1'b1;
  bit     datapath_passed = 1'b1;
  bit     crossbar_pass = 1'b1;
  longint datapath_stops = 0;
  longint crossbar_stops = 0;
  longint gate_cycles = 0;
  longint run_stops = 0;
  longint run_cycles = 0;
  longint first_marker = -1;
  longint last_finish = -1;

  always @(negedge clk) begin
    datapath_pass = u_dut.u_datapath_gate.enable;
    crossbar_pass = u_dut.u_crossbar_gate.enable;
  end

  // Bench copies of the pipeline tags, one bit a cycle back: issue_tag[j - 1] is the
  // issue of cycle E - j at rising edge E. An operation loads gated registers from its
  // read data (edge 3 after its issue) to its late-pass result (edge 9), a readout group
  // loads the read data and crossbar words (edges 3 and 4), and a marker's pass reaches
  // the pass decode at edge 2.
  bit [8:0] issue_tag = '0;
  bit [3:0] readout_tag = '0;
  bit [1:0] marker_tag = '0;
  bit [8:0] reload_tag = '0;
  int       since_reset = 0;

  always @(posedge clk) begin
    issue_tag = {issue_tag[7:0], u_dut.u_seq.issue};
    readout_tag = {readout_tag[2:0], u_dut.readout_grant};
    marker_tag = {marker_tag[0], u_dut.marker};
    reload_tag = {reload_tag[7:0], u_dut.u_seq.issue | u_dut.marker};
    since_reset = rst_n ? since_reset + 1 : 0;
    if (rst_n) begin
      gate_cycles++;
      if (!datapath_pass)
        datapath_stops++;
      if (!crossbar_pass)
        crossbar_stops++;
      if (first_marker >= 0 && last_finish < 0) begin
        run_cycles++;
        if (!datapath_pass)
          run_stops++;
      end
    end

    // Nothing that the butterfly's own operations drive is asserted behind a closed
    // datapath gate: bank port B enables, the sequencer's operation valids and its
    // port A reads other than a readout group's. A bank write may meet the first
    // closed edge, since its result was loaded at the edge before and holds.
    if (rst_n && !datapath_pass) begin
      for (int k = 0; k < 4; k++) begin
        if (u_dut.port_b_read[k % 2] || (u_dut.port_b_write[k % 2] && !datapath_passed))
          fail($sformatf("bank %0d port B enabled behind the closed datapath gate", k));
      end
      if (u_dut.u_seq.valid_pipe != 8'd0 || u_dut.write_valid)
        fail("an operation is valid behind the closed datapath gate");
      if (u_dut.port_a_read != 4'd0 && !u_dut.u_seq.readout_pipe[1])
        fail("a port A read of an operation behind the closed datapath gate");
    end

    // Every edge that a valid tag needs is passed
    if (rst_n && !datapath_pass && (issue_tag[8:2] != 7'd0 || marker_tag[1]))
      fail("the datapath gate stops an edge that an operation or a pass decode needs");
    if (rst_n && !crossbar_pass && readout_tag[3:2] != 2'd0)
      fail("the crossbar gate stops an edge that a readout group needs");

    // The datapath gate closes eight cycles after its last marker or issue, and after reset
    if (since_reset > 9 && datapath_pass && reload_tag[8:1] == 8'd0)
      fail("the datapath gate stays open past its drain of eight cycles");
    datapath_passed = datapath_pass;
  end

  always @(posedge clk) begin
    if (u_dut.marker && first_marker < 0)
      first_marker <= cycle;
    if (u_dut.finished && finishes == run_blocks - 1)
      last_finish <= cycle;
  end

  // Clearing writes while the datapath gate is closed, once in every gap between blocks
  int gap_clears = 0;
  bit gap_cleared = 1'b0;
  always @(negedge clk) begin
    if (u_dut.marker)
      gap_cleared <= 1'b0;
    if (scenario == "clear" && !gap_cleared && !u_dut.u_datapath_gate.enable && finishes > 0 && !reg_write) begin
      gap_cleared <= 1'b1;
      fork
        begin
          reg_write_word(4'd1, 8'h07);
          reg_write_word(4'd4, 8'd0);
          reg_write_word(4'd5, 8'd0);
          reg_write_word(4'd6, 8'd0);
        end
      join_none
      gap_clears <= gap_clears + 1;
    end
  end

  // Markers against the datapath gate: in the first cycle after it closed, within its
  // drain length after that, later. Drops with the gate closed.
  int markers_first_closed = 0;
  int markers_soon = 0;
  int markers_closed = 0;
  int drops_closed = 0;
  int closed_for = 0;
  always @(posedge clk) begin
    closed_for <= u_dut.datapath_open ? 0 : closed_for + 1;
    if (u_dut.marker && closed_for == 1)
      markers_first_closed <= markers_first_closed + 1;
    if (u_dut.marker && closed_for > 1 && closed_for <= 8)
      markers_soon <= markers_soon + 1;
    if (u_dut.marker && closed_for > 8)
      markers_closed <= markers_closed + 1;
    if (u_dut.drop && !u_dut.datapath_open)
      drops_closed <= drops_closed + 1;
  end

  // Block cycle counts, and the largest since the clearing write of the event check
  int weight_groups = 0;
  int largest_cycles = 0;
  int largest_since_clear = 0;
  int full_load_cycles = 0;
  bit cycles_cleared = 1'b0;
  always @(posedge clk) begin
    if (u_dut.marker)
      weight_groups <= 0;
    else if (u_dut.weight_grant && u_dut.busy)
      weight_groups <= weight_groups + 1;
    if (u_dut.finished) begin
      $display("block %0d processed in %0d cycles, %0d weight groups written meanwhile",
               marker_block - 1, u_dut.cycles, weight_groups);
      largest_cycles = int'(u_dut.cycles) > largest_cycles ? int'(u_dut.cycles) : largest_cycles;
      if (weight_groups == 192 && int'(u_dut.cycles) > full_load_cycles)
        full_load_cycles = int'(u_dut.cycles);
      if (u_dut.u_regs.write && u_dut.u_regs.addr == 4'd3)
        cycles_cleared = 1'b1;
      if (cycles_cleared && int'(u_dut.cycles) > largest_since_clear)
        largest_since_clear = int'(u_dut.cycles);
    end
    if (u_dut.drop)
      $display("block %0d dropped", marker_block - 2);
  end

  // Weight words on consecutive cycles at the pins, and the span of each set
  int word_run = 0;
  int longest_run = 0;
  int words_seen = 0;
  longint set_first = 0;
  always @(posedge clk) begin
    if (!rst_n && released)
      words_seen = restart_from;
    if (wgt_valid) begin
      word_run = word_run + 1;
      if (word_run > longest_run)
        longest_run = word_run;
      if (words_seen % 768 == 0)
        set_first = cycle;
      words_seen++;
      if (words_seen % 768 == 0)
        $display("set of burst %0d: 768 words in %0d cycles", words_seen / 768 - 1, cycle - set_first + 1);
    end else begin
      word_run = 0;
    end
  end

  // Waits of the engine orders. The partition stages two groups of four words of
  // each kind, and a group leaves its stage when it is granted.
  localparam int STAGE_GROUPS = 2;
  localparam longint W_SLACK = 4;
  localparam longint B_SLACK = 16;
  localparam longint SEND_SLACK = 8;
  longint marker_seen [$];
  longint burst_seen [$];
  longint sent_at [$];
  bit     sent_w [$];
  longint w_closed [$];
  longint b_closed [$];
  longint w_written [$];
  longint b_written [$];
  longint b_done [int];
  longint w_read [0:3][0:PAIRS - 1];
  longint b_read [0:3];
  int     worst_send = -1000;
  int     worst_w_write = 0;
  int     worst_b_write = 0;
  longint early_b_margin = 1 << 30;
  int     marker_count = 0;

  function automatic longint latest(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint ready_at(int from);
    return from < 0 ? 0 : marker_seen[from];
  endfunction

  // A delayed word also waits out its delay after the marker at the pins. A delay of -1
  // is that of the word's burst in the deadline scenario, chosen while the run goes.
  function automatic bit delay_passed(int i);
    int delay;
    if (word_delay[i] < 0 && !burst_delay.exists(i / 768))
      return 1'b0;
    delay = word_delay[i] < 0 ? burst_delay[i / 768] : word_delay[i];
    return delay == 0 || (marker_count > word_from[i] && cycle >= marker_seen[word_from[i]] + delay);
  endfunction

  // Group of pairs that one group of first-weighting operations reads
  function automatic int pair_group(int pair);
    return CMUL_COUNT == 3 ? pair / 4 : (CMUL_COUNT == 2 ? pair / 8 : pair / 2);
  endfunction

  always @(posedge clk) begin
    if (smp_valid && smp_block) begin
      marker_seen.push_back(cycle);
      marker_count++;
    end

    // The B words of an early set all come before its burst starts
    if (smp_valid && smp_block && burst_start) begin
      int set_index;
      set_index = burst_seen.size();
      if (engine_order && early_set(set_index) && set_index > 0 && !b_done.exists(set_index)) begin
        fail($sformatf("B words of early set %0d still due at its burst start", set_index));
      end else if (engine_order && early_set(set_index) && set_index > 0 && cycle - b_done[set_index] < early_b_margin) begin
        early_b_margin = cycle - b_done[set_index];
      end
      burst_seen.push_back(cycle);
    end

    // Reads of the weights, by the generation of the reading block
    for (int k = 0; k < 4; k++) begin
      if (u_dut.port_a_read[k] && u_dut.port_a_addr[k * 9 + 7 +: 2] == 2'b10)
        w_read[u_dut.block_gen][u_dut.port_a_addr[k * 9 +: 7]] = cycle;
      if (u_dut.port_a_read[k] && u_dut.port_a_addr[k * 9 + 7 +: 2] == 2'b11)
        b_read[u_dut.block_gen] = cycle;
    end

    // A group is written once it is whole (two cycles after its last word at the pin)
    // and its own hold-off has passed: for a W pair, its burst has started and the old
    // set's blocks have read its group of pairs; for the first B group of a set, the
    // blocks of the set two before have read their last B word
    if (engine_order && u_dut.weight_grant) begin
      longint due;
      int n;
      int set_index;
      int old_gen;
      due = 0;
      if (u_dut.weight_addr[7]) begin
        n = b_written.size();
        set_index = n / 64;
        if (n >= b_closed.size())
          fail($sformatf("B group %0d written before its last word", n));
        else
          due = b_closed[n] + 2;
        if (n > 0)
          due = latest(due, b_written[n - 1] + 1);
        if (n % 64 == 0 && set_index >= 2) begin
          old_gen = (set_index - 1) % 4;
          due = latest(due, b_read[old_gen]);
          due = latest(due, burst_seen[set_index - 1] + 3);
        end
        if (cycle > due + B_SLACK)
          fail($sformatf("B group %0d written at %0d, due by %0d", n, cycle, due + B_SLACK));
        if (int'(cycle - due) > worst_b_write)
          worst_b_write = int'(cycle - due);
        b_written.push_back(cycle);
      end else begin
        n = w_written.size();
        set_index = n / 128;
        if (n >= w_closed.size())
          fail($sformatf("W group %0d written before its last word", n));
        else
          due = w_closed[n] + 2;
        if (n > 0)
          due = latest(due, w_written[n - 1] + 1);
        if (set_index >= burst_seen.size())
          fail($sformatf("W group %0d written before its burst start", n));
        else
          due = latest(due, burst_seen[set_index] + 3);
        old_gen = set_index % 4;
        for (int p = 0; p < PAIRS; p++) begin
          if (pair_group(p) == pair_group(n % 128) && set_index > 0)
            due = latest(due, w_read[old_gen][p]);
        end
        if (cycle > due + W_SLACK)
          fail($sformatf("W group %0d written at %0d, due by %0d", n, cycle, due + W_SLACK));
        if (int'(cycle - due) > worst_w_write)
          worst_w_write = int'(cycle - due);
        w_written.push_back(cycle);
      end
    end

    if (engine_order && wgt_valid) begin
      int i;
      int counted [2];
      int index;
      longint bound;
      bit is_w;
      i = sent_at.size();
      is_w = wgt_addr < 512;
      if (wgt_addr < 768) begin
        counted = '{0, 0};
        for (int j = 0; j < i; j++)
          counted[sent_w[j]]++;

        // The word lands two groups after the oldest group that its stage may hold
        index = counted[is_w] / 4 - STAGE_GROUPS;
        if (index >= (is_w ? w_written.size() : b_written.size()))
          fail($sformatf("word %0d (address %0d) sent while its stage is full", i, wgt_addr));

        // Once both stages have room for four more words in flight and this one, with
        // all earlier words staged, the allowance for this word is given
        bound = i == 0 ? 0 : sent_at[i - 1] + 1;
        bound = latest(bound, ready_at(word_from[i]) + SEND_SLACK);
        for (int kind = 0; kind < 2; kind++) begin
          index = counted[kind] / 4 - STAGE_GROUPS + 1;
          if (index >= (kind == 1 ? w_written.size() : b_written.size()))
            bound = cycle + 1000000;
          else if (index >= 0)
            bound = latest(bound, (kind == 1 ? w_written[index] : b_written[index]) + 5);
        end
        if (cycle > bound)
          fail($sformatf("word %0d (address %0d) sent at %0d, due by %0d", i, wgt_addr, cycle, bound));
        if (int'(cycle - bound) > worst_send)
          worst_send = int'(cycle - bound);
      end
      sent_w.push_back(is_w);
      sent_at.push_back(cycle);
      if (wgt_addr < 512 && wgt_addr % 4 == 3)
        w_closed.push_back(cycle);
      if (wgt_addr >= 512 && wgt_addr < 768 && wgt_addr % 4 == 3)
        b_closed.push_back(cycle);
      if (wgt_addr == 767)
        b_done[i / 768] = cycle;
    end
  end

  // Endings around the outage. A block whose readout had not begun at the pins when the
  // outage began, and whose buffer the next block but one had begun to refill a quarter
  // of a block period before it ended, must be cut: its first sample groups are written
  // over while no more than the output queue's few pairs can have been read. A block
  // whose processing began after the outage must come out whole.
  task automatic outage_check();
    int overtaken;
    int later;
    string endings;
    string name [0:3];
    name = '{"none", "whole", "cut", "dropped"};
    $display("outage of %0d cycles (%.2f block periods) from %0d cycles after the marker of block %0d",
             outage_length, real'(outage_length) / block_period, outage_first - marker_seen[OUTAGE_BLOCK], OUTAGE_BLOCK);
    overtaken = 0;
    later = 0;
    endings = "";
    for (int b = 0; b < BLOCKS; b++) begin
      bit begun;
      begun = b < outage_block || (b == outage_block && outage_pairs > 0);
      endings = {endings, $sformatf(" %0d %s", b, name[ending[b]])};
      if (b + 2 < marker_count && !begun && marker_seen[b + 2] + block_period / 4 <= outage_last) begin
        overtaken++;
        if (ending[b] != ENDED_CUT)
          fail($sformatf("block %0d not closed as cut, although the refill overtook its readout in the outage", b));
      end
      if (b + 1 < marker_count && marker_seen[b + 1] > outage_last) begin
        later++;
        if (ending[b] != ENDED_WHOLE)
          fail($sformatf("block %0d, processed after the outage, not read out whole", b));
      end
    end
    $display("block endings:%s; %0d must be cut, %0d must be whole", endings, overtaken, later);
    if (overtaken < 2 || later < 2)
      fail($sformatf("the outage left %0d blocks that must be cut and %0d that must be whole, expected two of each", overtaken, later));
  endtask

  // Corners of the paced scenario: a block that finishes while the readout before it
  // still holds the head of the job queue, and a drop in the sample groups right after
  // the refill's last group cut the readout ahead of it
  int     second_jobs = 0;
  longint last_group_cut = -1;
  longint drop_cycle = -1;
  always @(posedge clk) begin
    if (u_dut.u_out.finished && u_dut.u_out.job_valid[0] && !u_dut.u_out.pop_job)
      second_jobs <= second_jobs + 1;
    if (u_dut.u_out.cut_head && u_dut.u_out.refill_group == 6'd63)
      last_group_cut <= cycle;
    if (u_dut.drop)
      drop_cycle <= cycle;
  end

  task automatic paced_check();
    $display("paced: %0d blocks finished behind a readout, readout cut by the last sample group %0d cycles before the drop",
             second_jobs, drop_cycle - last_group_cut);
    if (ending[PACED_WHOLE] != ENDED_WHOLE || ending[PACED_CUT] != ENDED_CUT || ending[drop_block] != ENDED_DROPPED)
      fail($sformatf("blocks %0d, %0d and %0d ended %0d, %0d and %0d, expected whole, cut and dropped", PACED_WHOLE,
                     PACED_CUT, drop_block, ending[PACED_WHOLE], ending[PACED_CUT], ending[drop_block]));
    if (second_jobs == 0)
      fail("no block finished while the readout before it was under way");
    if (last_group_cut < 0 || drop_cycle < last_group_cut || drop_cycle - last_group_cut > 16)
      fail("the drop did not follow a cut by the refill's last sample group within 16 cycles");
  endtask

  // Ends of the deadline scenario. The steps must reach the cycle in which the last
  // pass ends together with the drop, and the cycle before it, and each block must end
  // with exactly one pair with sym_last.
  task automatic deadline_check();
    logic [7:0] waits;
    int whole;
    whole = 0;
    for (int b = 0; b < run_blocks && b < outcome.size(); b++) begin
      if (outcome[b] == ENDED_WHOLE)
        whole++;
    end
    $display("deadline: %0d delayed blocks, first drop with the W words %0d cycles late, then its marker up to %0d late",
             deadline_bursts, first_drop, burst_late[deadline_bursts]);
    $display("deadline: %0d blocks whole, %0d dropped", whole, closings);
    $display("deadline: W delay+marker late where the last pass ended with the drop%s, finished in the marker's cycle%s",
             edge_points, finish_points);
    if (first_drop <= 0)
      fail("no delayed block finished before the first drop");
    if (edge_hits == 0)
      fail("the steps never made the last pass end in the cycle of its drop");
    if (edge_finishes == 0)
      fail("no delayed block finished in the cycle of the marker after it");
    if (outcome.size() < run_blocks)
      fail($sformatf("%0d of %0d blocks finished or dropped", outcome.size(), run_blocks));
    if (last_pairs != run_blocks)
      fail($sformatf("%0d pairs with sym_last for %0d blocks", last_pairs, run_blocks));
    if (whole + closings != run_blocks)
      fail($sformatf("%0d blocks whole and %0d dropped, expected %0d in all", whole, closings, run_blocks));
    reg_read_word(4'd5, waits);
    if (int'(waits) != (deadline_bursts > 255 ? 255 : deadline_bursts))
      fail($sformatf("WAITS %0d after %0d delayed sets", waits, deadline_bursts));
  endtask

  // Clearing writes in the cycle of an event. The write reaches the registers one
  // cycle after the pin, and so does each event after the state watched here: the
  // last block's finish (CYCLES_HI), the drop (DROPS) and the overrun (STATUS bit 0).
  bit clear_sent = 1'b0;
  int coincidences = 0;
  always @(negedge clk) begin
    if (clear_sent) begin
      reg_write <= 1'b0;
      clear_sent <= 1'b0;
    end else if (dropping && u_dut.u_smp.begins && u_dut.fill_valid && u_dut.busy) begin
      reg_addr <= 4'd4;
      reg_write <= 1'b1;
      clear_sent <= 1'b1;
    end else if (scenario == "overrun" && (u_dut.u_out.cut_head || u_dut.u_out.cut_next)) begin
      reg_addr <= 4'd1;
      reg_wdata <= 8'h01;
      reg_write <= 1'b1;
      clear_sent <= 1'b1;
    end else if (!dropping && scenario != "overrun" && marker_block == run_blocks
        && u_dut.u_seq.pass_end && u_dut.pass == 5'd18) begin
      reg_addr <= 4'd3;
      reg_write <= 1'b1;
      clear_sent <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (u_dut.u_regs.write && ((u_dut.u_regs.addr == 4'd3 && u_dut.u_regs.finished)
        || (u_dut.u_regs.addr == 4'd4 && u_dut.u_regs.dropped)
        || (u_dut.u_regs.addr == 4'd1 && u_dut.u_regs.overrun)))
      coincidences++;
  end

  // A vector file that is missing fails the run
  string cases;
  task automatic load(input string name, output string path);
    int fd;
    path = {cases, "/part/", name};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot read %s", path);
    $fclose(fd);
  endtask

  initial begin
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] drops;
    logic [7:0] overruns;
    logic [7:0] blocks_done;
    int cycles_max;
    string path;
    string gaps;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "normal";
    if ($value$plusargs("gaps=%s", gaps) && $sscanf(gaps, "%d,%d,%d,%d", gap[0], gap[1], gap[2], gap[3]) != 4)
      $fatal(1, "cannot read +gaps=%s", gaps);
    block_period = 64 * (gap[0] + gap[1] + gap[2] + gap[3]);
    // Room for both sweeps of deadline, and the last step cuts the run
    if (scenario == "deadline") begin
      deadline_bursts = block_period / 2 + DEADLINE_LATE + 2;
      run_blocks = DEADLINE_SPAN * (deadline_bursts + 1);
      burst_delay[1] = 0;
      burst_late[1] = 0;
    end
    if (scenario == "outage") begin
      outage_offset = $urandom_range(1500, 2500);
      outage_length = $urandom_range(3 * block_period, 5 * block_period - 1);
    end
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    load("samples.hex", path);
    $readmemh(path, samples);
    load("weights.hex", path);
    $readmemh(path, weights);
    load("blocks.hex", path);
    $readmemh(path, blocks);
    load("expect.hex", path);
    $readmemh(path, expect_pairs);
    dropping = scenario == "drop" || scenario == "paced";
    if (dropping)
      drop_block = run_blocks - 1;
    engine_order = scenario == "late" || scenario == "early" || scenario == "engine";
    all_allowances = scenario == "load" || engine_order || scenario == "deadline";
    $display("scenario %s, CMUL_COUNT %0d, sample gaps %0d %0d %0d %0d, block period %0d cycles",
             scenario, CMUL_COUNT, gap[0], gap[1], gap[2], gap[3], block_period);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (block_out == run_blocks || cycle > longint'(run_blocks + PAD_BLOCKS + 2) * block_period);
    repeat (10) @(posedge clk);
    final_checks = 1'b1;
    if (block_out != run_blocks)
      fail($sformatf("only %0d of %0d blocks received", block_out, run_blocks));

    // Registers
    reg_read_word(4'd1, status);
    reg_read_word(4'd2, value);
    cycles_max = int'(value);
    reg_read_word(4'd3, value);
    cycles_max += 256 * int'(value);
    $display("STATUS %b, CYCLES %0d, largest block %0d cycles", status[3:0], cycles_max, largest_cycles);
    $display("longest run of weight words on consecutive cycles: %0d", longest_run);
    if (engine_order) begin
      $display("largest wait beyond the bound: word sent %0d, W group written %0d, B group written %0d cycles",
               worst_send, worst_w_write, worst_b_write);
      if (early_b_margin < (1 << 30))
        $display("B words of early sets done at least %0d cycles before their burst start", early_b_margin);
      if (w_written.size() != 128 * burst_seen.size() || b_written.size() != 64 * burst_seen.size())
        fail($sformatf("%0d W and %0d B groups written for %0d bursts", w_written.size(), b_written.size(), burst_seen.size()));
    end
    if (full_load_cycles != 0)
      $display("largest block with all 192 weight groups written during it: %0d cycles", full_load_cycles);
    if (coincidences != 1)
      fail($sformatf("%0d clearing writes met their event, expected 1", coincidences));
    if (!dropping && scenario != "overrun" && cycles_max != largest_since_clear)
      fail($sformatf("CYCLES %0d after a clear in the last block's finish, expected %0d", cycles_max, largest_since_clear));
    if (scenario == "load" && longest_run < 512)
      fail("the weight port never took 512 words on consecutive cycles");
    if (scenario == "load" && (full_load_cycles == 0 || full_load_cycles > 2304))
      fail("no block of at most 2,304 cycles with all 192 weight groups written during it");
    reg_read_word(4'd4, drops);
    if (drops != (scenario == "deadline" ? closings : (dropping ? 1 : 0)))
      fail($sformatf("DROPS %0d", drops));
    reg_read_word(4'd6, overruns);
    if (int'(overruns) != (cut_closings > 255 ? 255 : cut_closings))
      fail($sformatf("OVERRUNS %0d after %0d readouts closed early", overruns, cut_closings));
    reg_read_word(4'd7, blocks_done);
    $display("BLOCKS %0d, DROPS %0d, OVERRUNS %0d, %0d pairs with sym_last", blocks_done, drops, overruns, last_pairs);
    if (8'(blocks_done + drops) != 8'(last_pairs))
      fail($sformatf("BLOCKS %0d plus DROPS %0d against %0d pairs with sym_last", blocks_done, drops, last_pairs));
    if (status[0] != (cut_closings != 0) || status[1] != (dropping || closings > cut_closings) || !status[3])
      fail($sformatf("STATUS %b", status));
    if (scenario == "overrun" && closings != 1)
      fail($sformatf("%0d closing pairs", closings));
    if (scenario == "outage")
      outage_check();
    if (scenario == "paced")
      paced_check();
    if (scenario == "deadline")
      deadline_check();
    reg_write_word(4'd3, 8'd0);
    reg_read_word(4'd2, value);
    if (value != 0)
      fail("CYCLES_LO not cleared");
    reg_read_word(4'd0, value);
    if (value != blocks[vector_of(run_blocks - 1)][7:0])
      fail($sformatf("AMPL %h", value));

    // Clock gates
    $display("clock gates: datapath stopped %0d of %0d edges (%.1f%%), crossbar %0d (%.1f%%), datapath from the first marker to the last finish %0d of %0d (%.1f%%)",
             datapath_stops, gate_cycles, 100.0 * datapath_stops / gate_cycles,
             crossbar_stops, 100.0 * crossbar_stops / gate_cycles,
             run_stops, run_cycles, 100.0 * run_stops / (run_cycles > 0 ? run_cycles : 1));
    $display("markers: %0d in the first cycle after the datapath gate closed, %0d within eight, %0d later; %0d drops while it was closed",
             markers_first_closed, markers_soon, markers_closed, drops_closed);
    if (datapath_stops == 0 || crossbar_stops == 0)
      fail("a clock gate never stopped its clock");
    if (scenario == "drain" && (markers_first_closed == 0 || markers_soon == 0 || markers_closed == 0))
      fail("the drain scenario missed a marker position");
    if (dropping && drops_closed == 0)
      fail("no drop while the datapath gate was closed");
    if (scenario == "clear" && gap_clears < BLOCKS - 1)
      fail($sformatf("%0d clears while the datapath gate was closed", gap_clears));

    $display("%0d pairs checked, %0d errors", received, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
