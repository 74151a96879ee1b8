// Top-level bench: a fired pass-through set cut by DISARM, an early ce_last or a missing ce_last
`timescale 1ns/1ps

module cut_passthrough_tb;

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

  cut_symbol_sink symbols (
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
    limit = 60000;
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

  // Scenario from the reference model: partition 0 at blocks 2, 4 and 9, partition 1 at block 2.
  // The set of the burst at block 4 (set 2) is the one cut, and that at block 9 (set 3) is the
  // partition's next burst.
  localparam string FOLDER = "tests/cases/cut_passthrough";
  localparam int CUT_PART = 0;
  localparam int CUT_SET = 2;
  localparam int CUT_BLOCK = 4;
  localparam int NEXT_SET = 3;
  localparam int NEXT_BLOCK = 9;
  localparam int PLAN_ENTRIES = 5;

  logic [15:0] params [0:18];
  logic [31:0] plan [0:PLAN_ENTRIES-1];
  logic [19:0] records [0:PLAN_ENTRIES-1];
  int          scenario_blocks;

  task automatic load_scenario();
    $readmemh({FOLDER, "/params.hex"}, params);
    $readmemh({FOLDER, "/plan.hex"}, plan);
    $readmemh({FOLDER, "/entries.hex"}, records);
    scenario_blocks = int'(params[0]);
    if (params[1] != 16'(PLAN_ENTRIES) || params[2] != 16'(PLAN_ENTRIES))
      fail($sformatf("%s/params.hex: %0d plan entries and %0d sets, expected %0d", FOLDER, params[1], params[2], PLAN_ENTRIES));
    if (plan[CUT_SET] != {8'(CUT_PART), 16'(CUT_BLOCK), 8'h00} || plan[NEXT_SET] != {8'(CUT_PART), 16'(NEXT_BLOCK), 8'h00}
        || records[CUT_SET] != {4'd1, 16'(CUT_BLOCK)} || records[NEXT_SET] != {4'd1, 16'(NEXT_BLOCK)})
      fail($sformatf("%s: entries %0d and %0d are 0x%08h and 0x%08h, not partition %0d at blocks %0d and %0d", FOLDER,
                     CUT_SET, NEXT_SET, plan[CUT_SET], plan[NEXT_SET], CUT_PART, CUT_BLOCK, NEXT_BLOCK));
    samples.load(FOLDER, scenario_blocks);
    estimates.load(FOLDER, PLAN_ENTRIES);
    for (int b = 0; b < 4; b++)
      symbols.load(FOLDER, b, int'(params[11 + b]), params[15 + b] == 16'hFFFF ? -1 : int'(params[15 + b]));
  endtask

  // Registers and plan
  task automatic configure();
    for (int p = 0; p < 4; p++) begin
      axi.write(ADDR_NOISE + 12'(4 * p), 32'(params[3 + p]));
      axi.write(part_address(p, PART_AMPL), 32'(params[7 + p]));
    end
  endtask

  // Model entries first to last into PLAN[at] on
  task automatic write_plan(input int first, input int last, input int at);
    for (int k = first; k <= last; k++) begin
      axi.write(ADDR_PLAN + 12'(4 * (at + k - first)), plan[k]);
      axi.read_expect(ADDR_PLAN + 12'(4 * (at + k - first)), plan[k], '1, $sformatf("PLAN[%0d]", at + k - first));
    end
  endtask

  // ce_ready stays low from DISARM to the next ARM
  bit disarmed;

  initial
    disarmed = 1'b0;

  always @(negedge clk)
    if (monitors_on && disarmed && ce_ready)
      fail("ce_ready high after DISARM");

  task automatic arm();
    axi.write(ADDR_CTRL, 32'h1);
    disarmed = 1'b0;
    axi.read_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.armed after ARM");
  endtask

  // Entries taken of the cut set, which follows CUT_SET whole sets, and the cycle of its first
  int     transfers;
  int     cut_length;
  int     cut_entries;
  longint cut_first_cycle;

  initial begin
    transfers = 0;
    cut_entries = 0;
    cut_first_cycle = 0;
  end

  always @(posedge clk)
    if (ce_valid && ce_ready) begin
      if (transfers == CUT_SET * SET_ENTRIES)
        cut_first_cycle = cycle;
      if (transfers >= CUT_SET * SET_ENTRIES && transfers < CUT_SET * SET_ENTRIES + cut_length)
        cut_entries++;
      transfers++;
    end

  task automatic wait_for_sample(input int block, input int index);
    while (samples.sent() < block * BLOCK_SAMPLES + index)
      wait_cycles(1);
  endtask

  task automatic read_lead(output int lead);
    logic [31:0] data;
    axi.read(ADDR_WLAST01, data);
    lead = int'(data[11:0]);
  endtask

  // Outcome of the cut as STATUS and SETS show it, then the sticky bits cleared
  task automatic check_cut(input logic [31:0] status, input int whole_low, input int whole_high, input int discarded,
                           input int lead_before);
    logic [31:0] data;
    int          lead;
    axi.read_expect(ADDR_STATUS, status, '1, "STATUS after the cut");
    axi.read(ADDR_SETS, data);
    if (int'(data[15:8]) != discarded || int'(data[7:0]) < whole_low || int'(data[7:0]) > whole_high || data[31:16] != 0)
      fail($sformatf("SETS 0x%08h after the cut, expected %0d discarded and %0d to %0d taken whole", data, discarded,
                     whole_low, whole_high));

    // The completion sends W word 511, so the lead of the cut burst replaces the last one
    read_lead(lead);
    note($sformatf("weight lead of partition %0d: %0d cycles for the burst at block 2, %0d for the cut burst",
                   CUT_PART, lead_before, lead));
    if (lead == lead_before || lead <= 3)
      fail($sformatf("WLAST01 reads a lead of %0d after the cut, %0d before it, so the cut burst's last W word never came",
                     lead, lead_before));

    axi.write(ADDR_STATUS, 32'h0000_0F0E);
    axi.read_expect(ADDR_STATUS, status & 32'h1, '1, "STATUS after clearing the sticky bits");
  endtask

  // Partition registers at the end
  task automatic check_partitions();
    logic [31:0] status;
    logic [31:0] blocks;
    logic [31:0] drops;
    logic [31:0] waits;
    for (int p = 0; p < 2; p++) begin
      axi.read(part_address(p, PART_STATUS), status);
      axi.read(part_address(p, PART_DROPS), drops);
      axi.read(part_address(p, PART_BLOCKS), blocks);
      axi.read(part_address(p, PART_WAITS), waits);
      if (status[3] != 1'b1 || status[1:0] != 2'b00 || drops != 0)
        fail($sformatf("partition %0d: STATUS 0x%08h and DROPS %0d, expected active, no overrun and no drop", p, status, drops));
      if (8'(blocks + drops) != 8'(symbols.last_pairs[p]))
        fail($sformatf("partition %0d: BLOCKS %0d and DROPS %0d, but %0d pairs came with so_last", p, blocks, drops,
                       symbols.last_pairs[p]));
      axi.read_expect(part_address(p, PART_OVERRUNS), 32'h0, '1, $sformatf("partition %0d: OVERRUNS", p));
      if (p == CUT_PART && waits != 0)
        fail($sformatf("partition %0d: %0d blocks waited for weights from block %0d on", p, waits, NEXT_BLOCK - 1));
      else if (waits != 0)
        note($sformatf("partition %0d: %0d blocks waited for weights", p, waits));
    end
  endtask

  task automatic finish_streams();
    longint deadline;
    int     quiet;
    deadline = cycle + longint'((scenario_blocks + 3) * BLOCK_CYCLES);
    while (!(symbols.all_received() && samples.finished()) && cycle < deadline)
      wait_cycles(16);
    if (!symbols.all_received())
      fail($sformatf("%0d expected pairs missing", symbols.pairs_missing()));
    quiet = 0;
    while (quiet < 600 && cycle < deadline + 3 * BLOCK_CYCLES) begin
      wait_cycles(1);
      quiet = so_valid ? 0 : quiet + 1;
    end
    if (quiet < 600)
      fail("so_valid did not stay low after the streams ended");
    note($sformatf("pairs of the cut burst checked for framing: %0d; of the model's pairs, %0d and %0d differ in sub-bands 0 and 1",
                   symbols.loose_pairs[CUT_PART], symbols.mismatches[0], symbols.mismatches[1]));
  endtask

  // Runs
  string  cut;
  int     cut_entry;
  int     lead_before;
  longint disarm_cycle;

  initial begin
    cut = "disarm";
    void'($value$plusargs("cut=%s", cut));
    cut_entry = 100;
    void'($value$plusargs("cut_entry=%d", cut_entry));
    cut_length = cut == "early_last" ? cut_entry + 1 : cut == "no_last" ? 2 * SET_ENTRIES : SET_ENTRIES;
    $display("run cut=%s, cut at entry %0d, clock period %0.3f ns", cut, cut_entry, period_ns);

    power_up_reset();
    load_scenario();
    configure();
    // With DISARM the plan ends at the cut set, and the rest follows the second ARM
    if (cut == "disarm") begin
      write_plan(0, CUT_SET, 0);
      write_plan(PLAN_ENTRIES - 1, PLAN_ENTRIES - 1, CUT_SET + 1);
    end
    else
      write_plan(0, PLAN_ENTRIES - 1, 0);
    arm();

    // The cut burst's blocks, up to the next burst, have weights that the specification leaves
    // open, unless no word of the set was sent before the cut
    symbols.loose_band = CUT_PART;
    symbols.loose_first = CUT_BLOCK;
    symbols.loose_last = NEXT_BLOCK - 1;
    symbols.loose_zero = cut == "early_last" && cut_entry == 0;
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 16;
    estimates.gap_percent = 10;
    samples.start(37, 1'b0);
    estimates.offer(0, CUT_SET);

    wait_for_sample(3, 200);
    read_lead(lead_before);

    // Cut set offered after its burst has fired, so that it passes through
    wait_for_sample(CUT_BLOCK, 4);
    if (!estimates.idle())
      fail($sformatf("the sets ahead of the cut one were not taken by block %0d", CUT_BLOCK));
    case (cut)
      "disarm": begin
        estimates.offer(CUT_SET, CUT_SET + 1);
        while (cut_entries < cut_entry)
          wait_cycles(1);
        axi.write(ADDR_CTRL, 32'h2);
        disarm_cycle = cycle;
        disarmed = 1'b1;
        estimates.withdraw();
        note($sformatf("DISARM written %0d cycles after the marker of block %0d, with %0d entries of the set taken",
                       disarm_cycle - samples.block_start_cycle[CUT_BLOCK], CUT_BLOCK, cut_entries));
      end
      "early_last": begin
        estimates.short_set = CUT_SET;
        estimates.short_entry = cut_entry;
        estimates.offer(CUT_SET, PLAN_ENTRIES);
      end
      "no_last": begin
        estimates.long_set = CUT_SET;
        estimates.long_extra = SET_ENTRIES;
        estimates.offer(CUT_SET, PLAN_ENTRIES);
      end
      default: fail($sformatf("no cut named %s", cut));
    endcase

    wait_for_sample(CUT_BLOCK + 2, 0);
    note($sformatf("cut set: first entry taken %0d cycles after the marker of block %0d, %0d entries taken",
                   cut_first_cycle - samples.block_start_cycle[CUT_BLOCK], CUT_BLOCK, cut_entries));
    if (cut_first_cycle <= samples.block_start_cycle[CUT_BLOCK] + 4)
      fail("the cut set's first entry was taken before its burst started, so it did not pass through");
    if (cut == "disarm" && cut_entries >= SET_ENTRIES)
      fail("the cut set was taken whole before the DISARM took effect");

    // Zero completion, counted as discarded; framing errors flag ce_framing_error
    if (cut == "disarm") begin
      check_cut(32'h0000_0100 << CUT_PART, CUT_SET, CUT_SET, 1, lead_before);

      // ARM again after three block periods, with the rest of the plan
      while (cycle < disarm_cycle + 3 * BLOCK_CYCLES + 64)
        wait_cycles(1);
      write_plan(NEXT_SET, PLAN_ENTRIES - 1, 0);
      arm();
      estimates.offer(NEXT_SET, PLAN_ENTRIES);
    end
    else
      check_cut((32'h0000_0100 << CUT_PART) | 32'h9, CUT_SET, PLAN_ENTRIES - 1, 1, lead_before);

    // The next burst: its set whole, no wait, symbols as the model's
    wait_for_sample(NEXT_BLOCK - 1, 128);
    axi.write(part_address(CUT_PART, PART_WAITS), 32'h0);
    finish_streams();
    axi.read_expect(ADDR_STATUS, 32'h1, '1, "STATUS at the end (armed, no zero weights)");
    if (cut == "disarm")
      axi.read_expect(ADDR_SETS, 32'(PLAN_ENTRIES - NEXT_SET), '1, "SETS at the end, counted from the second ARM");
    else
      axi.read_expect(ADDR_SETS, {16'd0, 8'd1, 8'(PLAN_ENTRIES - 1)}, '1, "SETS at the end");
    check_partitions();
    finish_run();
  end

endmodule
