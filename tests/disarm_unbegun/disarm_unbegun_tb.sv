// Top-level bench: a DISARM while the sets of two fired entries have not begun
`timescale 1ns/1ps

module disarm_unbegun_tb;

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

  mud_tb_symbol_sink symbols (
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

  // Both pins start high and fall, so that every reset in the design sees an edge
  task automatic power_up_reset();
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
    limit = 30000;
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

  // ce_ready stays low while disarmed
  bit armed;

  initial
    armed = 1'b0;

  always @(negedge clk)
    if (monitors_on && !armed && ce_ready)
      fail("ce_ready high while disarmed");

  task automatic arm();
    armed = 1'b1;
    axi.write(ADDR_CTRL, 32'h1);
    axi.read_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.armed after ARM");
  endtask

  task automatic wait_for_sample(input int block, input int index);
    while (samples.sent() < block * BLOCK_SAMPLES + index)
      wait_cycles(1);
  endtask

  // Pairs after the compared blocks of each sub-band, counted at the edge that takes them, and of
  // those the ones with nonzero data or so_last
  int taken [0:3];
  int extra_pairs [0:3];
  int extra_nonzero [0:3];
  int extra_closes [0:3];

  initial
    for (int b = 0; b < 4; b++) begin
      taken[b] = 0;
      extra_pairs[b] = 0;
      extra_nonzero[b] = 0;
      extra_closes[b] = 0;
    end

  always @(posedge clk)
    if (monitors_on && symbols.checking && so_valid && so_ready) begin
      if (taken[so_band] >= symbols.expected_count[so_band]) begin
        extra_pairs[so_band]++;
        extra_nonzero[so_band] += int'(so_data != '0);
        extra_closes[so_band] += int'(so_last);
      end
      taken[so_band]++;
    end

  // Plan of blocks 2, 4, 6 and 8, each boundary's partitions in their own order, and the parked
  // entry at block 0x4000 last. Every entry takes the model's set of its partition at its block,
  // and block 8 that of block 6, so the model's pairs hold up to block 5.
  localparam string FOLDER = "tests/cases/four_on_one_marker";
  localparam int MODEL_ENTRIES = 13;
  localparam int PLAN_ENTRIES = 17;
  localparam int PARKED = PLAN_ENTRIES - 1;

  int          order [4][4] = '{'{2, 0, 3, 1}, '{1, 3, 0, 2}, '{3, 1, 2, 0}, '{0, 2, 1, 3}};
  logic [15:0] params [0:18];
  logic [31:0] model_plan [0:MODEL_ENTRIES-1];
  logic [31:0] plan [0:PLAN_ENTRIES-1];
  int          source [0:PLAN_ENTRIES-1];

  function automatic int part_of(int index);
    return int'(plan[index][25:24]);
  endfunction

  function automatic int block_of(int index);
    return int'(plan[index][23:8]);
  endfunction

  task automatic load_scenario();
    logic [63:0] loaded [0:MODEL_ENTRIES*SET_ENTRIES-1];
    int          block;
    $readmemh({FOLDER, "/params.hex"}, params);
    $readmemh({FOLDER, "/plan.hex"}, model_plan);
    if (params[1] != 16'(MODEL_ENTRIES) || params[2] != 16'(MODEL_ENTRIES))
      fail($sformatf("%s/params.hex: %0d plan entries and %0d sets, expected %0d", FOLDER, params[1], params[2], MODEL_ENTRIES));
    samples.load(FOLDER, int'(params[0]));
    estimates.load(FOLDER, MODEL_ENTRIES);
    for (int b = 0; b < 4; b++)
      symbols.load(FOLDER, b, int'(params[11 + b]), int'(params[15 + b]));

    for (int k = 0; k < PARKED; k++) begin
      block = 2 + 2 * (k / 4);
      plan[k] = {6'd0, 2'(order[k / 4][k % 4]), 16'(block), 8'd0};
      source[k] = -1;
      for (int m = 0; m < MODEL_ENTRIES; m++)
        if (model_plan[m] == {6'd0, 2'(order[k / 4][k % 4]), 16'(block == 8 ? 6 : block), 8'd0})
          source[k] = m;
      if (source[k] < 0)
        fail($sformatf("%s: no entry of partition %0d at block %0d", FOLDER, part_of(k), block == 8 ? 6 : block));
    end
    plan[PARKED] = model_plan[MODEL_ENTRIES - 1];
    source[PARKED] = MODEL_ENTRIES - 1;
    if (plan[PARKED] != 32'h0440_0000)
      fail($sformatf("%s: last entry 0x%08h, not the parked entry at block 0x4000", FOLDER, plan[PARKED]));

    // Sets in plan order
    for (int k = 0; k < MODEL_ENTRIES * SET_ENTRIES; k++)
      loaded[k] = estimates.entries[k];
    for (int s = 0; s < PLAN_ENTRIES; s++)
      for (int k = 0; k < SET_ENTRIES; k++)
        estimates.entries[s * SET_ENTRIES + k] = loaded[(source[s] < 0 ? 0 : source[s]) * SET_ENTRIES + k];
    estimates.set_count = PLAN_ENTRIES;
  endtask

  task automatic configure();
    for (int p = 0; p < 4; p++) begin
      axi.write(ADDR_NOISE + 12'(4 * p), 32'(params[3 + p]));
      axi.write(part_address(p, PART_AMPL), 32'(params[7 + p]));
    end
    for (int k = 0; k < PLAN_ENTRIES; k++) begin
      axi.write(ADDR_PLAN + 12'(4 * k), plan[k]);
      axi.read_expect(ADDR_PLAN + 12'(4 * k), plan[k], '1, $sformatf("PLAN[%0d]", k));
    end
  endtask

  // An entry whose boundary is at most the block after the DISARM's has fired. It supplies the
  // weights of its burst, unless an earlier entry for the same partition fired on the same boundary.
  localparam int DISARM_BLOCK = 3;

  function automatic bit fired(int index);
    return index != PARKED && block_of(index) <= DISARM_BLOCK + 1;
  endfunction

  function automatic bit supplies_weights(int index);
    if (!fired(index))
      return 1'b0;
    for (int k = 0; k < index; k++)
      if (fired(k) && block_of(k) == block_of(index) && part_of(k) == part_of(index))
        return 1'b0;
    return 1'b1;
  endfunction

  // Sets at the DISARM, from the entries that the source saw taken. A set taken whole counts in
  // SETS[7:0], and in SETS[15:8] as well when its entry supplies no burst. A set not taken whole is
  // cut. It counts in SETS[15:8] when any entry of it was taken or its entry fired, and a fired
  // entry's partition gets zero words in its place. The set of an entry that did not fire, of which
  // no entry was taken, is dropped without a count.
  task automatic sets_at_disarm(output int whole, output int discarded, output logic [3:0] zero_parts);
    int left;
    whole = 0;
    discarded = 0;
    zero_parts = '0;
    left = estimates.entries_taken;
    for (int k = 0; k < PLAN_ENTRIES; k++) begin
      if (k < estimates.sets_taken) begin
        left -= SET_ENTRIES;
        whole++;
        discarded += int'(!supplies_weights(k));
      end
      else begin
        discarded += int'(left > 0 || supplies_weights(k));
        if (supplies_weights(k))
          zero_parts[part_of(k)] = 1'b1;
        left = 0;
      end
    end
  endtask

  // Set arrival times
  task automatic note_sets();
    string line;
    line = "";
    for (int k = 0; k < estimates.sets_taken; k++)
      line = {line, $sformatf(" %0.2f", real'(estimates.set_taken_cycle[k] - samples.block_start_cycle[0]) / BLOCK_CYCLES)};
    note($sformatf("%0d of %0d sets taken, at blocks%s", estimates.sets_taken, PLAN_ENTRIES, line));
  endtask

  // DISARM in block 3, once block 4's entries have fired, both halves hold its first two sets and
  // its last two sets have not begun. Those two are replaced by zero words and count as discarded
  // at the DISARM. At one entry a cycle the source offers the third set's first entry right after
  // the second set's last, and the engine takes it and holds it. At one entry every three cycles
  // ce_ready is low by then.
  localparam int DISARM_EARLIEST = 150;
  localparam int DISARM_LATEST = 2150;
  localparam int DISARM_WAIT = 6912;
  localparam int THIRD_SET = 6;

  task automatic play(input int spacing);
    int          lead;
    int          low;
    int          held;
    int          whole;
    int          discarded;
    int          fired_count;
    logic [3:0]  zero_parts;
    logic [31:0] leads_before [0:1];
    logic [31:0] leads_after [0:1];
    int          lead_before;
    int          lead_after;
    longint      first_marker;
    longint      marker;
    longint      written;
    longint      answered;
    longint      deadline;
    bit          received;

    power_up_reset();
    load_scenario();
    note($sformatf("plan of blocks 2, 4, 6 and 8, block 4's partitions in the order %0d %0d %0d %0d", order[1][0],
                   order[1][1], order[1][2], order[1][3]));
    configure();
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 16;
    for (int b = 0; b < 4; b++)
      symbols.expected_count[b] = 4 * BLOCK_PAIRS;
    estimates.entry_spacing = spacing;
    note($sformatf("estimate entries every %0d cycles", spacing));

    // Sets ready two block periods ahead of their bursts, and ARM in block 0
    lead = 37;
    first_marker = cycle + 2 + longint'(lead * SAMPLE_SPACING);
    for (int k = 0; k < PLAN_ENTRIES; k++)
      estimates.release_cycle[k] = first_marker + longint'((k == PARKED ? 8 : block_of(k)) - 2) * BLOCK_CYCLES;
    estimates.offer(0, PLAN_ENTRIES);
    samples.start_at(cycle + 1, lead, 1'b0);
    symbols.checking = 1'b1;
    wait_for_sample(0, 12);
    arm();

    // Block 3: the first two sets of block 4 whole in the halves, the other two not begun, and
    // ce_ready low for a while, so that no entry meets the DISARM
    wait_for_sample(DISARM_BLOCK, 1);
    marker = samples.block_start_cycle[DISARM_BLOCK];
    while (cycle < marker + DISARM_EARLIEST)
      wait_cycles(1);
    axi.read(ADDR_WLAST01, leads_before[0]);
    axi.read(ADDR_WLAST23, leads_before[1]);
    // The write is taken within some 40 cycles, so the wait gives up that much before the latest
    low = 0;
    while (!(estimates.sets_taken == THIRD_SET && low >= 16) && cycle < marker + DISARM_LATEST - 40) begin
      wait_cycles(1);
      low = ce_ready ? 0 : low + 1;
    end
    held = estimates.entries_taken - THIRD_SET * SET_ENTRIES;
    if (estimates.sets_taken != THIRD_SET || held != int'(spacing == 1) || low < 16)
      fail($sformatf("block 3: %0d sets and %0d more entries taken, ce_ready low for %0d cycles; expected %0d sets and %0d more",
                     estimates.sets_taken, held, low, THIRD_SET, int'(spacing == 1)));
    written = cycle;
    axi.write(ADDR_CTRL, 32'h2);
    answered = cycle;
    armed = 1'b0;
    note($sformatf("DISARM written %0d cycles after the marker of block %0d, with %0d sets and %0d more entries taken",
                   written - marker, DISARM_BLOCK, estimates.sets_taken, held));
    note_sets();

    // Expected counts, and the comparison of the cut partitions' pairs stops after block 3
    sets_at_disarm(whole, discarded, zero_parts);
    for (int b = 0; b < 4; b++)
      if (zero_parts[b])
        symbols.expected_count[b] = 2 * BLOCK_PAIRS;
    fired_count = 0;
    for (int k = 0; k < PLAN_ENTRIES; k++)
      fired_count += int'(fired(k));
    note($sformatf("expected SETS 0x%04h (%0d whole, %0d discarded) and zero words to partitions %04b",
                   {8'(discarded), 8'(whole)}, whole, discarded, zero_parts));

    // Registers three block periods after the write's response
    while (cycle < answered + DISARM_WAIT)
      wait_cycles(1);
    axi.read_expect(ADDR_SETS, {16'd0, 8'(discarded), 8'(whole)}, '1, "SETS after the DISARM");
    axi.read_expect(ADDR_STATUS, {20'd0, zero_parts, 8'd0}, '1, "STATUS after the DISARM");
    axi.read_expect(ADDR_PLAN_PTR, 32'(fired_count) << 8, 32'h0000_FF00, "PLAN_PTR after the DISARM, entries resolved");

    // Every partition got the last W word of its block 4 set, whole or zero
    axi.read(ADDR_WLAST01, leads_after[0]);
    axi.read(ADDR_WLAST23, leads_after[1]);
    for (int p = 0; p < 4; p++) begin
      lead_before = int'(leads_before[p / 2][16 * (p % 2) +: 12]);
      lead_after = int'(leads_after[p / 2][16 * (p % 2) +: 12]);
      if (lead_after == lead_before || lead_after <= 3)
        fail($sformatf("partition %0d: weight lead %0d after the DISARM, %0d before it, so its block 4 set never ended", p,
                       lead_after, lead_before));
    end

    // Pairs: the model's up to block 5 where the set was whole, and zero from block 4 on where it
    // was replaced by zero words
    deadline = samples.block_start_cycle[0] + longint'(7 * BLOCK_CYCLES + 600);
    received = 1'b0;
    while (!received && cycle < deadline) begin
      wait_cycles(16);
      received = symbols.all_received();
      for (int b = 0; b < 4; b++)
        received &= !zero_parts[b] || extra_closes[b] > 0;
    end
    if (!symbols.all_received())
      fail($sformatf("%0d expected pairs missing after the DISARM", symbols.pairs_missing()));
    for (int b = 0; b < 4; b++)
      if (zero_parts[b] && (extra_nonzero[b] > 0 || extra_closes[b] == 0))
        fail($sformatf("sub-band %0d: %0d of %0d pairs after block 3 are not zero, %0d with so_last", b, extra_nonzero[b],
                       extra_pairs[b], extra_closes[b]));
    note($sformatf("pairs after the compared blocks, zero of them: %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                   extra_pairs[0] - extra_nonzero[0], extra_pairs[0], extra_pairs[1] - extra_nonzero[1], extra_pairs[1],
                   extra_pairs[2] - extra_nonzero[2], extra_pairs[2], extra_pairs[3] - extra_nonzero[3], extra_pairs[3]));
    symbols.checking = 1'b0;
    samples.stop();
    estimates.withdraw();
  endtask

  // Runs
  int spacing;

  initial begin
    spacing = SLOWEST_ENTRY_SPACING;
    void'($value$plusargs("entry_spacing=%d", spacing));
    $display("run entry_spacing=%0d, clock period %0.3f ns", spacing, period_ns);
    play(spacing);
    finish_run();
  end

endmodule
