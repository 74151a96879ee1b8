// Reacher-MUD top-level testbench
`timescale 1ns/1ps

module reacher_mud_tb;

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

  // Rising edges so far. The bench works on the falling edge, half a cycle away from the design:
  // what it reads there is what the design shows at the next rising edge, edge number cycle + 1,
  // and what it drives there is taken at that edge.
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

  // Host side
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

  logic core_in_reset;

  mud_tb_symbol_sink symbols (
    .clk      (clk),
    .in_reset (core_in_reset),
    .so_data  (so_data),
    .so_band  (so_band),
    .so_last  (so_last),
    .so_valid (so_valid),
    .so_ready (so_ready)
  );

  // Reset windows at the pins: a domain's registers are cleared at the fifth rising edge after its
  // pin falls, or the sixth, so its ports take nothing from the seventh on; they are open again
  // by the twelfth edge after the pin rises
  localparam int CLOSE_EDGES = 7;
  localparam int OPEN_EDGES = 12;

  longint core_fall_cycle;
  longint core_rise_cycle;
  longint register_fall_cycle;
  longint register_rise_cycle;
  bit     arm_written;
  bit     monitors_on;

  initial begin
    monitors_on = 1'b0;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    register_fall_cycle = 0;
    register_rise_cycle = 0;
    arm_written = 1'b0;
  end

  // Reset pins
  task automatic set_core_reset(input bit asserted);
    rst_n = !asserted;
    if (asserted) begin
      core_fall_cycle = cycle;
      arm_written = 1'b0;
    end
    else
      core_rise_cycle = cycle;
  endtask

  task automatic set_register_reset(input bit asserted);
    s_axi_aresetn = !asserted;
    if (asserted)
      register_fall_cycle = cycle;
    else
      register_rise_cycle = cycle;
  endtask

  // Edges since a pin changed
  function automatic longint edges_since(input longint change_cycle);
    return cycle + 1 - change_cycle;
  endfunction

  function automatic bit core_closed();
    return !rst_n && edges_since(core_fall_cycle) >= CLOSE_EDGES;
  endfunction

  function automatic bit register_closed();
    return !s_axi_aresetn && edges_since(register_fall_cycle) >= CLOSE_EDGES;
  endfunction

  function automatic bit register_open();
    return s_axi_aresetn && edges_since(register_rise_cycle) > OPEN_EDGES;
  endfunction

  assign core_in_reset = !monitors_on || !rst_n || edges_since(core_rise_cycle) <= OPEN_EDGES;

  // Ports closed in reset
  always @(negedge clk) begin
    if (monitors_on && core_closed()) begin
      if (ce_ready)
        fail("ce_ready high in core reset");
      if (so_valid)
        fail("so_valid high in core reset");
    end
    if (monitors_on && rst_n && ce_ready && !arm_written)
      fail("ce_ready high while disarmed");
    if (monitors_on && register_closed()) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high in register reset");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("AXI response valid high in register reset");
      if (s_axi_phase)
        fail("s_axi_phase high in register reset");
    end
  end

  // Register clock phase
  logic        phase_before;
  logic [38:0] axi_outputs_before;
  logic [38:0] axi_outputs;
  bit          axi_seen;

  initial begin
    phase_before = 1'b0;
    axi_outputs_before = '0;
    axi_seen = 1'b0;
  end

  assign axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                        s_axi_rdata, s_axi_rresp, s_axi_rvalid};

  always @(negedge clk) begin
    if (monitors_on && register_open() && axi_seen) begin
      if (s_axi_phase == phase_before)
        fail($sformatf("s_axi_phase stayed %0b for two cycles", s_axi_phase));
      if (axi_outputs != axi_outputs_before && !phase_before)
        fail("an AXI output changed at an edge that ended a cycle with s_axi_phase low");
      if (s_axi_awready != s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ");
    end
    axi_seen = register_open();
    phase_before = s_axi_phase;
    axi_outputs_before = axi_outputs;
  end

  // Watchdog
  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 100000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: the run did not end in %0d cycles", watchdog_cycles));
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Pins
  initial begin
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // The pins start high and then fall, so that every reset in the design sees an edge whatever
  // its starting state. Nothing is judged before that.
  task automatic power_up_reset();
    wait_cycles(8);
    set_core_reset(1'b1);
    set_register_reset(1'b1);
    wait_cycles(CLOSE_EDGES);
    monitors_on = 1'b1;
    wait_cycles(16);
    set_core_reset(1'b0);
    set_register_reset(1'b0);
    wait_cycles(OPEN_EDGES + 2);
  endtask

  // Scenario from the reference model
  string       folder;
  logic [15:0] params [0:18];
  logic [31:0] plan [0:255];
  logic [19:0] records [0:255];
  int          scenario_blocks;
  int          plan_count;
  int          set_count;
  logic [15:0] noise_value [0:3];
  logic [7:0]  ampl_value [0:3];
  int          pair_count [0:3];
  int          first_block [0:3];
  int          plan_offset;
  int          rejected_count;
  int          stale_count;
  int          pending_count;

  localparam int FIRED = 1;
  localparam int STALE = 2;
  localparam int REJECTED = 3;
  localparam int PENDING = 4;

  function automatic int outcome_of(int index);
    return int'(records[index][19:16]);
  endfunction

  function automatic int start_of(int index);
    return int'(records[index][15:0]);
  endfunction

  task automatic load_scenario(input string name);
    folder = {"tests/cases/", name};
    for (int k = 0; k < 19; k++)
      params[k] = '0;
    $readmemh({folder, "/params.hex"}, params);
    scenario_blocks = int'(params[0]);
    plan_count = int'(params[1]);
    set_count = int'(params[2]);
    for (int p = 0; p < 4; p++) begin
      noise_value[p] = params[3 + p];
      ampl_value[p] = params[7 + p][7:0];
      pair_count[p] = int'(params[11 + p]);
      first_block[p] = (params[15 + p] == 16'hFFFF) ? -1 : int'(params[15 + p]);
    end
    if (scenario_blocks == 0 || plan_count == 0 || plan_count > 256 || set_count != plan_count)
      fail($sformatf("%s/params.hex: %0d blocks, %0d plan entries, %0d sets", folder, scenario_blocks, plan_count, set_count));
    $readmemh({folder, "/plan.hex"}, plan, 0, plan_count - 1);
    $readmemh({folder, "/entries.hex"}, records, 0, plan_count - 1);
    count_outcomes();
    samples.load(folder, scenario_blocks);
    estimates.load(folder, set_count);
    for (int b = 0; b < 4; b++)
      symbols.load(folder, b, pair_count[b], first_block[b]);
    note($sformatf("scenario %s: %0d blocks, %0d plan entries (%0d stale, %0d rejected), pairs %0d %0d %0d %0d",
                   name, scenario_blocks, plan_count, stale_count, rejected_count,
                   pair_count[0], pair_count[1], pair_count[2], pair_count[3]));
  endtask

  task automatic count_outcomes();
    rejected_count = 0;
    stale_count = 0;
    pending_count = 0;
    for (int k = 0; k < plan_count; k++) begin
      rejected_count += int'(outcome_of(k) == REJECTED);
      stale_count += int'(outcome_of(k) == STALE);
      pending_count += int'(outcome_of(k) == PENDING);
      if (outcome_of(k) < FIRED || outcome_of(k) > PENDING)
        fail($sformatf("%s/entries.hex: entry %0d has no outcome", folder, k));
    end
  endtask

  // Extra plan entry at index, with a copy of set source (numbered before the insertion) as its
  // estimate set. A copy gives the same weights, so the model's expected pairs still hold.
  task automatic insert_entry(input int index, input logic [31:0] entry, input int outcome, input int start,
                              input int source);
    for (int k = plan_count; k > index; k--) begin
      plan[k] = plan[k - 1];
      records[k] = records[k - 1];
    end
    plan[index] = entry;
    records[index] = {4'(outcome), 16'(start)};
    plan_count++;
    set_count++;
    estimates.insert_set(index, source);
    count_outcomes();
    note($sformatf("plan entry 0x%08h added as entry %0d of %0d, with a copy of set %0d", entry, index, plan_count, source));
  endtask

  // Plan entry for a counter that started one marker early
  function automatic logic [31:0] plan_entry(int index);
    logic [31:0] entry;
    entry = plan[index];
    entry[23:0] = entry[23:0] + 24'(plan_offset * BLOCK_SAMPLES);
    return entry;
  endfunction

  // Registers and plan
  task automatic configure();
    for (int p = 0; p < 4; p++) begin
      axi.write(ADDR_NOISE + 12'(4 * p), 32'(noise_value[p]));
      axi.write(part_address(p, PART_AMPL), 32'(ampl_value[p]));
    end
    for (int k = 0; k < plan_count; k++)
      axi.write(ADDR_PLAN + 12'(4 * k), plan_entry(k));
    for (int k = 0; k < plan_count; k++)
      axi.read_expect(ADDR_PLAN + 12'(4 * k), plan_entry(k), '1, $sformatf("PLAN[%0d]", k));
    for (int p = 0; p < 4; p++) begin
      axi.read_expect(ADDR_NOISE + 12'(4 * p), 32'(noise_value[p]), '1, $sformatf("NOISE%0d", p));
      axi.read_expect(part_address(p, PART_AMPL), 32'(ampl_value[p]), '1, $sformatf("AMPL of partition %0d", p));
    end
  endtask

  task automatic arm();
    arm_written = 1'b1;
    axi.write(ADDR_CTRL, 32'h1);
    axi.read_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.armed after ARM");
  endtask

  // Entries resolved while the counter is in block b (-1 before the first marker): every entry
  // ahead of the first one that waits for a later boundary. A rejected entry may count as soon as
  // it is fetched. With ring_wait set, an entry also waits for every fired entry eight or more
  // places before it to send its weights, which is certain only two blocks after its burst start.
  function automatic int resolved_by(int block, bit ring_wait);
    int count;
    bit held;
    count = 0;
    for (int k = 0; k < plan_count; k++) begin
      held = 1'b0;
      for (int m = 0; ring_wait && m <= k - ENGINE_ENTRIES; m++)
        held |= outcome_of(m) == FIRED && start_of(m) + 2 > block;
      if (held || outcome_of(k) == PENDING || (outcome_of(k) == FIRED && start_of(k) > block + 1))
        break;
      count++;
    end
    return count;
  endfunction

  // Rejected entries among the next count entries in fetch order from index, which wraps to
  // entry 0 after the entry with end set; the scheduler may fetch them ahead of the head
  function automatic int rejected_ahead(int index, int count);
    int found;
    int k;
    found = 0;
    k = index;
    for (int n = 0; n < count; n++) begin
      if (k >= plan_count)
        k = 0;
      found += int'(outcome_of(k) == REJECTED);
      k = plan[k][26] ? 0 : k + 1;
    end
    return found;
  endfunction

  // Counter and plan progress
  task automatic check_progress();
    int          sent_before;
    int          sent_after;
    int          block_before;
    int          block_after;
    int          low;
    int          high;
    logic [31:0] data;

    sent_before = samples.sent();
    axi.read(ADDR_COUNTER, data);
    sent_after = samples.sent();
    if (axi.read_ok && sent_before >= 2) begin
      low = plan_offset * BLOCK_SAMPLES + sent_before - 2;
      high = plan_offset * BLOCK_SAMPLES + sent_after - 1;
      if (int'(data[23:0]) < low || int'(data[23:0]) > high || data[31:24] != 0)
        fail($sformatf("COUNTER 0x%06h, expected 0x%06h to 0x%06h from the samples sent", data, low, high));
    end

    sent_before = samples.sent();
    axi.read(ADDR_PLAN_PTR, data);
    sent_after = samples.sent();
    if (axi.read_ok) begin
      block_before = (sent_before >= 2) ? (sent_before - 2) / BLOCK_SAMPLES : -1;
      block_after = (sent_after >= 1) ? (sent_after - 1) / BLOCK_SAMPLES : -1;
      low = resolved_by(block_before, 1'b1);
      high = resolved_by(block_after, 1'b0);
      high += rejected_ahead(high, ENGINE_ENTRIES);
      if (int'(data[15:8]) < low || int'(data[15:8]) > high || data[31:16] != 0)
        fail($sformatf("PLAN_PTR 0x%08h: %0d entries resolved, expected %0d to %0d", data, data[15:8], low, high));
    end

    axi.read_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.armed while running");
  endtask

  // AXI traffic beside the streams
  bit traffic_on;
  bit traffic_hold;
  bit traffic_paused;
  bit noise_rewrites;

  task automatic background_traffic();
    int turn;
    turn = 0;
    traffic_paused = 1'b0;
    while (traffic_on) begin
      if (traffic_hold) begin
        traffic_paused = 1'b1;
        wait_cycles(1);
        continue;
      end
      traffic_paused = 1'b0;
      case (turn % 4)
        0: check_progress();
        1: if (noise_rewrites)
             axi.write(ADDR_NOISE + 12'(4 * (turn / 4 % 4)), 32'(noise_value[turn / 4 % 4]));
           else
             axi.read_expect(ADDR_NOISE + 12'(4 * (turn / 4 % 4)), 32'(NOISE_RESET), '1, "NOISE after the register reset");
        2: axi.read_expect(ADDR_ID, ID_VALUE, '1, "ID");
        default: axi.write(part_address(turn / 4 % 4, PART_AMPL), 32'(ampl_value[turn / 4 % 4]));
      endcase
      turn++;
      wait_cycles(40);
    end
    traffic_paused = 1'b1;
  endtask

  task automatic hold_traffic();
    traffic_hold = 1'b1;
    wait (traffic_paused);
  endtask

  task automatic resume_traffic();
    traffic_hold = 1'b0;
  endtask

  // Streams
  task automatic start_streams(input int lead);
    estimates.offer(0, set_count);
    samples.start(lead, 1'b0);
    start_checking();
  endtask

  task automatic start_checking();
    symbols.checking = 1'b1;
    traffic_on = 1'b1;
    traffic_hold = 1'b0;
    traffic_paused = 1'b0;
    fork
      background_traffic();
    join_none
  endtask

  // End of the streams
  task automatic finish_streams(input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (!(symbols.all_received() && samples.finished()) && cycle < deadline)
      wait_cycles(16);
    traffic_on = 1'b0;
    wait (traffic_paused);
    settle();
    if (!symbols.all_received())
      fail($sformatf("%0d expected pairs missing after %0d cycles", symbols.pairs_missing(), limit_cycles));
    for (int b = 0; b < 4; b++)
      if (symbols.mismatches[b] > 0 || symbols.early_closes[b] > 0)
        note($sformatf("sub-band %0d: %0d of %0d pairs differ from the model, %0d blocks closed early", b,
                       symbols.mismatches[b], pair_count[b], symbols.early_closes[b]));
    note_sets();
    note($sformatf("at most %0d cycles with so_ready high between two pairs of a block", symbols.widest_spacing));
  endtask

  // Set arrival times
  task automatic note_sets();
    string line;
    line = "";
    for (int k = 0; k < estimates.sets_taken && k < 64; k++)
      line = {line, $sformatf(" %0.2f", real'(estimates.set_taken_cycle[k] - samples.block_start_cycle[0]) / BLOCK_CYCLES)};
    note($sformatf("%0d of %0d sets taken, at blocks%s", estimates.sets_taken, set_count, line));
  endtask

  // Wait until the output has been quiet for a while, so that no pair is on its way when the
  // partition counters are read
  task automatic settle();
    int quiet;
    longint deadline;
    quiet = 0;
    deadline = cycle + 3 * BLOCK_CYCLES;
    while (quiet < 600 && cycle < deadline) begin
      wait_cycles(1);
      quiet = so_valid ? 0 : quiet + 1;
    end
    if (quiet < 600)
      fail("so_valid did not stay low after the streams ended");
  endtask

  task automatic play(input int lead);
    start_streams(lead);
    finish_streams((scenario_blocks + 3) * BLOCK_CYCLES);
  endtask

  // Stream position
  task automatic wait_for_sample(input int block, input int index);
    while (samples.sent() < block * BLOCK_SAMPLES + index)
      wait_cycles(1);
  endtask

  // An entry that fires supplies the weights of its burst, unless an earlier entry for the same
  // partition fired on the same boundary
  function automatic bit supplies_weights(int index);
    if (outcome_of(index) != FIRED)
      return 1'b0;
    for (int k = 0; k < index; k++)
      if (outcome_of(k) == FIRED && start_of(k) == start_of(index) && plan[k][25:24] == plan[index][25:24])
        return 1'b0;
    return 1'b1;
  endfunction

  // Partitions sent zero words in place of a set that is not whole
  function automatic logic [3:0] zero_weight_partitions();
    logic [3:0] parts;
    parts = '0;
    for (int k = 0; k < estimates.sets_taken; k++)
      if (supplies_weights(k) && estimates.set_length(k) != SET_ENTRIES)
        parts[plan[k][25:24]] = 1'b1;
    return parts;
  endfunction

  // Top registers after a scenario
  task automatic check_registers();
    logic [31:0] data;
    int          whole;
    int          discarded;
    bit          framing_error;
    logic [3:0]  zero_weights;

    if (estimates.sets_taken < set_count - pending_count)
      fail($sformatf("only %0d of the %0d sets ahead of the parked entry were taken", estimates.sets_taken,
                     set_count - pending_count));
    whole = 0;
    discarded = 0;
    framing_error = 1'b0;
    for (int k = 0; k < estimates.sets_taken; k++) begin
      whole += int'(estimates.set_length(k) == SET_ENTRIES);
      framing_error |= estimates.set_length(k) != SET_ENTRIES;
      discarded += int'(outcome_of(k) == STALE || outcome_of(k) == REJECTED || estimates.set_length(k) != SET_ENTRIES);
    end

    zero_weights = zero_weight_partitions();
    axi.read(ADDR_STATUS, data);
    if (data[31:0] != {20'd0, zero_weights, 3'd0, 1'b0, framing_error, stale_count > 0, rejected_count > 0, 1'b1})
      fail($sformatf("STATUS 0x%08h, expected armed 1, plan_error %0b, stale_skip %0b, ce_framing_error %0b, wgt_addr_error 0, zero_weights %04b",
                     data, rejected_count > 0, stale_count > 0, framing_error, zero_weights));
    axi.read(ADDR_SETS, data);
    if (data[31:0] != {16'd0, 8'(discarded), 8'(whole)})
      fail($sformatf("SETS 0x%08h, expected %0d taken whole and %0d discarded", data, whole, discarded));
    axi.read(ADDR_PLAN_PTR, data);
    if (int'(data[15:8]) < plan_count - pending_count
        || int'(data[15:8]) > plan_count - pending_count + rejected_ahead(plan_count - pending_count, ENGINE_ENTRIES) || data[31:16] != 0)
      fail($sformatf("PLAN_PTR 0x%08h, expected %0d entries resolved and rejected entries of the next pass", data,
                     plan_count - pending_count));
    axi.read_expect(ADDR_CTRL, 32'h0, '1, "CTRL reads as zero");
  endtask

  // Sticky bits cleared
  task automatic clear_status();
    axi.write(ADDR_STATUS, 32'h0000_0F1E);
    axi.read_expect(ADDR_STATUS, 32'h1, '1, "STATUS after clearing the sticky bits");
  endtask

  task automatic read_cycles(input int part, output int value);
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] again;
    axi.read(part_address(part, PART_CYCLES_HI), high);
    axi.read(part_address(part, PART_CYCLES_LO), low);
    axi.read(part_address(part, PART_CYCLES_HI), again);
    if (again != high)
      axi.read(part_address(part, PART_CYCLES_LO), low);
    if (again[31:4] != 0 || low[31:8] != 0)
      fail($sformatf("partition %0d: CYCLES_HI 0x%08h, CYCLES_LO 0x%08h have bits outside their fields", part, again, low));
    value = int'({again[3:0], low[7:0]});
  endtask

  // Block count against so_last
  task automatic check_blocks(input int part, input logic [31:0] drops);
    logic [31:0] blocks;
    axi.read(part_address(part, PART_BLOCKS), blocks);
    if (blocks[31:8] != 0 || 8'(blocks + drops) != 8'(symbols.last_pairs[part]))
      fail($sformatf("partition %0d: BLOCKS %0d and DROPS %0d, but %0d pairs came with so_last", part, blocks, drops,
                     symbols.last_pairs[part]));
  endtask

  // Partition registers after a scenario
  task automatic check_partitions(output int largest_cycles);
    logic [31:0] drops;
    logic [31:0] status;
    logic [31:0] waits;
    int          value;
    bit          active;
    string       line;
    largest_cycles = 0;
    line = "";
    for (int p = 0; p < 4; p++) begin
      active = first_block[p] >= 0;
      axi.read(part_address(p, PART_STATUS), status);
      if (status[3] != active || status[0] != (symbols.blocks_cut[p] > 0) || status[1] != (symbols.blocks_dropped[p] > 0)
          || status[31:4] != 0)
        fail($sformatf("partition %0d: STATUS 0x%08h, expected active %0b, overrun %0b, dropped %0b", p, status, active,
                       symbols.blocks_cut[p] > 0, symbols.blocks_dropped[p] > 0));
      axi.read(part_address(p, PART_DROPS), drops);
      if (drops != 32'(symbols.blocks_dropped[p]))
        fail($sformatf("partition %0d: DROPS %0d, expected %0d", p, drops, symbols.blocks_dropped[p]));
      axi.read_expect(part_address(p, PART_OVERRUNS), 32'(symbols.blocks_cut[p]), '1, $sformatf("partition %0d: OVERRUNS", p));
      check_blocks(p, drops);
      axi.read_expect(part_address(p, PART_AMPL), 32'(ampl_value[p]), '1, $sformatf("partition %0d: AMPL", p));
      axi.read_expect(part_address(p, 8), 32'h0, '1, $sformatf("partition %0d: register 8", p));
      axi.read(part_address(p, PART_WAITS), waits);
      if (waits > 255)
        fail($sformatf("partition %0d: WAITS 0x%08h", p, waits));
      else if (waits != 0)
        note($sformatf("partition %0d: %0d blocks waited for weights", p, waits));
      if (status[2] != (waits != 0))
        fail($sformatf("partition %0d: STATUS.weight wait seen %0b, but WAITS %0d", p, status[2], waits));
      read_cycles(p, value);
      if (active && (value < PHASE_CYCLES || value > BLOCK_CYCLES))
        fail($sformatf("partition %0d: largest block processing %0d cycles, expected %0d to %0d", p, value, PHASE_CYCLES,
                       BLOCK_CYCLES));
      if (!active && value != 0)
        fail($sformatf("partition %0d: no burst, yet CYCLES %0d", p, value));
      if (value > largest_cycles)
        largest_cycles = value;
      line = {line, $sformatf(" %0d", value)};
    end
    note($sformatf("largest block processing time of partitions 0 to 3:%s cycles", line));
  endtask

  // Port timing of every compared block: the last pair leaves before the refill two blocks on,
  // and processing ends before the first pair, so no block takes longer than the widest gap
  // between its last sample and its first pair
  task automatic check_symbol_timing(input int largest_cycles, output int widest_first, output int widest_last);
    int     most_low;
    longint last_sample;
    longint first_pair;
    longint last_pair;
    int     block;
    widest_first = 0;
    widest_last = 0;
    most_low = 0;
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < symbols.blocks_done[b] && first_block[b] + j < scenario_blocks; j++) begin
        block = first_block[b] + j;
        last_sample = samples.block_end_cycle[block % 64];
        first_pair = symbols.first_pair_cycle[b][j % 64];
        last_pair = symbols.last_pair_cycle[b][j % 64];
        if (first_pair <= last_sample)
          fail($sformatf("sub-band %0d block %0d: first pair at cycle %0d, not after the last sample at %0d", b, block,
                         first_pair, last_sample));
        if (last_pair - last_sample > 2 * BLOCK_CYCLES + 100)
          fail($sformatf("sub-band %0d block %0d: last pair %0d cycles after the last sample", b, block, last_pair - last_sample));
        if (first_pair - last_sample > widest_first)
          widest_first = int'(first_pair - last_sample);
        if (last_pair - last_sample > widest_last)
          widest_last = int'(last_pair - last_sample);
        if (symbols.low_in_block[b][j % 64] > most_low)
          most_low = symbols.low_in_block[b][j % 64];
      end
    end
    if (largest_cycles > widest_first)
      fail($sformatf("CYCLES gives %0d cycles for a block, yet every block's first pair came within %0d cycles of its last sample",
                     largest_cycles, widest_first));

    // Own so_ready within the stall allowance
    if (most_low > STALL_ALLOWANCE)
      fail($sformatf("so_ready was low for %0d cycles within one block's pairs, beyond the allowance of %0d", most_low,
                     STALL_ALLOWANCE));
    note($sformatf("so_ready low %0d%% of the time, at most %0d cycles within one block's pairs",
                   100 * symbols.ready_low_cycles / symbols.ready_cycles, most_low));
  endtask

  // One scenario from reset
  task automatic run_scenario(input string name, input int ready_low_percent, input int gap_percent, input int long_gap);
    int largest_cycles;
    int widest_first;
    int widest_last;
    power_up_reset();
    load_scenario(name);
    configure();
    arm();
    symbols.ready_low_percent = ready_low_percent;
    symbols.ready_longest_low = 16;
    estimates.gap_percent = gap_percent;
    estimates.long_gap_cycles = long_gap;
    play(37);
    check_registers();
    check_partitions(largest_cycles);
    check_symbol_timing(largest_cycles, widest_first, widest_last);
  endtask

  // All four partitions change burst on each of three markers, under the product's tightest rules:
  // bursts of two blocks and every set offered two block periods ahead of its burst. The frame is
  // played twice, once with random gaps on ce_valid and once with one entry every entry_spacing
  // cycles, and no partition may wait for its weights in either.
  task automatic run_four_on_one();
    int spacing;
    int worst;
    int worst_block;
    spacing = SLOWEST_ENTRY_SPACING;
    void'($value$plusargs("entry_spacing=%d", spacing));
    // A lower deadline shows the margin check failing
    frame_deadline = FRAME_DEADLINE_CYCLES;
    void'($value$plusargs("frame_deadline=%d", frame_deadline));
    if (frame_deadline != FRAME_DEADLINE_CYCLES)
      note($sformatf("frame deadline lowered to %0d cycles", frame_deadline));
    worst = 0;
    worst_block = -1;
    play_frame(0, worst, worst_block);
    play_frame(spacing, worst, worst_block);
    $display("FIGURE frame_margin_cycles %0d", worst);
    if (worst_block < 0)
      fail("no boundary of the frame was measured");
    else if (worst < 0)
      fail($sformatf("a W set of the frame at block %0d was in place %0d cycles after its deadline", worst_block, -worst));
  endtask

  task automatic play_frame(input int spacing, inout int worst, inout int worst_block);
    int          largest_cycles;
    int          widest_first;
    int          widest_last;
    int          lead;
    int          burst;
    longint      first_marker;
    logic [31:0] waits;

    power_up_reset();
    load_scenario("four_on_one_marker");
    configure();
    arm();
    symbols.restart_counts();
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 16;
    estimates.gap_percent = (spacing > 0) ? 0 : 25;
    estimates.long_gap_cycles = (spacing > 0) ? 0 : 64;
    estimates.entry_spacing = spacing;
    if (spacing > 0)
      note($sformatf("estimate entries every %0d cycles", spacing));
    else
      note("estimate entries with random gaps");

    // Sets two block periods ahead. The lead starts at the next falling edge, which puts block 0's
    // marker at a known edge. The parked entry's set comes with the last boundary's sets, as the
    // first set of a next frame would.
    lead = 37;
    first_marker = cycle + 2 + longint'(lead * SAMPLE_SPACING);
    for (int k = 0; k < set_count; k++) begin
      burst = (outcome_of(k) == FIRED) ? start_of(k) : start_of(k - 1) + 2;
      estimates.release_cycle[k % 64] = first_marker + longint'(burst - 2) * BLOCK_CYCLES;
    end
    estimates.offer(0, set_count);
    samples.start_at(cycle + 1, lead, 1'b0);
    start_checking();
    fork
      read_leads(first_marker);
    join_none

    finish_streams((scenario_blocks + 3) * BLOCK_CYCLES);
    for (int b = 0; b < scenario_blocks; b++)
      if (samples.block_start_cycle[b] != first_marker + longint'(b) * BLOCK_CYCLES)
        fail($sformatf("block %0d started at cycle %0d, not %0d", b, samples.block_start_cycle[b],
                       first_marker + longint'(b) * BLOCK_CYCLES));
    check_registers();
    check_partitions(largest_cycles);
    check_symbol_timing(largest_cycles, widest_first, widest_last);
    lead_margins(worst, worst_block);
    leads_kept();

    for (int p = 0; p < 4; p++) begin
      axi.read(part_address(p, PART_WAITS), waits);
      if (waits != 0)
        fail($sformatf("partition %0d: %0d blocks of the frame waited for weights", p, waits));
    end
  endtask

  // Weight leads. The last W word of a boundary's sets comes before the deadline, and that of the
  // next boundary's sets some 1,000 cycles after the next marker at the earliest, so WLAST01 and
  // WLAST23 are read LEAD_READ_DELAY cycles after every boundary.
  localparam int LEAD_READ_DELAY = 2800;

  int frame_deadline;
  int lead_value [0:63][0:3];
  bit lead_read [0:63];
  bit burst_changed [0:63][0:3];

  task automatic find_boundaries();
    for (int b = 0; b < 64; b++) begin
      lead_read[b] = 1'b0;
      for (int p = 0; p < 4; p++)
        burst_changed[b][p] = 1'b0;
    end
    for (int k = 0; k < plan_count; k++)
      if (supplies_weights(k) && start_of(k) < 64)
        burst_changed[start_of(k)][plan[k][25:24]] = 1'b1;
  endtask

  function automatic bit is_boundary(int block);
    return burst_changed[block][0] || burst_changed[block][1] || burst_changed[block][2] || burst_changed[block][3];
  endfunction

  task automatic read_leads(input longint first_marker);
    logic [31:0] low;
    logic [31:0] high;
    longint      marker;
    int          next;

    find_boundaries();
    for (int b = 0; b < scenario_blocks && b < 64; b++) begin
      if (!is_boundary(b))
        continue;
      marker = first_marker + longint'(b) * BLOCK_CYCLES;
      while (cycle < marker + LEAD_READ_DELAY)
        wait_cycles(1);
      hold_traffic();
      axi.read(ADDR_WLAST01, low);
      axi.read(ADDR_WLAST23, high);
      resume_traffic();
      if (low[15:12] != 0 || low[31:28] != 0 || high[15:12] != 0 || high[31:28] != 0)
        fail($sformatf("block %0d: WLAST01 0x%08h and WLAST23 0x%08h have bits outside their fields", b, low, high));
      lead_value[b][0] = int'(low[11:0]);
      lead_value[b][1] = int'(low[27:16]);
      lead_value[b][2] = int'(high[11:0]);
      lead_value[b][3] = int'(high[27:16]);
      lead_read[b] = 1'b1;

      // Read before the next boundary
      next = b + 1;
      while (next < scenario_blocks && next < 64 && !is_boundary(next))
        next++;
      if (next < scenario_blocks && next < 64 && cycle >= first_marker + longint'(next) * BLOCK_CYCLES)
        fail($sformatf("block %0d: WLAST read only in cycle %0d, after the marker of block %0d", b, cycle, next));
    end
  endtask

  // Margin of every burst of the frame. A lead is the cycle after the boundary's marker in which
  // the last W word was at the partition's pins, and the set is in the banks WEIGHT_PIN_TO_BANK
  // cycles later. A partition that keeps its burst keeps its lead.
  task automatic lead_margins(inout int worst, inout int worst_block);
    int    previous [0:3];
    int    margin;
    int    frame_worst;
    int    frame_worst_block;
    string line;

    for (int p = 0; p < 4; p++)
      previous[p] = 0;
    frame_worst = 0;
    frame_worst_block = -1;
    for (int b = 0; b < scenario_blocks && b < 64; b++) begin
      if (!is_boundary(b))
        continue;
      if (!lead_read[b]) begin
        fail($sformatf("block %0d: WLAST was not read", b));
        continue;
      end
      line = "";
      for (int p = 0; p < 4; p++) begin
        if (!burst_changed[b][p]) begin
          if (lead_value[b][p] != previous[p])
            fail($sformatf("block %0d: partition %0d kept its burst, yet its lead went from %0d to %0d", b, p,
                           previous[p], lead_value[b][p]));
          line = {line, " -"};
          continue;
        end
        if (lead_value[b][p] <= 3 || lead_value[b][p] >= FRAME_DEADLINE_CYCLES)
          fail($sformatf("block %0d: partition %0d reads a lead of %0d cycles", b, p, lead_value[b][p]));
        if (lead_value[b][p] == previous[p])
          fail($sformatf("block %0d: partition %0d changed burst, yet its lead stayed %0d", b, p, previous[p]));
        margin = frame_deadline - lead_value[b][p] - WEIGHT_PIN_TO_BANK;
        line = {line, $sformatf(" %0d", margin)};
        if (frame_worst_block < 0 || margin < frame_worst) begin
          frame_worst = margin;
          frame_worst_block = b;
        end
      end
      for (int p = 0; p < 4; p++)
        previous[p] = lead_value[b][p];
      note($sformatf("block %0d: W set margins of partitions 0 to 3:%s cycles", b, line));
    end
    if (frame_worst_block >= 0) begin
      note($sformatf("worst margin of this frame %0d cycles, at block %0d", frame_worst, frame_worst_block));
      if (worst_block < 0 || frame_worst < worst) begin
        worst = frame_worst;
        worst_block = frame_worst_block;
      end
    end
  endtask

  // The last leads read, kept across writes of their complements
  task automatic leads_kept();
    logic [31:0] low;
    logic [31:0] high;
    bit          found;
    found = 1'b0;
    for (int b = 0; b < scenario_blocks && b < 64; b++)
      if (lead_read[b]) begin
        low = {4'd0, 12'(lead_value[b][1]), 4'd0, 12'(lead_value[b][0])};
        high = {4'd0, 12'(lead_value[b][3]), 4'd0, 12'(lead_value[b][2])};
        found = 1'b1;
      end
    if (!found)
      return;
    axi.write(ADDR_WLAST01, ~low);
    axi.write(ADDR_WLAST23, ~high);
    axi.read_expect(ADDR_WLAST01, low, '1, "WLAST01 after a write");
    axi.read_expect(ADDR_WLAST23, high, '1, "WLAST23 after a write");
  endtask

  // Runs
  string test;

  initial begin
    traffic_on = 1'b0;
    traffic_hold = 1'b0;
    traffic_paused = 1'b1;
    noise_rewrites = 1'b1;
    plan_offset = 0;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    $display("run %s, clock period %0.3f ns", test, period_ns);
    case (test)
      "workload": run_workload();
      "resets": run_resets();
      "consecutive": run_scenario("consecutive", 10, 10, 0);
      "four_on_one": run_four_on_one();
      "stale": run_stale();
      "overrun": run_overrun();
      "early_set": run_early_set();
      "rejected": run_rejected();
      "rejected_run": run_rejected_run();
      "entry_ring": run_entry_ring();
      "short_burst": run_short_burst();
      "late_set": run_late_set();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

  // Sustained traffic
  task automatic run_workload();
    int largest_cycles;
    int widest_first;
    int widest_last;
    longint steady_from;
    power_up_reset();
    load_scenario("sustained");
    configure();
    arm();
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 16;
    estimates.gap_percent = 10;
    start_streams(37);
    wait_for_sample(3, 0);
    steady_from = cycle;
    finish_streams((scenario_blocks + 3) * BLOCK_CYCLES);
    $display("FIGURE power_from_ns %0d", longint'(real'(steady_from) * period_ns));
    $display("FIGURE power_to_ns %0d", longint'(real'(cycle) * period_ns));
    check_registers();
    check_partitions(largest_cycles);
    check_symbol_timing(largest_cycles, widest_first, widest_last);
    note($sformatf("first pair at most %0d cycles and last pair at most %0d cycles after a block's last sample",
                   widest_first, widest_last));
    $display("FIGURE block_cycles %0d", largest_cycles);
    if (largest_cycles > WORKLOAD_BLOCK_CYCLES)
      fail($sformatf("a block took %0d cycles, more than the %0d of the specification for this run", largest_cycles,
                     WORKLOAD_BLOCK_CYCLES));

    // CYCLES cleared
    wait_cycles(BLOCK_CYCLES);
    for (int p = 0; p < 4; p++) begin
      axi.write(part_address(p, PART_CYCLES_HI), 32'h0);
      read_cycles(p, largest_cycles);
      if (largest_cycles != 0)
        fail($sformatf("partition %0d: CYCLES %0d after a clearing write", p, largest_cycles));
    end
  endtask

  // Early sets, then DISARM and a second ARM
  task automatic run_early_set();
    logic [31:0] data;
    run_scenario("band0_two_block", 5, 0, 0);

    // DISARM
    axi.write(ADDR_CTRL, 32'h2);
    wait_cycles(8);
    arm_written = 1'b0;
    axi.read_expect(ADDR_STATUS, 32'h0, '1, "STATUS after DISARM");
    wait_cycles(200);

    // Second ARM, with every boundary passed
    arm();
    wait_cycles(100);
    axi.read_expect(ADDR_PLAN_PTR, {16'd0, 8'(plan_count - pending_count), 8'(plan_count)}, 32'h0000_FF00,
                    "PLAN_PTR after the second ARM");
    axi.read_expect(ADDR_STATUS, 32'h5, '1, "STATUS after the second ARM (armed, stale_skip)");
    axi.read_expect(ADDR_SETS, 32'h0, '1, "SETS after the second ARM");
    estimates.offer(0, plan_count - pending_count);
    while (!estimates.idle())
      wait_cycles(16);
    wait_cycles(100);
    axi.read_expect(ADDR_SETS, {16'd0, 8'(plan_count - pending_count), 8'(plan_count - pending_count)}, '1,
                    "SETS after the sets of stale entries");

    // ARM and DISARM together
    axi.write(ADDR_CTRL, 32'h3);
    wait_cycles(8);
    arm_written = 1'b0;
    axi.read_expect(ADDR_STATUS, 32'h4, '1, "STATUS after ARM and DISARM in one write");
    wait_cycles(200);
  endtask

  // Stale and shared boundaries
  task automatic run_stale();
    run_scenario("stale_shared_wrap", 10, 10, 0);
    clear_status();
  endtask

  // Six rejected entries after the first burst put partition 0's burst at block 4 in the last of
  // the engine's eight entry slots. Five more rejected entries behind the later bursts then bring
  // the parked entry to the same slot, which it may take only once the set of that burst is done.
  // The set of the burst at block 6 is held back until block 7, so that block 6 waits for its
  // weights past its period and is dropped, while block 7 still gets them in time.
  task automatic run_entry_ring();
    int largest_cycles;
    int widest_first;
    int widest_last;
    power_up_reset();
    load_scenario("band0_two_block");
    for (int k = 0; k < 6; k++)
      insert_entry(1, 32'h0000_0380 | (32'(k % 4) << 24), REJECTED, 16'hFFFF, 0);
    for (int k = 0; k < 5; k++)
      insert_entry(plan_count - 1, 32'h0800_0500 | (32'(k % 4) << 24), REJECTED, 16'hFFFF, 0);
    if (plan[7] != 32'h0000_0400 || plan[8] != 32'h0000_0600 || plan_count != 16)
      fail($sformatf("band0_two_block: entries 7 and 8 are 0x%08h and 0x%08h of %0d, not partition 0 at blocks 4 and 6",
                     plan[7], plan[8], plan_count));
    configure();
    arm();
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 16;
    symbols.drop_band = 0;
    symbols.drop_block = 6;
    estimates.gap_percent = 10;
    start_streams(37);
    estimates.offer(0, 8);
    wait_for_sample(7, 100);
    if (!estimates.idle())
      fail("the sets ahead of the one held back were not taken by block 7");
    estimates.offer(8, set_count);
    finish_streams((scenario_blocks + 3) * BLOCK_CYCLES);
    if (symbols.blocks_dropped[0] != 1)
      fail($sformatf("sub-band 0: %0d blocks dropped, expected block 6", symbols.blocks_dropped[0]));
    check_registers();
    check_partitions(largest_cycles);
    check_symbol_timing(largest_cycles, widest_first, widest_last);
  endtask

  // A one-block burst: partition 0 starts a burst at block 3 with a copy of the set of its
  // burst at block 2. The B set of the burst at block 4 is then sent while block 2, of the set two
  // before it, has still to run its second weighting.
  task automatic run_short_burst();
    int largest_cycles;
    int widest_first;
    int widest_last;
    power_up_reset();
    load_scenario("consecutive");
    insert_entry(2, 32'h0000_0300, FIRED, 3, 0);
    configure();
    arm();
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 16;
    estimates.gap_percent = 10;
    play(37);
    check_registers();
    check_partitions(largest_cycles);
    check_symbol_timing(largest_cycles, widest_first, widest_last);
  endtask

  // The passes after the first weighting, with room for the sample and readout groups that steal
  // cycles from them
  localparam int LATE_READ_DELAY = 100;
  localparam int LATE_TAIL_CYCLES = PHASE_CYCLES - 304 - 191 + 128;

  // The set of partition 1's burst at block 5 held back until just after the marker of block 6.
  // Its weights then pass through while the burst's first block is processed, so that the block's
  // first weighting waits and its readout runs on into the butterfly phases of the next block. The
  // engine passes a late set through at one bin pair every six cycles, so a set offered late in
  // block 5 still comes in time, and one offered more than about 30 samples after the marker makes
  // the block wait past its period. The block must still end within the passes after its first
  // weighting once its W set is in.
  task automatic run_late_set();
    int          late;
    int          largest_cycles;
    int          widest_first;
    int          widest_last;
    int          late_cycles;
    int          weights_in;
    logic [31:0] waits;
    logic [31:0] lead;
    power_up_reset();
    load_scenario("consecutive");
    configure();
    arm();
    late = 3;
    if (plan[late] != 32'h0100_0500)
      fail($sformatf("consecutive: entry %0d is 0x%08h, not partition 1 at block 5", late, plan[late]));
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 16;
    start_streams(37);
    estimates.offer(0, late);
    wait_for_sample(6, 10);
    if (!estimates.idle())
      fail("the sets ahead of the late one were not taken by block 6");
    estimates.offer(late, set_count);

    // Last W word of the late set, read before the next set can move WLAST01
    while (estimates.sets_taken <= late)
      wait_cycles(1);
    wait_cycles(LATE_READ_DELAY);
    hold_traffic();
    axi.read(ADDR_WLAST01, lead);
    resume_traffic();
    if (estimates.sets_taken > late + 1)
      fail("the set after the late one was taken before WLAST01 was read");

    finish_streams((scenario_blocks + 3) * BLOCK_CYCLES);
    axi.read(part_address(1, PART_WAITS), waits);
    if (waits == 0)
      fail("partition 1 never waited for the late set");

    // Only the first weighting waits, so the block ends the rest of its passes after its last
    // W pair, counted from the marker of block 6, which starts its processing
    read_cycles(1, late_cycles);
    weights_in = int'(lead[27:16]) - BLOCK_CYCLES + WEIGHT_PIN_TO_BANK;
    note($sformatf("late block: W set in its banks %0d cycles after its start, processing %0d cycles, %0d after the set",
                   weights_in, late_cycles, late_cycles - weights_in));
    if (late_cycles > weights_in + LATE_TAIL_CYCLES)
      fail($sformatf("late block took %0d cycles, %0d after its W set was in, more than the %0d of the passes after the first weighting",
                     late_cycles, late_cycles - weights_in, LATE_TAIL_CYCLES));
    check_registers();
    check_partitions(largest_cycles);
    check_symbol_timing(largest_cycles, widest_first, widest_last);
  endtask

  // Rejected entries and framing errors
  task automatic run_rejected();
    int largest_cycles;
    int widest_first;
    int widest_last;
    power_up_reset();
    load_scenario("rejected_entry");
    configure();
    arm();
    for (int k = 0; k < plan_count; k++)
      if (outcome_of(k) == REJECTED) begin
        if (estimates.short_set < 0)
          estimates.short_set = k;
        else if (estimates.long_set < 0)
          estimates.long_set = k;
      end
    estimates.short_entry = 100;
    estimates.long_extra = 10;
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 16;
    estimates.gap_percent = 10;
    play(37);
    check_registers();
    check_partitions(largest_cycles);
    check_symbol_timing(largest_cycles, widest_first, widest_last);
    clear_status();
  endtask

  // Two runs of seven rejected entries, each behind an entry of sub-band 0 that fires. The engine
  // holds the entry at block 2 until its weights have gone out, so the entry of partition 1 on the
  // same boundary, eight places behind it, is fetched after the marker and skipped as stale. The
  // entries at blocks 4 and 6, two blocks after the fired entries eight places before them, fire.
  task automatic run_rejected_run();
    int largest_cycles;
    int widest_first;
    int widest_last;
    power_up_reset();
    load_scenario("band0_two_block");
    for (int k = 0; k < 7; k++)
      insert_entry(1, 32'h0000_0380 | (32'(k % 4) << 24), REJECTED, 16'hFFFF, 0);
    insert_entry(8, 32'h0100_0200, STALE, 16'hFFFF, 0);
    for (int k = 0; k < 7; k++)
      insert_entry(10, 32'h0800_0500 | (32'(k % 4) << 24), REJECTED, 16'hFFFF, 0);
    if (plan[0] != 32'h0000_0200 || plan[9] != 32'h0000_0400 || plan[17] != 32'h0000_0600 || plan_count != 20)
      fail($sformatf("band0_two_block: entries 0, 9 and 17 are 0x%08h, 0x%08h and 0x%08h of %0d, not partition 0 at blocks 2, 4 and 6",
                     plan[0], plan[9], plan[17], plan_count));
    configure();
    arm();
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 16;
    estimates.gap_percent = 10;
    start_streams(37);

    // Block 1: entry 0 has fired, the engine holds it and the seven rejected entries, and the
    // scheduler holds entry 8, read from the plan
    wait_for_sample(1, 128);
    hold_traffic();
    axi.read_expect(ADDR_PLAN_PTR, 32'h0000_0809, '1, "PLAN_PTR in block 1, with the engine full");
    axi.read_expect(ADDR_STATUS, 32'h3, '1, "STATUS in block 1 (armed, plan_error)");
    resume_traffic();

    // End of block 3: entry 8 has been skipped, entry 9 has fired, and the second run holds
    // entry 17 back until the weights of block 4 have gone out
    wait_for_sample(3, 240);
    hold_traffic();
    axi.read_expect(ADDR_PLAN_PTR, 32'h0000_1112, '1, "PLAN_PTR at the end of block 3");
    axi.read_expect(ADDR_STATUS, 32'h7, '1, "STATUS at the end of block 3 (armed, plan_error, stale_skip)");
    resume_traffic();

    finish_streams((scenario_blocks + 3) * BLOCK_CYCLES);
    check_registers();
    check_partitions(largest_cycles);
    check_symbol_timing(largest_cycles, widest_first, widest_last);
    clear_status();
  endtask

  // so_ready held low from the first pair of a block that carries a weight load until 600 cycles
  // after the refill of the next block's buffer began. Both blocks are cut, the second while it
  // still waits behind the first.
  task automatic run_overrun();
    logic [31:0] data;
    logic [31:0] drops;
    int          cuts;
    power_up_reset();
    load_scenario("consecutive");
    configure();
    arm();
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 8;
    symbols.stall_band = 0;
    symbols.stall_block = 3;
    start_streams(37);
    wait_for_sample(0, 1);
    symbols.stall_until = samples.block_start_cycle[0] + longint'((first_block[0] + 3 + 3) * BLOCK_CYCLES) + 600;
    finish_streams((scenario_blocks + 3) * BLOCK_CYCLES);
    cuts = 0;
    for (int b = 0; b < 4; b++)
      cuts += symbols.blocks_cut[b];
    if (symbols.stall_end_cycle == 0)
      fail("the stall never started");
    else if (symbols.blocks_cut[0] < 2)
      fail($sformatf("so_ready low until 600 cycles into the second refill cut %0d blocks of sub-band 0, expected 2",
                     symbols.blocks_cut[0]));
    for (int p = 0; p < 4; p++) begin
      axi.read(part_address(p, PART_STATUS), data);
      if (data[0] != (symbols.blocks_cut[p] > 0) || data[1])
        fail($sformatf("partition %0d: STATUS 0x%08h, expected overrun %0b and dropped 0", p, data, symbols.blocks_cut[p] > 0));
      axi.read_expect(part_address(p, PART_OVERRUNS), 32'(symbols.blocks_cut[p]), '1, $sformatf("partition %0d: OVERRUNS", p));
      axi.read(part_address(p, PART_DROPS), drops);
      if (drops != 0)
        fail($sformatf("partition %0d: DROPS %0d, expected 0", p, drops));
      check_blocks(p, drops);

      // Clearing: STATUS by writing ones, the counters by any write; BLOCKS is read only
      axi.write(part_address(p, PART_STATUS), 32'h0000_0007);
      axi.read_expect(part_address(p, PART_STATUS), {28'd0, first_block[p] >= 0, 3'b000}, '1,
                      $sformatf("partition %0d: STATUS after clearing", p));
      axi.write(part_address(p, PART_OVERRUNS), 32'h0000_0000);
      axi.read_expect(part_address(p, PART_OVERRUNS), 32'h0, '1, $sformatf("partition %0d: OVERRUNS after clearing", p));
      axi.write(part_address(p, PART_WAITS), 32'h0000_00FF);
      axi.read_expect(part_address(p, PART_WAITS), 32'h0, '1, $sformatf("partition %0d: WAITS after clearing", p));
      axi.write(part_address(p, PART_DROPS), 32'h0000_0001);
      axi.read_expect(part_address(p, PART_DROPS), 32'h0, '1, $sformatf("partition %0d: DROPS after clearing", p));
      axi.write(part_address(p, PART_BLOCKS), 32'h0000_0000);
      check_blocks(p, drops);
    end
    note($sformatf("%0d blocks closed early", cuts));
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] saved_plan [0:255];
    int          saved_count;
    int          pairs_before;
    int          largest_cycles;

    power_up_reset();
    check_register_access();
    load_scenario("sustained");
    configure();
    arm();
    axi.write(ADDR_PLAN + 12'(4 * 200), 32'h0300_1200);
    symbols.ready_low_percent = 10;
    symbols.ready_longest_low = 16;
    estimates.gap_percent = 10;
    start_streams(37);

    // Register reset in block 8
    wait_for_sample(8, 120);
    pairs_before = symbols.pairs_taken[0] + symbols.pairs_taken[1] + symbols.pairs_taken[2] + symbols.pairs_taken[3];
    while (symbols.pairs_taken[0] + symbols.pairs_taken[1] + symbols.pairs_taken[2] + symbols.pairs_taken[3] == pairs_before)
      wait_cycles(1);
    pairs_before++;
    register_reset_alone();
    if (symbols.pairs_taken[0] + symbols.pairs_taken[1] + symbols.pairs_taken[2] + symbols.pairs_taken[3] == pairs_before)
      fail("no pair came out across the register reset");

    // Core reset in block 9
    wait_for_sample(9, 60);
    for (int k = 0; k < plan_count; k++)
      saved_plan[k] = plan[k];
    saved_count = plan_count;
    core_reset_alone("consecutive");

    // Plan kept, core registers reset
    for (int k = 0; k < saved_count; k++)
      axi.read_expect(ADDR_PLAN + 12'(4 * k), saved_plan[k], '1, $sformatf("PLAN[%0d] after the core reset", k));
    axi.read_expect(ADDR_PLAN + 12'(4 * 200), 32'h0300_1200, '1, "PLAN[200], written in core reset");
    for (int p = 0; p < 4; p++)
      axi.read_expect(part_address(p, PART_AMPL), 32'(AMPL_RESET), '1, $sformatf("partition %0d: AMPL after the core reset", p));
    axi.read_expect(ADDR_SETS, 32'h0, '1, "SETS after the core reset");
    axi.read_expect(ADDR_WLAST01, 32'h0, '1, "WLAST01 after the core reset");
    axi.read_expect(ADDR_WLAST23, 32'h0, '1, "WLAST23 after the core reset");

    // Reload and arm again
    noise_rewrites = 1'b1;
    configure();
    estimates.withdraw();
    wait_cycles(2);
    arm();
    estimates.offer(0, set_count);
    resume_traffic();
    finish_streams((scenario_blocks + 4) * BLOCK_CYCLES);
    check_registers();
    check_partitions(largest_cycles);
    check_test_mode();
  endtask

  // Test mode with both reset pins high keeps the core running, and rst_n then resets the core
  // straight from the pin, without the synchronizer's delay. The engine is armed here with a free
  // half, so ce_ready is high and shows both.
  task automatic check_test_mode();
    wait_cycles(16);
    if (!ce_ready)
      fail("ce_ready low before the test mode check");
    test_mode = 1'b1;
    for (int k = 0; k < 16; k++) begin
      wait_cycles(1);
      if (!ce_ready)
        fail("ce_ready fell in test mode with both reset pins high");
    end
    set_core_reset(1'b1);
    wait_cycles(1);
    if (ce_ready || so_valid)
      fail("ce_ready or so_valid high in the cycle after rst_n fell in test mode");
    wait_cycles(15);
    set_core_reset(1'b0);
    wait_cycles(16);
    test_mode = 1'b0;
    wait_cycles(OPEN_EDGES + 4);

    // Only the core was reset
    axi.read_expect(ADDR_STATUS, 32'h0, '1, "STATUS after a core reset in test mode");
    axi.read_expect(ADDR_COUNTER, COUNTER_RESET, '1, "COUNTER after a core reset in test mode");
    for (int p = 0; p < 4; p++)
      axi.read_expect(ADDR_NOISE + 12'(4 * p), 32'(noise_value[p]), '1,
                      $sformatf("NOISE%0d after test mode with s_axi_aresetn high", p));
  endtask

  // Register access
  task automatic check_register_access();
    logic [1:0] response;
    bit         aborted;
    logic [31:0] data;
    axi.read_expect(ADDR_ID, ID_VALUE, '1, "ID");
    for (int p = 0; p < 4; p++) begin
      axi.read_expect(ADDR_NOISE + 12'(4 * p), 32'(NOISE_RESET), '1, $sformatf("NOISE%0d after reset", p));
      axi.read_expect(part_address(p, PART_AMPL), 32'(AMPL_RESET), '1, $sformatf("partition %0d: AMPL after reset", p));
    end
    axi.read_expect(ADDR_STATUS, 32'h0, '1, "STATUS after reset");
    axi.read_expect(ADDR_COUNTER, COUNTER_RESET, '1, "COUNTER after reset");
    axi.read_expect(ADDR_PLAN_PTR, 32'h0, '1, "PLAN_PTR after reset");
    axi.read_expect(ADDR_SETS, 32'h0, '1, "SETS after reset");
    axi.read_expect(ADDR_WLAST01, 32'h0, '1, "WLAST01 after reset");
    axi.read_expect(ADDR_WLAST23, 32'h0, '1, "WLAST23 after reset");
    axi.write(ADDR_WLAST01, 32'hFFFF_FFFF);
    axi.read_expect(ADDR_WLAST01, 32'h0, '1, "WLAST01 after a write");
    axi.write(ADDR_WLAST23, 32'hFFFF_FFFF);
    axi.read_expect(ADDR_WLAST23, 32'h0, '1, "WLAST23 after a write");
    axi.write(ADDR_NOISE + 12'h4, 32'hFFFF_1234);
    axi.read_expect(ADDR_NOISE + 12'h4, 32'h0000_1234, '1, "NOISE1 after a write");
    axi.write_strobed(ADDR_NOISE + 12'h4, 32'h0000_5678, 4'h7, response, aborted);
    if (aborted || response != RESP_OKAY)
      fail("a write with three strobes did not end with OKAY");
    axi.read_expect(ADDR_NOISE + 12'h4, 32'h0000_1234, '1, "NOISE1 after a write with three strobes");
    axi.write(part_address(2, PART_AMPL), 32'h0000_01A5);
    axi.read_expect(part_address(2, PART_AMPL), 32'h0000_00A5, '1, "AMPL of partition 2 after a write");
    axi.write_strobed(part_address(2, PART_AMPL), 32'h0000_005A, 4'hE, response, aborted);
    axi.read_expect(part_address(2, PART_AMPL), 32'h0000_00A5, '1, "AMPL of partition 2 after a write with three strobes");
    axi.write(12'h040, 32'hFFFF_FFFF);
    axi.read_expect(12'h040, 32'h0, '1, "unmapped address 0x040");
    axi.read_expect(12'h3FC, 32'h0, '1, "unmapped address 0x3FC");
    axi.read_expect(12'hFFC, 32'h0, '1, "unmapped address 0xFFC");
    axi.read_expect(part_address(3, 15), 32'h0, '1, "partition 3 register 15");

    // Read beside a write
    fork
      axi.write(ADDR_NOISE + 12'h8, 32'h0000_0ABC);
      begin
        axi.read(ADDR_NOISE + 12'h8, data);
        if (axi.read_ok && data != 32'(NOISE_RESET) && data != 32'h0000_0ABC)
          fail($sformatf("NOISE2 read beside a write gave 0x%08h", data));
      end
    join
    axi.read_expect(ADDR_NOISE + 12'h8, 32'h0000_0ABC, '1, "NOISE2 after a write");
  endtask

  // Register reset during an access
  task automatic register_reset_alone();
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    longint      rise;

    axi.resets_expected = 1'b1;
    do
      wait_cycles(1);
    while (!(s_axi_arvalid || s_axi_awvalid));
    set_register_reset(1'b1);
    traffic_hold = 1'b1;
    wait (traffic_paused);
    wait_cycles(40);
    set_register_reset(1'b0);
    rise = cycle;
    axi.skip_align = 1'b1;
    axi.read_once(ADDR_NOISE, data, response, aborted);
    if (aborted || response != RESP_OKAY || data != 32'(NOISE_RESET))
      fail($sformatf("first read after the register reset: aborted %0b, rresp %0d, NOISE0 0x%08h, expected OKAY and 0x%04h",
                     aborted, response, data, NOISE_RESET));
    if (axi.read_taken_cycle - rise > OPEN_EDGES)
      fail($sformatf("the first read after the register reset was taken %0d edges after the pin rose",
                     axi.read_taken_cycle - rise));
    axi.resets_expected = 1'b0;

    // The engine keeps its copies of the noise variances until software writes them, so no
    // write replaces them for the rest of the scenario.
    for (int p = 0; p < 4; p++)
      axi.read_expect(ADDR_NOISE + 12'(4 * p), 32'(NOISE_RESET), '1, $sformatf("NOISE%0d after the register reset", p));
    axi.read_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.armed after the register reset");
    noise_rewrites = 1'b0;
    resume_traffic();
  endtask

  // rst_n alone in mid-traffic. The next scenario's streams start in the first cycle after the
  // pin rises, with a short block ahead of them whose marker the design may or may not see.
  task automatic core_reset_alone(input string next);
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    longint      fall;
    longint      rise;
    longint      release_cycle;
    bit          answered;
    int          sent_before;
    int          sent_after;

    hold_traffic();
    set_core_reset(1'b1);
    fall = cycle;
    symbols.checking = 1'b0;
    samples.stop();
    load_scenario(next);
    symbols.restart_counts();
    estimates.offer(0, set_count);
    samples.start(4000, 1'b0);
    wait_cycles(CLOSE_EDGES);
    symbols.checking = 1'b1;

    // Accesses in core reset
    for (int k = 0; k < 4; k++) begin
      axi.read_once(k == 0 ? ADDR_STATUS : k == 1 ? ADDR_COUNTER : k == 2 ? ADDR_PLAN : part_address(1, PART_BLOCKS),
                    data, response, aborted);
      if (aborted || response != RESP_SLVERR || data != 0)
        fail($sformatf("read of a core window in core reset: rresp %0d, data 0x%08h, expected SLVERR and zero", response, data));
    end
    axi.write_strobed(part_address(1, PART_AMPL), 32'h0000_0055, 4'hF, response, aborted);
    if (aborted || response != RESP_SLVERR)
      fail($sformatf("write of AMPL in core reset: bresp %0d, expected SLVERR", response));
    axi.write_strobed(ADDR_PLAN + 12'(4 * 200), 32'hDEAD_BEEF, 4'hF, response, aborted);
    if (aborted || response != RESP_SLVERR)
      fail($sformatf("write of PLAN[200] in core reset: bresp %0d, expected SLVERR", response));
    axi.read_expect(ADDR_ID, ID_VALUE, '1, "ID in core reset");
    axi.write(ADDR_NOISE + 12'hC, 32'h0000_0077);
    axi.read_expect(ADDR_NOISE + 12'hC, 32'h0000_0077, '1, "NOISE3 written in core reset");
    if (edges_since(fall) < 64)
      wait_cycles(64 - int'(edges_since(fall)));

    // Release, with a marker and a read in the first cycle after
    release_cycle = cycle + 4;
    samples.start_at(release_cycle, 250, 1'b1);
    while (cycle < release_cycle)
      wait_cycles(1);
    set_core_reset(1'b0);
    rise = cycle;
    answered = 1'b0;
    axi.skip_align = 1'b1;
    while (!answered) begin
      axi.read_once(ADDR_STATUS, data, response, aborted);
      if (aborted)
        fail("a read after the core reset was cut short");
      else if (response == RESP_OKAY) begin
        answered = 1'b1;
        if (data != 32'h0)
          fail($sformatf("STATUS 0x%08h after the core reset, expected zero (disarmed)", data));
      end
      else if (axi.read_taken_cycle - rise > OPEN_EDGES)
        fail($sformatf("a read taken %0d edges after the core reset pin rose ended with rresp %0d",
                       axi.read_taken_cycle - rise, response));
      if (cycle - rise > 200)
        break;
    end

    if (!answered)
      fail("no read after the core reset ended with OKAY within 200 cycles");

    // Disarmed: no estimate taken and no burst. Within the short block the counter holds its reset
    // value if the design missed the marker, and counts the short block's samples if it saw it.
    wait_cycles(600);
    sent_before = samples.lead_index;
    axi.read(ADDR_COUNTER, data);
    sent_after = samples.lead_index;
    if (data == COUNTER_RESET)
      plan_offset = 0;
    else if (int'(data) >= sent_before - 2 && int'(data) <= sent_after - 1)
      plan_offset = 1;
    else
      fail($sformatf("COUNTER 0x%08h in the short block after the core reset, expected 0x%06h or %0d to %0d", data,
                     COUNTER_RESET, sent_before - 2, sent_after - 1));
    note($sformatf("after the core reset the counter started at the %s marker", plan_offset ? "first" : "second"));
    axi.read_expect(ADDR_STATUS, 32'h0, '1, "STATUS while disarmed");
  endtask

endmodule
