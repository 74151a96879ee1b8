// Top-level bench: a so_ready stall of two to five block periods in the ordinary frame
`timescale 1ns/1ps

module symbol_outage_tb;

  import mud_tb_pkg::*;

  // Clock
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 8.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The bench works on the falling edge, as the top-level testbench does
  always @(posedge clk)
    cycle++;

  // Ports
  logic             rst_n;
  logic             s_axi_aresetn;
  logic [3:0][11:0] sample_i;
  logic [3:0][11:0] sample_q;
  logic [3:0]       sample_valid;
  logic [3:0]       sample_block;
  logic [63:0]      ce_data;
  logic             ce_last;
  logic             ce_valid;
  logic             ce_ready;
  logic [47:0]      so_data;
  logic [1:0]       so_band;
  logic             so_last;
  logic             so_valid;
  logic             so_ready;
  logic [11:0]      s_axi_awaddr;
  logic             s_axi_awvalid;
  logic             s_axi_awready;
  logic [31:0]      s_axi_wdata;
  logic [3:0]       s_axi_wstrb;
  logic             s_axi_wvalid;
  logic             s_axi_wready;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_bvalid;
  logic             s_axi_bready;
  logic [11:0]      s_axi_araddr;
  logic             s_axi_arvalid;
  logic             s_axi_arready;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;
  logic             s_axi_rvalid;
  logic             s_axi_rready;
  logic             s_axi_phase;
  logic             test_mode;
  logic             scan_en;
  logic [15:0]      scan_in;
  logic [15:0]      scan_out;

  reacher_mud dut (
    .sb0_i         (sample_i[0]),
    .sb0_q         (sample_q[0]),
    .sb0_valid     (sample_valid[0]),
    .sb0_block     (sample_block[0]),
    .sb1_i         (sample_i[1]),
    .sb1_q         (sample_q[1]),
    .sb1_valid     (sample_valid[1]),
    .sb1_block     (sample_block[1]),
    .sb2_i         (sample_i[2]),
    .sb2_q         (sample_q[2]),
    .sb2_valid     (sample_valid[2]),
    .sb2_block     (sample_block[2]),
    .sb3_i         (sample_i[3]),
    .sb3_q         (sample_q[3]),
    .sb3_valid     (sample_valid[3]),
    .sb3_block     (sample_block[3]),
    .ce_data       (ce_data),
    .ce_last       (ce_last),
    .ce_valid      (ce_valid),
    .ce_ready      (ce_ready),
    .clk           (clk),
    .rst_n         (rst_n),
    .so_data       (so_data),
    .so_band       (so_band),
    .so_last       (so_last),
    .so_valid      (so_valid),
    .so_ready      (so_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_phase   (s_axi_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Agents
  mud_tb_axi_master axi (
    .clk     (clk),
    .aresetn (s_axi_aresetn),
    .phase   (s_axi_phase),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  mud_tb_sample_source samples (
    .clk          (clk),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .sample_block (sample_block)
  );

  mud_tb_estimate_source estimates (
    .clk      (clk),
    .ce_data  (ce_data),
    .ce_last  (ce_last),
    .ce_valid (ce_valid),
    .ce_ready (ce_ready)
  );

  bit monitors_on;

  outage_symbol_sink symbols (
    .clk      (clk),
    .in_reset (!monitors_on),
    .so_data  (so_data),
    .so_band  (so_band),
    .so_last  (so_last),
    .so_valid (so_valid),
    .so_ready (so_ready)
  );

  // Pins
  initial begin
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    monitors_on = 1'b0;
  end

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_for_edge(input longint number);
    while (cycle + 1 < number)
      wait_cycles(1);
  endtask

  // Both pins start high and fall, so that every reset in the design sees an edge
  task automatic power_up_reset();
    monitors_on = 1'b0;
    wait_cycles(8);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(24);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(14);
    monitors_on = 1'b1;
  endtask

  // Watchdog
  initial begin
    longint limit;
    limit = 110000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: the run did not end in %0d cycles", limit));
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // The ordinary frame from the reference model's four_on_one_marker scenario: its entries at
  // blocks 2 and 4 and its parked entry at block 0x4000. The set of the file's first entry at
  // block 6 stands in for the parked entry's set, which is never used.
  localparam string FOLDER = "tests/cases/four_on_one_marker";
  localparam int FILE_BLOCKS = 9;
  localparam int FILE_ENTRIES = 13;
  localparam int FRAME_ENTRIES = 8;
  localparam int PARKED_ENTRY = 12;
  localparam int FRAME_SETS = FRAME_ENTRIES + 1;
  localparam int FIRST_BLOCK = 2;
  localparam int RUN_BLOCKS = 16;
  localparam int LEAD = 37;

  // Blocks 2 to 5 take the weights of the bursts at blocks 2 and 4, as in the model, so their
  // pairs are the model's
  localparam int MODEL_BLOCKS = 4;
  localparam int MODEL_DEPTH = 1024;

  // Stall and the outcome's rules (Reacher-MUD interface, Soft-symbol output)
  localparam int STALL_BLOCK = 5;
  localparam int WINDOW_START = 1964;
  localparam int READ_DELAY = 200;

  logic [15:0] params [0:18];
  logic [31:0] plan [0:FILE_ENTRIES-1];
  logic [19:0] records [0:FILE_ENTRIES-1];
  logic [48:0] model_pairs [0:4*MODEL_DEPTH-1];

  task automatic load_frame();
    $readmemh({FOLDER, "/params.hex"}, params);
    $readmemh({FOLDER, "/plan.hex"}, plan);
    $readmemh({FOLDER, "/entries.hex"}, records);
    if (params[0] != 16'(FILE_BLOCKS) || params[1] != 16'(FILE_ENTRIES))
      fail($sformatf("%s/params.hex: %0d blocks and %0d plan entries, expected %0d and %0d", FOLDER, params[0], params[1],
                     FILE_BLOCKS, FILE_ENTRIES));
    for (int k = 0; k < FRAME_ENTRIES; k++)
      if (plan[k][23:0] != 24'((k < 4 ? 2 : 4) * BLOCK_SAMPLES) || records[k] != {4'd1, 16'(k < 4 ? 2 : 4)})
        fail($sformatf("%s: entry %0d is 0x%08h with outcome 0x%05h, not a burst at block %0d", FOLDER, k, plan[k],
                       records[k], k < 4 ? 2 : 4));
    if (plan[PARKED_ENTRY] != 32'h0440_0000 || records[PARKED_ENTRY][19:16] != 4'd4)
      fail($sformatf("%s: entry %0d is 0x%08h, not the parked entry at block 0x4000", FOLDER, PARKED_ENTRY, plan[PARKED_ENTRY]));
    for (int b = 0; b < 4; b++) begin
      if (params[11 + b] < 16'(MODEL_BLOCKS * BLOCK_PAIRS) || params[15 + b] != 16'(FIRST_BLOCK))
        fail($sformatf("%s: sub-band %0d has %0d pairs from block %0d", FOLDER, b, params[11 + b], params[15 + b]));
      $readmemh($sformatf("%s/expect%0d.hex", FOLDER, b), model_pairs, b * MODEL_DEPTH, b * MODEL_DEPTH + int'(params[11 + b]) - 1);
    end

    // Blocks 9 to 15 repeat blocks 2 to 8 with I and Q swapped, so that no two blocks of a
    // sub-band are alike
    samples.load(FOLDER, FILE_BLOCKS);
    for (int n = FILE_BLOCKS * BLOCK_SAMPLES; n < RUN_BLOCKS * BLOCK_SAMPLES; n++) begin
      samples.band0[n] = swapped(samples.band0[n - 7 * BLOCK_SAMPLES]);
      samples.band1[n] = swapped(samples.band1[n - 7 * BLOCK_SAMPLES]);
      samples.band2[n] = swapped(samples.band2[n - 7 * BLOCK_SAMPLES]);
      samples.band3[n] = swapped(samples.band3[n - 7 * BLOCK_SAMPLES]);
    end
    samples.sample_count = RUN_BLOCKS * BLOCK_SAMPLES;
    estimates.load(FOLDER, FRAME_SETS);
    symbols.first_block = FIRST_BLOCK;
  endtask

  function automatic logic [24:0] swapped(logic [24:0] word);
    return {word[24], word[11:0], word[23:12]};
  endfunction

  // Registers and plan
  task automatic configure();
    for (int p = 0; p < 4; p++) begin
      axi.write(ADDR_NOISE + 12'(4 * p), 32'(params[3 + p]));
      axi.write(part_address(p, PART_AMPL), 32'(params[7 + p]));
    end
    for (int k = 0; k < FRAME_ENTRIES; k++)
      axi.write(ADDR_PLAN + 12'(4 * k), plan[k]);
    axi.write(ADDR_PLAN + 12'(4 * FRAME_ENTRIES), plan[PARKED_ENTRY]);
    for (int k = 0; k < FRAME_ENTRIES; k++)
      axi.read_expect(ADDR_PLAN + 12'(4 * k), plan[k], '1, $sformatf("PLAN[%0d]", k));
    axi.read_expect(ADDR_PLAN + 12'(4 * FRAME_ENTRIES), plan[PARKED_ENTRY], '1, $sformatf("PLAN[%0d]", FRAME_ENTRIES));
    axi.write(ADDR_CTRL, 32'h1);
    axi.read_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.armed after ARM");
  endtask

  // Marker of block b at the top's pins, as an edge number
  longint first_marker;

  function automatic longint marker(int block);
    return first_marker + longint'(block) * BLOCK_CYCLES;
  endfunction

  // Partition registers against the pairs seen so far
  task automatic check_counts(input string when);
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] waits;
    logic [31:0] overruns;
    logic [31:0] blocks;
    int          closes;
    for (int p = 0; p < 4; p++) begin
      closes = symbols.last_pairs[p];
      axi.read(part_address(p, PART_STATUS), status);
      axi.read(part_address(p, PART_DROPS), drops);
      axi.read(part_address(p, PART_WAITS), waits);
      axi.read(part_address(p, PART_OVERRUNS), overruns);
      axi.read(part_address(p, PART_BLOCKS), blocks);
      note($sformatf("%s, partition %0d: BLOCKS %0d, DROPS %0d, OVERRUNS %0d, STATUS 0x%0h; %0d pairs with so_last, %0d blocks closed by a zero pair",
                     when, p, blocks, drops, overruns, status, closes, symbols.blocks_cut[p]));
      if (symbols.last_pairs[p] != closes)
        fail($sformatf("%s, sub-band %0d: a pair with so_last came while the registers were read", when, p));
      if (drops != 0)
        fail($sformatf("%s, partition %0d: DROPS %0d, expected 0", when, p, drops));
      if (waits != 0)
        fail($sformatf("%s, partition %0d: WAITS %0d in the ordinary frame", when, p, waits));
      if (blocks[31:8] != 0 || 8'(blocks + drops) != 8'(closes))
        fail($sformatf("%s, partition %0d: BLOCKS %0d and DROPS %0d, but %0d pairs came with so_last", when, p, blocks, drops,
                       closes));
      if (overruns != 32'(symbols.blocks_cut[p] > 255 ? 255 : symbols.blocks_cut[p]))
        fail($sformatf("%s, partition %0d: OVERRUNS %0d, but %0d blocks were closed by a zero pair", when, p, overruns,
                       symbols.blocks_cut[p]));
      if (status != {28'd0, 1'b1, waits != 0, drops != 0, symbols.blocks_cut[p] != 0})
        fail($sformatf("%s, partition %0d: STATUS 0x%08h, expected active, overrun %0b and dropped %0b", when, p, status,
                       symbols.blocks_cut[p] != 0, drops != 0));
    end
  endtask

  // One pass of the frame from reset; with a stall, the registers are read two block periods
  // after it and every block is held to the recorded pass
  longint stall_from;
  longint stall_to;
  int     stall_cycles;
  int     stall_offset;

  task automatic play(input bit with_stall);
    longint deadline;
    longint read_edge;
    int     read_block;
    int     quiet;

    power_up_reset();
    configure();
    symbols.restart(!with_stall);
    estimates.gap_percent = 0;
    estimates.long_gap_cycles = 0;
    estimates.entry_spacing = 0;

    // Sets two block periods ahead of their bursts, the parked entry's with those of block 4
    first_marker = cycle + 2 + longint'(LEAD * SAMPLE_SPACING);
    for (int k = 0; k < FRAME_SETS; k++)
      estimates.release_cycle[k] = marker(k < 4 ? 0 : k < 8 ? 2 : 4);
    estimates.offer(0, FRAME_SETS);
    samples.start_at(cycle + 1, LEAD, 1'b0);

    if (with_stall) begin
      wait_for_edge(marker(STALL_BLOCK) + 1);
      if (samples.block_start_cycle[STALL_BLOCK] != marker(STALL_BLOCK))
        fail($sformatf("block %0d started at edge %0d, not %0d", STALL_BLOCK, samples.block_start_cycle[STALL_BLOCK],
                       marker(STALL_BLOCK)));
      stall_from = marker(STALL_BLOCK) + longint'(stall_offset);
      stall_to = stall_from + longint'(stall_cycles);
      symbols.stall_from = stall_from;
      symbols.stall_to = stall_to;
      read_block = int'((stall_to + 2 * BLOCK_CYCLES - first_marker + BLOCK_CYCLES - 1) / BLOCK_CYCLES);
      read_edge = marker(read_block) + READ_DELAY;
      note($sformatf("so_ready low from %0d cycles after the marker of block %0d for %0d cycles (%0.2f block periods), up to %0d cycles after the marker of block %0d; registers read %0d cycles after the marker of block %0d",
                     stall_offset, STALL_BLOCK, stall_cycles, real'(stall_cycles) / BLOCK_CYCLES,
                     (stall_to - first_marker) % BLOCK_CYCLES, (stall_to - first_marker) / BLOCK_CYCLES, READ_DELAY, read_block));
      if (read_block >= RUN_BLOCKS - 1)
        fail($sformatf("the registers would be read in block %0d, after the streams' last full block", read_block));
      wait_for_edge(read_edge);
      check_counts("two block periods after the stall");
    end

    // End of the streams, then a quiet output
    deadline = marker(RUN_BLOCKS + 3);
    while (!samples.finished() && cycle < deadline)
      wait_cycles(16);
    quiet = 0;
    while (quiet < 600 && cycle < deadline) begin
      wait_cycles(1);
      quiet = so_valid ? 0 : quiet + 1;
    end
    if (quiet < 600)
      fail("so_valid did not stay low after the streams ended");
    for (int b = 0; b < RUN_BLOCKS; b++)
      if (samples.block_start_cycle[b] != marker(b))
        fail($sformatf("block %0d started at edge %0d, not %0d", b, samples.block_start_cycle[b], marker(b)));
    if (estimates.sets_taken != FRAME_SETS)
      fail($sformatf("%0d of the frame's %0d sets taken", estimates.sets_taken, FRAME_SETS));
    check_counts(with_stall ? "end of the stalled pass" : "end of the recorded pass");
  endtask

  // The recorded pass against the model, where the model's weights hold. It must reach block
  // N-3, the last that is read out while the streams run.
  task automatic check_reference();
    int          differ;
    logic [48:0] want;
    for (int b = 0; b < 4; b++) begin
      differ = 0;
      if (symbols.reference_blocks[b] < RUN_BLOCKS - 2 - FIRST_BLOCK)
        fail($sformatf("recorded pass, sub-band %0d: %0d blocks, expected blocks %0d to %0d at least", b,
                       symbols.reference_blocks[b], FIRST_BLOCK, RUN_BLOCKS - 3));
      for (int j = 0; j < MODEL_BLOCKS && j < symbols.reference_blocks[b]; j++)
        for (int n = 0; n < BLOCK_PAIRS; n++) begin
          want = model_pairs[b * MODEL_DEPTH + j * BLOCK_PAIRS + n];
          if (want[48] != (n == BLOCK_PAIRS - 1) || symbols.reference_pair(b, j, n) != want[47:0]) begin
            differ++;
            if (differ <= 2)
              fail($sformatf("recorded pass, sub-band %0d block %0d pair %0d: got 0x%012h, the model gives 0x%012h (last %0b)",
                             b, FIRST_BLOCK + j, n, symbols.reference_pair(b, j, n), want[47:0], want[48]));
            else
              errors++;
          end
        end
      note($sformatf("recorded pass, sub-band %0d: %0d blocks, blocks %0d to %0d against the model, %0d pairs differ", b,
                     symbols.reference_blocks[b], FIRST_BLOCK, FIRST_BLOCK + MODEL_BLOCKS - 1, differ));
    end
  endtask

  // Blocks of the stalled pass. A block whose window (from cycle 1,964 after the marker that
  // follows its last sample up to its pair with so_last) saw at most 350 cycles of so_ready low
  // is whole, provided so_ready kept the allowance of the block before it on that sub-band, cut
  // or not. After a block whose allowance was broken, the partition first sends what it still
  // holds of the earlier blocks, so the block read next may be cut as well. A cut block closes
  // only after its buffer's refill has begun, two markers on.
  task automatic check_blocks();
    int     block;
    int     whole;
    bit     allowance_holds;
    longint window_from;
    longint window_to;
    longint low;
    string  line;
    for (int b = 0; b < 4; b++) begin
      if (symbols.blocks_done[b] != symbols.reference_blocks[b])
        fail($sformatf("sub-band %0d: %0d blocks ended, the recorded pass had %0d", b, symbols.blocks_done[b],
                       symbols.reference_blocks[b]));
      if (symbols.blocks_cut[b] < 2)
        fail($sformatf("sub-band %0d: %0d blocks closed by a zero pair, expected blocks %0d and %0d at least", b,
                       symbols.blocks_cut[b], STALL_BLOCK - 1, STALL_BLOCK));
      whole = 0;
      line = "";
      allowance_holds = 1'b1;
      for (int j = 0; j < symbols.blocks_done[b] && j < RUN_BLOCKS; j++) begin
        block = FIRST_BLOCK + j;
        if (symbols.block_cut[b][j])
          line = {line, $sformatf(" %0d:%0d", block, symbols.block_pairs[b][j])};
        else
          whole += int'(symbols.block_pairs[b][j] == BLOCK_PAIRS);
        if (block + 1 >= RUN_BLOCKS)
          continue;
        window_from = marker(block + 1) + WINDOW_START;
        window_to = symbols.last_pair_edge[b][j] + 1;
        low = (window_to < stall_to ? window_to : stall_to) - (window_from > stall_from ? window_from : stall_from);
        if (low < 0)
          low = 0;
        if (symbols.block_cut[b][j] && low <= STALL_ALLOWANCE) begin
          if (allowance_holds)
            fail($sformatf("sub-band %0d block %0d: closed after %0d pairs, with so_ready low for only %0d cycles of its window",
                           b, block, symbols.block_pairs[b][j], low));
          else
            note($sformatf("sub-band %0d block %0d: closed after %0d pairs with so_ready low for %0d cycles of its window, after a block whose allowance was broken",
                           b, block, symbols.block_pairs[b][j], low));
        end
        allowance_holds = low <= STALL_ALLOWANCE;
        if (symbols.block_cut[b][j] && block + 2 < RUN_BLOCKS && symbols.last_pair_edge[b][j] < marker(block + 2))
          fail($sformatf("sub-band %0d block %0d: closed by a zero pair at edge %0d, before its buffer's refill began at %0d",
                         b, block, symbols.last_pair_edge[b][j], marker(block + 2)));
      end
      note($sformatf("stalled pass, sub-band %0d: %0d blocks whole, closed early (block:pairs)%s", b, whole, line));
      if (symbols.blocks_lost[b] != 0 || symbols.blocks_failed[b] != 0 || symbols.extra_pairs[b] != 0)
        note($sformatf("stalled pass, sub-band %0d: %0d blocks lost, %0d blocks with wrong pairs, %0d pairs beyond the recorded blocks",
                       b, symbols.blocks_lost[b], symbols.blocks_failed[b], symbols.extra_pairs[b]));
    end
  endtask

  // Runs. +seed=N draws the stall from the ranges checked below; +stall_cycles and +stall_offset set it.
  int seed;

  initial begin
    stall_offset = 1950;
    stall_cycles = 5005;
    if ($value$plusargs("seed=%d", seed)) begin
      stall_offset = 1900 + int'((longint'(seed) * 7919 + 13) % 101);
      stall_cycles = 4600 + int'((longint'(seed) * 104729 + 17) % 6901);
    end
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("stall_offset=%d", stall_offset));
    $display("run stall_cycles=%0d stall_offset=%0d, clock period %0.3f ns", stall_cycles, stall_offset, period_ns);
    if (stall_cycles < 4600 || stall_cycles > 11500 || stall_offset < 1900 || stall_offset > 2000)
      fail("the stall lies outside 4,600 to 11,500 cycles from 1,900 to 2,000 cycles after the marker");

    load_frame();
    play(1'b0);
    check_reference();
    play(1'b1);
    check_blocks();
    finish_run();
  end

endmodule
