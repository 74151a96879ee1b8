// Unit testbench of the weight engine against the engine vectors of the reference model
`timescale 1ns / 1ps

module tb_mud_weights;

  localparam int SETS = 11;
  localparam int ENTRIES = 32;
  localparam longint BLOCK_CYCLES = 2304;
  localparam longint TIMEOUT = 200000;

  // Entry fates as the scheduler resolves them
  localparam int FIRE = 0;
  localparam int STALE = 1;
  localparam int REJECT = 2;
  localparam int DUPLICATE = 3;
  localparam int DROP = 4;

  // Set framing as the source sends it
  localparam int GOOD = 0;
  localparam int SHORT = 1;
  localparam int LONG = 2;
  localparam int CUT = 3;
  localparam int NONE = 4;

  // Scenario, in fetch order. Group 0 is the ordinary frame (all four partitions on one marker,
  // two sets converted early and two sent late). Group 1 has a rejected entry, a stale one, a
  // duplicate on one boundary and a fired set with an early ce_last. Group 2 has an entry skipped
  // after its set was loaded and a fired set without ce_last on entry 255. Group 3 is ordinary.
  // Group 4 is disarmed while the first set is converted, with the second set cut after 100
  // entries, the third not sent and the fourth entry unresolved, and its bursts start after the
  // disarm. Group 5 follows the next arm. Group 6 is disarmed after both its sets are converted,
  // with the third entry unresolved and its set held off, and its bursts start after the disarm.
  // Group 7 has a stale entry with an early ce_last, and is disarmed with a whole set and a set cut
  // after 100 entries, both of unresolved entries. A fired entry whose set is not whole gets a set
  // of zero words.
  int entry_part [ENTRIES] = '{0, 1, 2, 3,  0, 1, 2, 2, 3, 0,  1, 0, 1, 3,  2, 3, 0,
                               0, 1, 2, 3,  3, 0, 1, 2, 2,  1, 3, 0,  2, 1, 0};
  int entry_set [ENTRIES] = '{0, 1, 2, 3,  4, 5, 5, 6, 7, 8,  9, 0, 10, 9,  4, 6, 7,
                              1, 2, 3, 5,  3, 5, 8, 4, 10,  9, 6, 0,  7, 8, 2};
  int entry_fate [ENTRIES] = '{FIRE, FIRE, FIRE, FIRE,
                               REJECT, STALE, FIRE, DUPLICATE, FIRE, FIRE,
                               STALE, FIRE, FIRE, FIRE,
                               FIRE, FIRE, FIRE,
                               FIRE, FIRE, FIRE, DROP,
                               FIRE, FIRE, FIRE, STALE, FIRE,
                               FIRE, FIRE, DROP,
                               STALE, DROP, DROP};
  int entry_frame [ENTRIES] = '{GOOD, GOOD, GOOD, GOOD,
                                GOOD, GOOD, GOOD, GOOD, SHORT, GOOD,
                                GOOD, LONG, GOOD, GOOD,
                                GOOD, GOOD, GOOD,
                                GOOD, CUT, NONE, NONE,
                                GOOD, GOOD, SHORT, GOOD, GOOD,
                                GOOD, GOOD, GOOD,
                                SHORT, GOOD, CUT};
  int entry_group [ENTRIES] = '{0, 0, 0, 0,  1, 1, 1, 1, 1, 1,  2, 2, 2, 2,  3, 3, 3,
                                4, 4, 4, 4,  5, 5, 5, 5, 5,  6, 6, 6,  7, 7, 7};
  localparam int GROUPS = 8;
  localparam int CONVERT_DISARM = 4;
  localparam int LATE_DISARM = 6;
  localparam int DROP_DISARM = 7;
  localparam int CUT_LENGTH = 100;

  // Arms and their expected counts at the following disarm
  localparam int ARMS = 3;
  int entry_arm [ENTRIES] = '{0, 0, 0, 0,  0, 0, 0, 0, 0, 0,  0, 0, 0, 0,  0, 0, 0,
                              0, 0, 0, 0,  1, 1, 1, 1, 1,  1, 1, 1,  2, 2, 2};
  int expect_accepted [ARMS] = '{16, 6, 1};
  int expect_discarded [ARMS] = '{7, 2, 3};
  localparam int EXPECT_FRAMING = 4;

  // Vectors
  logic [63:0] set_memory [SETS * 256];
  logic [15:0] noise_memory [SETS];
  logic [41:0] expect_memory [SETS * 768];

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] ce_data = '0;
  logic ce_last = 1'b0;
  logic ce_valid = 1'b0;
  wire ce_ready;
  logic [15:0] noise [4] = '{16'h0100, 16'h0100, 16'h0100, 16'h0100};
  logic ent_fetch_valid = 1'b0;
  logic [1:0] ent_fetch_part = '0;
  logic ent_fetch_reject = 1'b0;
  wire ent_fetch_ready;
  logic ent_done_valid = 1'b0;
  logic ent_done_fired = 1'b0;
  logic [3:0] burst_fire = '0;
  logic armed = 1'b0;
  wire [31:0] wgt_data;
  wire [9:0] wgt_addr;
  wire [3:0] wgt_valid;
  logic [3:0] wgt_ready = '0;
  wire [7:0] sets_accepted;
  wire [7:0] sets_discarded;
  wire ce_framing_error;

  always #4.34 clk = ~clk;

  mud_weights u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .ce_data(ce_data),
    .ce_last(ce_last),
    .ce_valid(ce_valid),
    .ce_ready(ce_ready),
    .noise0(noise[0]),
    .noise1(noise[1]),
    .noise2(noise[2]),
    .noise3(noise[3]),
    .ent_fetch_valid(ent_fetch_valid),
    .ent_fetch_part(ent_fetch_part),
    .ent_fetch_reject(ent_fetch_reject),
    .ent_fetch_ready(ent_fetch_ready),
    .ent_done_valid(ent_done_valid),
    .ent_done_fired(ent_done_fired),
    .burst_fire(burst_fire),
    .armed(armed),
    .wgt_data(wgt_data),
    .wgt_addr(wgt_addr),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .sets_accepted(sets_accepted),
    .sets_discarded(sets_discarded),
    .ce_framing_error(ce_framing_error)
  );

  int errors = 0;
  longint cycle = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Scenario state
  longint fire_cycle [ENTRIES];
  longint burst_cycle [ENTRIES];
  int w_count [ENTRIES];
  int b_count [ENTRIES];
  int w_last [ENTRIES];
  int b_last [ENTRIES];
  int zero_words [ENTRIES];
  int sets_offered = 0;
  int framing_pulses = 0;
  int arm_count = 0;
  int cut_entry = -1;
  bit scenario_done = 1'b0;

  // Entries that get a set of weights, and those whose set is real
  function automatic bit delivers(int e);
    return entry_fate[e] == FIRE;
  endfunction

  function automatic bit real_set(int e);
    return entry_fate[e] == FIRE && entry_frame[e] == GOOD;
  endfunction

  // Source of estimate sets, in fetch order, with random gaps. Stimulus is driven and the ready
  // signals sampled at the falling edge, so a transfer happens at the rising edge that follows.
  // A disarm ends the offer, and the source goes on with the first set of the next arm.
  task automatic offer(input logic [63:0] data, input logic last, output bit taken);
    @(negedge clk);
    while ($urandom_range(0, 99) < 20) begin
      ce_valid = 1'b0;
      @(negedge clk);
    end
    ce_data = data;
    ce_last = last;
    ce_valid = 1'b1;
    while (!ce_ready && armed) @(negedge clk);
    taken = armed;
  endtask

  initial begin : source
    int length;
    bit taken;
    bit abandoned [ARMS];
    for (int e = 0; e < ENTRIES; e++) begin
      wait (arm_count > entry_arm[e] && armed);
      if (abandoned[entry_arm[e]]) continue;
      case (entry_frame[e])
        SHORT: length = 100;
        LONG: length = 300;
        CUT: length = CUT_LENGTH;
        NONE: length = 0;
        default: length = 256;
      endcase
      for (int i = 0; i < length; i++) begin
        offer(set_memory[256 * entry_set[e] + (i % 256)], i == length - 1 && entry_frame[e] != CUT, taken);
        if (!taken) break;
      end
      @(negedge clk);
      ce_valid = 1'b0;
      if (!taken || entry_frame[e] == CUT) begin
        if (entry_frame[e] == CUT) cut_entry = e;
        wait (!armed);
        abandoned[entry_arm[e]] = 1'b1;
      end
      sets_offered = e + 1;
    end
  end

  // ce_ready stays low from the cycle after a disarm until the next arm
  bit armed_before = 1'b0;

  always @(posedge clk) begin
    if (!armed && !armed_before && ce_ready) fail("ce_ready high while disarmed");
    armed_before <= armed;
  end

  // Scheduler side of Interface A
  task automatic fetch(int e);
    @(negedge clk);
    ent_fetch_valid = 1'b1;
    ent_fetch_part = entry_part[e][1:0];
    ent_fetch_reject = entry_fate[e] == REJECT;
    while (!ent_fetch_ready) @(negedge clk);
  endtask

  task automatic fetch_arm(int a);
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_arm[e] == a) fetch(e);
    end
    @(negedge clk);
    ent_fetch_valid = 1'b0;
  endtask

  task automatic resolve(int e);
    @(negedge clk);
    ent_done_valid = 1'b1;
    ent_done_fired = entry_fate[e] == FIRE || entry_fate[e] == DUPLICATE;
    fire_cycle[e] = cycle;
    @(negedge clk);
    ent_done_valid = 1'b0;
  endtask

  // The noise value of a partition may change once every earlier set for it has sent its B
  function automatic bit noise_free(int e);
    for (int d = 0; d < e; d++) begin
      if (entry_part[d] == entry_part[e] && delivers(d) && b_count[d] < 256) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit delivered_before(int first);
    for (int d = 0; d < first; d++) begin
      if (delivers(d) && (w_count[d] < 512 || b_count[d] < 256)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic arm();
    @(negedge clk);
    armed = 1'b1;
    arm_count++;
    $display("cycle %0d: arm", cycle);
  endtask

  // Disarm, then check the counts of the arm that ends
  task automatic disarm();
    @(negedge clk);
    armed = 1'b0;
    repeat (8) @(negedge clk);
    if (int'(sets_accepted) != expect_accepted[arm_count - 1]) begin
      fail($sformatf("arm %0d: sets accepted %0d", arm_count - 1, sets_accepted));
    end
    if (int'(sets_discarded) != expect_discarded[arm_count - 1]) begin
      fail($sformatf("arm %0d: sets discarded %0d", arm_count - 1, sets_discarded));
    end
  endtask

  // Burst start at the next marker, which may follow a disarm
  task automatic burst(int first, int last, logic [3:0] fired, int delay);
    string note;
    repeat (delay) @(negedge clk);
    burst_fire = fired;
    note = armed ? "" : ", disarmed";
    $display("cycle %0d: burst start, partitions %b%s", cycle, fired, note);
    for (int e = first; e <= last; e++) begin
      if (entry_fate[e] == FIRE || entry_fate[e] == DUPLICATE) burst_cycle[e] = cycle;
    end
    @(negedge clk);
    burst_fire = 4'b0000;
  endtask

  initial begin : scheduler
    int first;
    int last;
    logic [3:0] fired;
    for (int e = 0; e < ENTRIES; e++) begin
      fire_cycle[e] = -1;
      burst_cycle[e] = -1;
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    arm();
    fork
      fetch_arm(0);
    join_none

    repeat (1500) @(negedge clk);
    for (int g = 0; g < GROUPS; g++) begin
      first = ENTRIES;
      last = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_group[e] == g) begin
          first = e < first ? e : first;
          last = e;
        end
      end

      // The disarm groups start from an idle engine, so the weights of group 6 are sent while the
      // engine is disarmed. Group 2 and group 7 start with an entry that is skipped after its set
      // is loaded.
      if (g >= CONVERT_DISARM) wait (delivered_before(first));
      if (!armed) begin
        arm();
        fork
          fetch_arm(entry_arm[first]);
        join_none
      end
      if (g == 2 || g == DROP_DISARM) wait (sets_offered > first);
      if (g == CONVERT_DISARM) wait (cut_entry == 18);
      for (int e = first; e <= last; e++) begin
        if (real_set(e)) wait (noise_free(e));
      end
      fired = 4'b0000;
      for (int e = first; e <= last; e++) begin
        if (entry_fate[e] == REJECT || entry_fate[e] == DROP) continue;
        if (real_set(e)) noise[entry_part[e]] = noise_memory[entry_set[e]];
        resolve(e);
        if (entry_fate[e] != STALE) fired[entry_part[e]] = 1'b1;
      end

      if (g == CONVERT_DISARM) begin
        wait (u_dut.u_stream.active && u_dut.u_stream.mode == 2'd0);
        repeat ($urandom_range(1, 600)) @(negedge clk);
        if (!(u_dut.u_stream.active && u_dut.u_stream.mode == 2'd0 && u_dut.u_stream.part == 2'd0)) begin
          fail("no convert running at the disarm");
        end
        if (!u_dut.u_sets.set_open || u_dut.u_sets.set_count == 8'd0) fail("no set partly received at the disarm");
        $display("cycle %0d: disarm during a convert, %0d entries of a set received", cycle, u_dut.u_sets.set_count);
        disarm();
        fork
          burst(first, last, fired, $urandom_range(200, 2304));
          begin
            repeat ($urandom_range(20, 3000)) @(negedge clk);
            arm();
            fetch_arm(1);
          end
        join
      end else if (g == LATE_DISARM) begin
        wait (u_dut.u_sets.half_state[0] == 3'd3 && u_dut.u_sets.half_state[1] == 3'd3);
        repeat ($urandom_range(1, 300)) @(negedge clk);
        $display("cycle %0d: disarm with both sets converted", cycle);
        disarm();
        burst(first, last, fired, $urandom_range(200, 2304));
      end else if (g == DROP_DISARM) begin
        wait (cut_entry == 31);
        repeat ($urandom_range(1, 300)) @(negedge clk);
        if (!u_dut.u_sets.set_open || u_dut.u_sets.set_count == 8'd0) fail("no set partly received at the disarm");
        $display("cycle %0d: disarm with a whole set and a cut set of unresolved entries", cycle);
        disarm();
      end else begin
        burst(first, last, fired, $urandom_range(200, 2304));
      end
      repeat ($urandom_range(100, 600)) @(negedge clk);
    end
    scenario_done = 1'b1;
  end

  // Partitions: each word is staged and retires under the hold-off rules, and wgt_ready is an
  // allowance for one word two cycles later, given only while the staging has room. With +ideal
  // every partition gives an allowance in every cycle and retires at once.
  bit ideal = 1'b0;
  int stage_entry [4][$];
  int stage_address [4][$];
  logic [3:0] ready_before1 = '0;
  logic [3:0] ready_before2 = '0;
  int b_complete [4] = '{-1, -1, -1, -1};

  // Entry whose words a partition takes next, by kind
  function automatic int owner(int p, bit w_word);
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_part[e] == p && delivers(e) && (w_word ? w_count[e] < 512 : b_count[e] < 256)) return e;
    end
    return -1;
  endfunction

  function automatic bit may_retire(int p, int e, int address);
    int k;
    if (ideal) return 1'b1;
    if (address >= 512) begin
      // Next B set busy until the previous set's first block begins processing
      return b_complete[p] < 0 || b_complete[p] == e ||
             (burst_cycle[b_complete[p]] >= 0 && cycle >= burst_cycle[b_complete[p]] + BLOCK_CYCLES);
    end
    k = address / 4;
    return burst_cycle[e] >= 0 && cycle >= burst_cycle[e] + 300 + 3 * k;
  endfunction

  always @(posedge clk) begin
    int e;
    int address;
    logic [41:0] expected;
    if (ce_framing_error) framing_pulses++;
    if ($countones(wgt_valid) > 1) fail("more than one wgt_valid");
    for (int p = 0; p < 4; p++) begin
      if (wgt_valid[p]) begin
        address = int'(wgt_addr);
        if (!ready_before2[p]) fail($sformatf("partition %0d: word without an allowance", p));
        e = owner(p, address < 512);
        if (e < 0) begin
          fail($sformatf("partition %0d: unexpected word at %0d", p, address));
        end else begin
          expected = real_set(e) ? expect_memory[768 * entry_set[e] + address] : {address[9:0], 32'd0};
          if (!real_set(e) && wgt_data == 32'd0) zero_words[e]++;
          if (expected[41:32] != address[9:0] || expected[31:0] != wgt_data) begin
            fail($sformatf("partition %0d entry %0d set %0d address %0d: %08h, expected %08h",
                           p, e, entry_set[e], address, wgt_data, expected[31:0]));
          end
          if (address >= 768) fail("reserved address");
          if (address < 512) begin
            if (address <= w_last[e]) fail($sformatf("entry %0d: W word %0d out of order", e, address));
            if (burst_cycle[e] < 0 || cycle < burst_cycle[e]) fail($sformatf("entry %0d: W before the burst start", e));
            w_last[e] = address;
            w_count[e]++;
          end else begin
            if (address <= b_last[e]) fail($sformatf("entry %0d: B word %0d out of order", e, address));
            if (fire_cycle[e] < 0 || cycle < fire_cycle[e]) fail($sformatf("entry %0d: B before the entry fired", e));
            b_last[e] = address;
            b_count[e]++;
          end
          stage_entry[p].push_back(e);
          stage_address[p].push_back(address);
        end
      end

      // Retire one staged word a cycle
      if (stage_entry[p].size() > 0) begin
        e = stage_entry[p][0];
        address = stage_address[p][0];
        if (may_retire(p, e, address)) begin
          void'(stage_entry[p].pop_front());
          void'(stage_address[p].pop_front());
          if (address == 767) b_complete[p] = e;
        end
      end
    end

    ready_before2 <= ready_before1;
    ready_before1 <= wgt_ready;
    for (int p = 0; p < 4; p++) begin
      wgt_ready[p] <= ideal || (stage_entry[p].size() == 0 && $urandom_range(0, 99) < 85);
    end
  end

  // Job durations, from the job start to its last word or write-back
  longint job_begin;
  int job_mode_seen;
  longint job_cycles [3];
  int job_count [3];

  always @(posedge clk) begin
    string note;
    if (u_dut.u_sets.job_start) begin
      job_begin = cycle;
      job_mode_seen = int'(u_dut.u_sets.job_mode);
    end
    if (u_dut.u_stream.job_done) begin
      job_cycles[job_mode_seen] += cycle - job_begin;
      job_count[job_mode_seen]++;
      note = u_dut.u_sets.job_zero ? ", zero set," : "";
      $display("cycle %0d: %s job for partition %0d%s took %0d cycles", cycle,
               job_mode_seen == 0 ? "convert" : job_mode_seen == 1 ? "late" : "stream",
               u_dut.u_sets.job_part, note, cycle - job_begin);
    end
  end

  function automatic int zero_sets();
    int n = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (delivers(e) && !real_set(e) && zero_words[e] == 768) n++;
    end
    return n;
  endfunction

  // Run
  initial begin : run
    bit complete;
    string cases;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/engine";
    ideal = $test$plusargs("ideal");
    $readmemh({cases, "/sets.hex"}, set_memory);
    $readmemh({cases, "/noise.hex"}, noise_memory);
    $readmemh({cases, "/expect.hex"}, expect_memory);
    if (expect_memory[SETS * 768 - 1][41:32] !== 10'd767 || noise_memory[SETS - 1] === 'x) begin
      $fatal(1, "vectors not read from %s", cases);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      w_last[e] = -1;
      b_last[e] = 511;
    end
    // rst_n starts low without an edge, so a four-state simulator resets the flops at the first
    // clock edge, and ce_ready is checked after it
    @(posedge clk);
    #1;
    if (ce_ready !== 1'b0) fail("ce_ready high in reset");

    do begin
      @(posedge clk);
      complete = scenario_done;
      for (int e = 0; e < ENTRIES; e++) begin
        if (delivers(e) && (w_count[e] < 512 || b_count[e] < 256)) complete = 1'b0;
      end
    end while (!complete && cycle < TIMEOUT);
    repeat (200) @(posedge clk);

    for (int e = 0; e < ENTRIES; e++) begin
      if (delivers(e) && (w_count[e] != 512 || b_count[e] != 256)) begin
        fail($sformatf("entry %0d: %0d W and %0d B words", e, w_count[e], b_count[e]));
      end
      if (delivers(e) && !real_set(e) && zero_words[e] != 768) begin
        fail($sformatf("entry %0d: %0d zero words of 768", e, zero_words[e]));
      end
    end
    if (framing_pulses != EXPECT_FRAMING) fail($sformatf("framing errors %0d", framing_pulses));
    if (armed || arm_count != ARMS) fail("scenario did not end disarmed");
    if (u_dut.u_stream.active || u_dut.u_sets.half_state[0] != 3'd0 || u_dut.u_sets.half_state[1] != 3'd0) begin
      fail("engine not idle at the end");
    end

    $display("cycles %0d, zero sets %0d, framing errors %0d", cycle, zero_sets(), framing_pulses);
    for (int m = 0; m < 3; m++) begin
      if (job_count[m] > 0) begin
        $display("%s jobs: %0d, mean %0d cycles a set", m == 0 ? "convert" : m == 1 ? "late" : "stream",
                 job_count[m], job_cycles[m] / longint'(job_count[m]));
      end
    end
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
