// Unit testbench of the weight engine against the engine vectors of the reference model
`timescale 1ns / 1ps

module tb_mud_weights;

  localparam int SETS = 11;
  localparam int MAX_ENTRIES = 128;
  localparam int MAX_ARMS = 32;
  localparam longint BLOCK_CYCLES = 2304;
  localparam longint FRAME_DEADLINE = 2768;
  localparam longint TIMEOUT = 400000;
  localparam int GAP_PERCENT = 20;

  // The engine sees a disarm or a framing error one cycle late, through its input register, so
  // a real word may still reach the pin in the cycle after the cut, but no later
  localparam longint CUT_LATENCY = 1;

  // Entry fates as the scheduler resolves them. DROP is left unresolved until a disarm.
  localparam int FIRE = 0;
  localparam int STALE = 1;
  localparam int REJECT = 2;
  localparam int DUPLICATE = 3;
  localparam int DROP = 4;

  // Set framing as the source sends it. CUT stops after its length and waits for a disarm or reset.
  localparam int GOOD = 0;
  localparam int SHORT = 1;
  localparam int LONG = 2;
  localparam int CUT = 3;
  localparam int NONE = 4;

  // How a set reached the engine
  localparam int LOADED = 0;
  localparam int PASSED = 1;
  localparam int EITHER = 2;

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
  wire [127:0] wgt_data;
  wire [39:0] wgt_addr;
  wire [3:0] wgt_valid;
  logic [3:0] wgt_ready = '0;
  wire [3:0] zero_weights;
  wire [7:0] sets_accepted;
  wire [7:0] sets_discarded;
  wire ce_framing_error;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #4.34 clk = ~clk;

  mud_weights u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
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
    .zero_weights(zero_weights),
    .sets_accepted(sets_accepted),
    .sets_discarded(sets_discarded),
    .ce_framing_error(ce_framing_error)
  );

  string test_name;
  string step = "start";
  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d (%s): %s", cycle, step, what);
  endfunction

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) fail(what);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // Entries in fetch order, over all arms of a run
  int entry_count = 0;
  int entry_part [MAX_ENTRIES];
  int entry_set [MAX_ENTRIES];
  int entry_fate [MAX_ENTRIES];
  int entry_frame [MAX_ENTRIES];
  int entry_length [MAX_ENTRIES];
  int entry_arm [MAX_ENTRIES];
  bit entry_release [MAX_ENTRIES];
  bit entry_chained [MAX_ENTRIES];
  longint release_at [MAX_ENTRIES];
  bit entry_void [MAX_ENTRIES];

  // What happened to each entry and its set
  bit fetched [MAX_ENTRIES];
  bit resolved [MAX_ENTRIES];
  bit offered [MAX_ENTRIES];
  bit whole [MAX_ENTRIES];
  int taken [MAX_ENTRIES];
  longint fire_cycle [MAX_ENTRIES];
  longint burst_cycle [MAX_ENTRIES];
  longint first_take [MAX_ENTRIES];
  longint last_take [MAX_ENTRIES];
  longint cut_cycle [MAX_ENTRIES];
  bit follows_burst [MAX_ENTRIES];

  // Words received for each entry
  int w_count [MAX_ENTRIES];
  int b_count [MAX_ENTRIES];
  int w_last [MAX_ENTRIES];
  int b_last [MAX_ENTRIES];
  longint first_w [MAX_ENTRIES];
  longint last_w [MAX_ENTRIES];
  longint last_b [MAX_ENTRIES];
  longint zeroed_cycle [MAX_ENTRIES];
  int zeroed_count [MAX_ENTRIES];
  int zeroed_address [MAX_ENTRIES];
  longint last_real [MAX_ENTRIES];
  bit all_zero [MAX_ENTRIES];
  logic [31:0] last_w_word [MAX_ENTRIES];
  logic [31:0] last_b_word [MAX_ENTRIES];

  // Run state
  int arm_count = 0;
  bit arm_abandoned [MAX_ARMS];
  int bursts [4];
  int zero_pulses [4];
  longint pulse_cycles [4][$];
  int framing_pulses = 0;
  int multi_port_cycles = 0;
  bit fetch_hold = 1'b0;
  int resolve_next = 0;
  int stall_plan [int];
  bit ideal = 1'b0;
  longint hold_from [4] = '{0, 0, 0, 0};
  longint hold_until [4] = '{0, 0, 0, 0};
  bit had_burst [4];

  function automatic int add(int part, int set, int fate, int frame = GOOD, int length = -1, bit offer_now = 1'b1);
    int e = entry_count;
    if (e >= MAX_ENTRIES) $fatal(1, "too many entries");
    entry_count++;
    entry_part[e] = part;
    entry_set[e] = set;
    entry_fate[e] = fate;
    entry_frame[e] = frame;
    if (length >= 0) begin
      entry_length[e] = length;
    end else begin
      case (frame)
        SHORT: entry_length[e] = 100;
        LONG: entry_length[e] = 300;
        CUT: entry_length[e] = 100;
        NONE: entry_length[e] = 0;
        default: entry_length[e] = 256;
      endcase
    end
    entry_arm[e] = armed ? arm_count - 1 : arm_count;
    entry_release[e] = offer_now;
    entry_chained[e] = 1'b0;
    release_at[e] = 0;
    entry_void[e] = 1'b0;
    fetched[e] = 1'b0;
    resolved[e] = 1'b0;
    offered[e] = 1'b0;
    whole[e] = 1'b0;
    taken[e] = 0;
    fire_cycle[e] = -1;
    burst_cycle[e] = -1;
    first_take[e] = -1;
    last_take[e] = -1;
    cut_cycle[e] = -1;
    follows_burst[e] = 1'b0;
    w_count[e] = 0;
    b_count[e] = 0;
    w_last[e] = -1;
    b_last[e] = 511;
    first_w[e] = -1;
    last_w[e] = -1;
    last_b[e] = -1;
    zeroed_cycle[e] = -1;
    zeroed_count[e] = 0;
    zeroed_address[e] = -1;
    last_real[e] = -1;
    all_zero[e] = 1'b1;
    return e;
  endfunction

  // Entries that get a set of weights
  function automatic bit delivers(int e);
    return entry_fate[e] == FIRE && !entry_void[e];
  endfunction

  function automatic bit complete(int e);
    return w_count[e] >= 512 && b_count[e] >= 256;
  endfunction

  function automatic bit all_delivered();
    for (int e = 0; e < entry_count; e++) begin
      if (delivers(e) && !complete(e)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit delivered_before(int first);
    for (int d = 0; d < first; d++) begin
      if (delivers(d) && !complete(d)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The noise value of a partition may change once every earlier set for it has sent its B
  function automatic bit noise_free(int e);
    for (int d = 0; d < e; d++) begin
      if (entry_part[d] == entry_part[e] && delivers(d) && b_count[d] < 256) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The engine takes a set's first entry and the burst start through registers of its own, so a
  // first entry taken within three cycles after the burst start may go either way
  function automatic int set_class(int e);
    if (first_take[e] < 0 || burst_cycle[e] < 0 || first_take[e] < burst_cycle[e]) return LOADED;
    if (first_take[e] > burst_cycle[e] + 3) return PASSED;
    return EITHER;
  endfunction

  // A set that must have passed through, or was seen to (its first W word before its last entry)
  function automatic bit passed_through(int e);
    return set_class(e) == PASSED || (whole[e] && first_w[e] >= 0 && first_w[e] < last_take[e]);
  endfunction

  function automatic string whole_note(int e);
    if (whole[e]) return "";
    return ", not whole";
  endfunction

  function automatic string class_name(int e);
    if (first_take[e] < 0) return "no set";
    case (set_class(e))
      LOADED: return "loaded";
      PASSED: return "passed through";
      default: return passed_through(e) ? "passed through" : "loaded or passed";
    endcase
  endfunction

  // A set offered after its burst start must pass through. It is offered some cycles later, so
  // that the engine has surely seen the burst start when it takes the first entry.
  function automatic void offer_later(int e);
    entry_release[e] = 1'b1;
    release_at[e] = cycle + 10;
  endfunction

  // Waits, polled at the falling edge
  task automatic settle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_taken(int e, int count);
    while (taken[e] < count && !offered[e]) @(negedge clk);
  endtask

  task automatic wait_offered(int e);
    while (!offered[e]) @(negedge clk);
  endtask

  task automatic wait_complete(int e);
    while (!complete(e)) @(negedge clk);
  endtask

  task automatic wait_b(int e, int count);
    while (b_count[e] < count) @(negedge clk);
  endtask

  task automatic wait_w(int e, int count);
    while (w_count[e] < count) @(negedge clk);
  endtask

  task automatic wait_all_delivered();
    while (!all_delivered()) @(negedge clk);
  endtask

  task automatic wait_noise_free(int e);
    while (!noise_free(e)) @(negedge clk);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // Source of estimate sets, in fetch order, with random gaps and planned stalls. Stimulus is
  // driven and the ready signals sampled at the falling edge, so a transfer happens at the rising
  // edge that follows. A disarm or a core reset ends the arm's offer. A chained set's first entry
  // follows the last entry of the set before it in the next cycle, without a gap.
  task automatic offer(input logic [63:0] data, input logic last, output bit accepted, input bit at_once = 1'b0);
    @(negedge clk);
    while (!at_once && $urandom_range(0, 99) < GAP_PERCENT) begin
      ce_valid = 1'b0;
      @(negedge clk);
    end
    ce_data = data;
    ce_last = last;
    ce_valid = 1'b1;
    while (!ce_ready && armed && rst_n) @(negedge clk);
    accepted = armed && rst_n;
  endtask

  task automatic send_set(int e, output bit chain);
    bit accepted = 1'b1;
    bit last;
    for (int i = 0; i < entry_length[e]; i++) begin
      if (stall_plan.exists(512 * e + i)) begin
        @(negedge clk);
        ce_valid = 1'b0;
        repeat (stall_plan[512 * e + i]) @(negedge clk);
      end
      last = i == entry_length[e] - 1 && entry_frame[e] != CUT;
      offer(set_memory[256 * entry_set[e] + (i % 256)], last, accepted, i == 0 && entry_chained[e]);
      if (!accepted) break;
      if (i == 0) first_take[e] = cycle;
      last_take[e] = cycle;
      taken[e]++;
      if (i == 255 && last) whole[e] = 1'b1;
      if ((last && i < 255) || (i == 255 && !last)) cut_cycle[e] = cycle;
    end
    chain = accepted && entry_frame[e] != CUT && e + 1 < entry_count && entry_chained[e + 1] && !entry_void[e + 1] &&
            entry_arm[e + 1] == entry_arm[e] && entry_release[e + 1] && cycle >= release_at[e + 1];
    if (chain) begin
      offered[e] = 1'b1;
      return;
    end
    @(negedge clk);
    ce_valid = 1'b0;
    ce_last = 1'b0;
    if (accepted && entry_frame[e] == CUT) begin
      while (armed && rst_n) @(negedge clk);
      accepted = 1'b0;
    end
    if (!accepted) arm_abandoned[entry_arm[e]] = 1'b1;
    offered[e] = 1'b1;
  endtask

  int source_next = 0;

  function automatic bit arm_over(int a);
    return a < arm_count - 1 || (a == arm_count - 1 && !armed) || arm_abandoned[a];
  endfunction

  initial begin : source
    int e;
    bit chain = 1'b0;
    forever begin
      if (!chain) @(negedge clk);
      chain = 1'b0;
      if (source_next < entry_count) begin
        e = source_next;
        if (entry_void[e] || arm_over(entry_arm[e])) begin
          offered[e] = 1'b1;
          source_next++;
        end else if (armed && entry_arm[e] == arm_count - 1 && entry_release[e] && cycle >= release_at[e]) begin
          send_set(e, chain);
          source_next++;
        end
      end
    end
  end

  // Scheduler side of the engine: fetches in plan order while armed, one resolution a cycle,
  // burst starts
  int fetch_next = 0;

  initial begin : fetcher
    int e;
    forever begin
      @(negedge clk);
      ent_fetch_valid = 1'b0;
      while (fetch_next < entry_count && (entry_void[fetch_next] || arm_over(entry_arm[fetch_next]))) begin
        fetch_next++;
      end
      if (!fetch_hold && armed && rst_n && fetch_next < entry_count && entry_arm[fetch_next] == arm_count - 1) begin
        e = fetch_next;
        ent_fetch_valid = 1'b1;
        ent_fetch_part = entry_part[e][1:0];
        ent_fetch_reject = entry_fate[e] == REJECT;
        if (ent_fetch_ready) begin
          fetched[e] = 1'b1;
          fetch_next++;
        end
      end
    end
  end

  // Entries are resolved in fetch order, rejected ones aside
  task automatic resolve(int e);
    while (resolve_next < e && (entry_fate[resolve_next] == REJECT || entry_fate[resolve_next] == DROP ||
                                resolved[resolve_next] || entry_void[resolve_next])) begin
      resolve_next++;
    end
    if (resolve_next != e || entry_fate[e] == REJECT) $fatal(1, "scenario resolves entry %0d out of order", e);
    while (!fetched[e]) @(negedge clk);
    // A cut set that passes through sends real words before its cut, so it takes its noise too
    if (entry_fate[e] == FIRE && entry_frame[e] != NONE && noise[entry_part[e]] != noise_memory[entry_set[e]]) begin
      wait_noise_free(e);
      noise[entry_part[e]] = noise_memory[entry_set[e]];
    end
    @(negedge clk);
    ent_done_valid = 1'b1;
    ent_done_fired = entry_fate[e] == FIRE || entry_fate[e] == DUPLICATE;
    fire_cycle[e] = cycle;
    resolved[e] = 1'b1;
    resolve_next = e + 1;
    @(negedge clk);
    ent_done_valid = 1'b0;
  endtask

  task automatic resolve_range(int first, int last);
    for (int e = first; e <= last; e++) begin
      if (entry_fate[e] != REJECT && entry_fate[e] != DROP) resolve(e);
    end
  endtask

  // Burst start at the next marker, for every fired entry of those partitions still waiting
  task automatic burst(logic [3:0] fired);
    string note;
    @(negedge clk);
    burst_fire = fired;
    note = armed ? "" : ", disarmed";
    $display("cycle %0d: burst start, partitions %b%s", cycle, fired, note);
    for (int e = 0; e < entry_count; e++) begin
      if (fired[entry_part[e]] && resolved[e] && !entry_void[e] && burst_cycle[e] < 0 &&
          (entry_fate[e] == FIRE || entry_fate[e] == DUPLICATE)) begin
        burst_cycle[e] = cycle;
        follows_burst[e] = had_burst[entry_part[e]];
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (fired[p]) begin
        bursts[p]++;
        had_burst[p] = 1'b1;
      end
    end
    @(negedge clk);
    burst_fire = 4'b0000;
  endtask

  task automatic arm();
    @(negedge clk);
    armed = 1'b1;
    arm_count++;
    $display("cycle %0d: arm %0d", cycle, arm_count - 1);
  endtask

  // A fired entry whose set had not begun at the disarm gets a zero set, cut at the disarm
  function automatic bit unbegun_at_disarm(int e);
    return delivers(e) && resolved[e] && taken[e] == 0;
  endfunction

  // Disarm, then check the counts of the arm that ends. A set is taken whole when its ce_last
  // came on entry 255. It is discarded when any of it came and it does not supply a burst, and
  // when its entry fired and none of it came, as it is then replaced by zero words.
  task automatic disarm();
    int a;
    int accepted_count = 0;
    int discarded_count = 0;
    fetch_hold = 1'b1;
    @(negedge clk);
    armed = 1'b0;
    fetch_hold = 1'b0;
    a = arm_count - 1;
    $display("cycle %0d: disarm", cycle);
    for (int e = 0; e < entry_count; e++) begin
      if (entry_arm[e] == a && (taken[e] > 0 || unbegun_at_disarm(e)) && !whole[e] && cut_cycle[e] < 0) begin
        cut_cycle[e] = cycle;
      end
    end
    settle(8);
    for (int e = 0; e < entry_count; e++) begin
      if (entry_arm[e] != a || entry_void[e]) continue;
      if (whole[e]) accepted_count++;
      if ((taken[e] > 0 && !(delivers(e) && whole[e])) || unbegun_at_disarm(e)) discarded_count++;
    end
    check(int'(sets_accepted) == accepted_count,
          $sformatf("arm %0d: sets accepted %0d, expected %0d", a, sets_accepted, accepted_count));
    check(int'(sets_discarded) == discarded_count,
          $sformatf("arm %0d: sets discarded %0d, expected %0d", a, sets_discarded, discarded_count));
    $display("cycle %0d: arm %0d ended with %0d sets taken whole and %0d discarded", cycle, a,
             sets_accepted, sets_discarded);
  endtask

  // Partitions: each word is staged and retires under the hold-off rules, and wgt_ready is an
  // allowance for one word two cycles later, given only while the staging has room. With +ideal
  // every partition gives an allowance in every cycle and retires at once. A partition may be held
  // (wgt_ready low) over a window of cycles.
  int stage_entry [4][$];
  int stage_address [4][$];
  logic [3:0] ready_before1 = '0;
  logic [3:0] ready_before2 = '0;
  int b_complete [4] = '{-1, -1, -1, -1};

  // Entry whose words a partition takes next, by kind
  function automatic int owner(int p, bit w_word);
    for (int e = 0; e < entry_count; e++) begin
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
    // W group of bin pair k waits for the old burst's last block to pass it
    k = address / 4;
    return burst_cycle[e] >= 0 && (!follows_burst[e] || cycle >= burst_cycle[e] + 300 + 3 * k);
  endfunction

  function automatic bit held(int p);
    return cycle >= hold_from[p] && cycle < hold_until[p];
  endfunction

  task automatic hold(int p, longint from, longint cycles);
    hold_from[p] = from;
    hold_until[p] = from + cycles;
    $display("cycle %0d: partition %0d holds wgt_ready low from cycle %0d for %0d cycles", cycle, p, from, cycles);
  endtask

  // Checks of every word on the four ports
  always @(posedge clk) begin
    int e;
    int address;
    logic [31:0] data;
    logic [31:0] expected;
    bit is_zero;
    bit equal;
    if (!rst_n) begin
      if (wgt_valid != 4'b0000) fail("wgt_valid in reset");
      if (zero_weights != 4'b0000) fail("zero_weights in reset");
    end else begin
      if (ce_framing_error) framing_pulses++;
      if ($countones(wgt_valid) > 1) multi_port_cycles++;
      for (int p = 0; p < 4; p++) begin
        if (zero_weights[p]) begin
          zero_pulses[p]++;
          pulse_cycles[p].push_back(cycle);
        end
        if (wgt_valid[p]) begin
          address = int'(wgt_addr[10 * p +: 10]);
          data = wgt_data[32 * p +: 32];
          checks++;
          if (!ready_before2[p]) fail($sformatf("partition %0d: word without an allowance", p));
          e = owner(p, address < 512);
          if (address >= 768) begin
            fail($sformatf("partition %0d: reserved address %0d", p, address));
          end else if (e < 0) begin
            fail($sformatf("partition %0d: unexpected word at %0d", p, address));
          end else begin
            expected = expect_memory[768 * entry_set[e] + address][31:0];
            if (expect_memory[768 * entry_set[e] + address][41:32] != address[9:0]) fail("vector address");
            is_zero = data == 32'd0;
            equal = data == expected;
            if (!equal && !is_zero) begin
              fail($sformatf("partition %0d entry %0d set %0d address %0d: %08h, expected %08h or zero",
                             p, e, entry_set[e], address, data, expected));
            end
            if (!is_zero) all_zero[e] = 1'b0;
            if (is_zero && !equal) begin
              if (zeroed_cycle[e] < 0) begin
                zeroed_cycle[e] = cycle;
                zeroed_address[e] = address;
              end
              zeroed_count[e]++;
            end else if (!is_zero && zeroed_cycle[e] >= 0) begin
              fail($sformatf("partition %0d entry %0d address %0d: real word after zero words from address %0d",
                             p, e, address, zeroed_address[e]));
            end
            if (!is_zero && equal) last_real[e] = cycle;
            if (address < 512) begin
              if (address <= w_last[e]) fail($sformatf("entry %0d: W word %0d out of order", e, address));
              if (burst_cycle[e] < 0 || cycle < burst_cycle[e]) fail($sformatf("entry %0d: W before the burst start", e));
              if (first_w[e] < 0) first_w[e] = cycle;
              w_last[e] = address;
              w_count[e]++;
              last_w[e] = cycle;
              if (address == 511) last_w_word[e] = data;
            end else begin
              if (address <= b_last[e]) fail($sformatf("entry %0d: B word %0d out of order", e, address));
              if (fire_cycle[e] < 0 || cycle < fire_cycle[e]) fail($sformatf("entry %0d: B before the entry fired", e));
              b_last[e] = address;
              b_count[e]++;
              last_b[e] = cycle;
              if (address == 767) last_b_word[e] = data;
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
    end

    if (!rst_n) begin
      ready_before2 <= '0;
      ready_before1 <= '0;
      wgt_ready <= '0;
      for (int p = 0; p < 4; p++) begin
        stage_entry[p].delete();
        stage_address[p].delete();
      end
    end else begin
      ready_before2 <= ready_before1;
      ready_before1 <= wgt_ready;
      for (int p = 0; p < 4; p++) begin
        wgt_ready[p] <= !held(p) && (ideal || (stage_entry[p].size() == 0 && $urandom_range(0, 99) < 85));
      end
    end
  end

  // ce_ready stays low from the cycle after a disarm until the next arm, and in reset
  bit armed_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && ce_ready) fail("ce_ready high in reset");
    if (rst_n && !armed && !armed_before && ce_ready) fail("ce_ready high while disarmed");
    armed_before <= armed;
  end

  // Clock gate of the pair pipeline. The gate's enable is a register, so its value before an edge
  // says whether that edge reaches the data registers. While it is closed the pair may drive no
  // strobe or request, and no pair may be in flight or taken. The last pair of a job keeps age[6]
  // after its gains word until the next job shifts it out, so that bit counts only at offsets 36
  // and 37. A job counts as started early when its start pulse comes at most one cycle after the
  // first edge that the gate held back.
  wire gate_enable = u_dut.u_pair.u_gate.enable;
  wire [5:0] pair_at = u_dut.u_pair.at;
  wire [6:0] pair_age = u_dut.u_pair.age;
  wire pair_strobes = u_dut.take_even | u_dut.take_odd | u_dut.w_strobe | u_dut.wb_even_open | u_dut.wb_odd_open |
                      u_dut.b_strobe;
  wire pair_live = (pair_age[5:0] != 6'd0) | (pair_age[6] & (pair_at[0] | pair_at[1]));
  wire pair_taking = u_dut.pair_advance & pair_at[5] & u_dut.pair_start;
  wire job_starting = u_dut.job_start | u_dut.pass_start;

  longint clock_edges = 0;
  longint gated_edges = 0;
  longint data_edges = 0;
  int gate_windows = 0;
  int closed_length = 0;
  int shortest_window = 0;
  int early_starts = 0;
  bit gate_before = 1'b0;

  always @(posedge u_dut.u_pair.data_clk) data_edges++;

  always @(posedge clk) begin
    clock_edges++;
    if (!gate_enable) begin
      gated_edges++;
      closed_length++;
      if (gate_before) gate_windows++;
      if (closed_length <= 2 && job_starting) early_starts++;
      if (pair_strobes) begin
        fail($sformatf("gate closed with a pair strobe or request: at %b age %b", pair_at, pair_age));
      end
      if (pair_live || u_dut.pair_advance) begin
        fail($sformatf("gate closed with a pair in flight or the pipeline advancing: at %b age %b advance %b taking %b",
                       pair_at, pair_age, u_dut.pair_advance, pair_taking));
      end
    end else begin
      if (!gate_before && gate_windows > 0 && (shortest_window == 0 || closed_length < shortest_window)) begin
        shortest_window = closed_length;
      end
      closed_length = 0;
    end
    if (!rst_n && gate_enable && !test_mode) fail("gate open in reset");
    gate_before = gate_enable;
  end

  // Gate figures of the run, with a check that the gated clock really stopped
  task automatic report_gate();
    check(gated_edges > 0, "the pair's clock gate never closed");
    check(data_edges + gated_edges == clock_edges,
          $sformatf("gated clock gave %0d edges, expected %0d", data_edges, clock_edges - gated_edges));
    $display("tb_mud_weights gate: %0d of %0d cycles gated off (%0.1f%%), %0d closed windows, shortest %0d cycles, %0d jobs started early",
             gated_edges, clock_edges, 100.0 * real'(gated_edges) / real'(clock_edges), gate_windows, shortest_window,
             early_starts);
  endtask

  // Core reset in mid traffic. Everything of the arm in progress is given up, as the partitions
  // are reset too, so the sets finished so far get their final checks now.
  task automatic reset_assert(int cycles);
    fetch_hold = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    armed = 1'b0;
    fetch_hold = 1'b0;
    ent_fetch_valid = 1'b0;
    ent_done_valid = 1'b0;
    burst_fire = 4'b0000;
    $display("cycle %0d: core reset", cycle);
    for (int e = 0; e < entry_count; e++) begin
      if (!entry_void[e] && delivers(e) && complete(e)) check_entry(e);
      entry_void[e] = 1'b1;
    end
    for (int p = 0; p < 4; p++) begin
      bursts[p] = 0;
      zero_pulses[p] = 0;
      pulse_cycles[p].delete();
      had_burst[p] = 1'b0;
      b_complete[p] = -1;
      hold_until[p] = 0;
    end
    framing_pulses = 0;
    multi_port_cycles = 0;
    repeat (cycles) begin
      @(negedge clk);
      check(ce_ready === 1'b0 && wgt_valid === 4'b0000 && zero_weights === 4'b0000 && ce_framing_error === 1'b0,
            "outputs active in reset");
    end
    check(sets_accepted === 8'd0 && sets_discarded === 8'd0, "set counts not cleared by the reset");
  endtask

  // Reset ends and the engine is armed in the same cycle, with an estimate entry offered at once
  task automatic reset_release(int first);
    @(negedge clk);
    rst_n = 1'b1;
    armed = 1'b1;
    arm_count++;
    ce_data = set_memory[256 * entry_set[first]];
    ce_last = 1'b0;
    ce_valid = 1'b1;
    check(ce_ready === 1'b0, "ce_ready high in the first cycle after the reset");
    $display("cycle %0d: reset ends, arm %0d", cycle, arm_count - 1);
  endtask

  // zero_weights pulses while a partition is being sent zero words, from the fire or the cut of a
  // set that is not whole to its last word
  function automatic bit in_zero_window(int e, longint at);
    longint from = fire_cycle[e];
    longint to = last_w[e] > last_b[e] ? last_w[e] : last_b[e];
    if (cut_cycle[e] >= 0 && cut_cycle[e] < from) from = cut_cycle[e];
    return delivers(e) && !whole[e] && from >= 0 && at >= from && at <= to;
  endfunction

  function automatic int zero_set_at(int p, longint at);
    for (int e = 0; e < entry_count; e++) begin
      if (!entry_void[e] && entry_part[e] == p && in_zero_window(e, at)) return e;
    end
    return -1;
  endfunction

  function automatic int pulse_count(int e);
    int n = 0;
    foreach (pulse_cycles[entry_part[e]][i]) begin
      if (in_zero_window(e, pulse_cycles[entry_part[e]][i])) n++;
    end
    return n;
  endfunction

  // Final checks of each set against the vectors and the contract
  int expected_zero [4];
  int expected_framing;
  int deliveries [4];
  int passed_sets;
  int zero_sets;

  task automatic check_entry(int e);
    if (delivers(e)) begin
      deliveries[entry_part[e]]++;
      check(w_count[e] == 512 && b_count[e] == 256,
            $sformatf("entry %0d partition %0d: %0d W and %0d B words", e, entry_part[e], w_count[e], b_count[e]));
      if (passed_through(e)) passed_sets++;
      if (whole[e]) begin
        check(zeroed_count[e] == 0,
              $sformatf("entry %0d: whole set with %0d zero words, the first at address %0d in cycle %0d", e,
                        zeroed_count[e], zeroed_address[e], zeroed_cycle[e]));
        if (set_class(e) == PASSED) begin
          check(first_w[e] >= 0 && first_w[e] < last_take[e],
                $sformatf("entry %0d: passed through, but its first W word (cycle %0d) came after its last entry (cycle %0d)",
                          e, first_w[e], last_take[e]));
        end
      end else begin
        expected_zero[entry_part[e]]++;
        zero_sets++;
        check(pulse_count(e) > 0, $sformatf("entry %0d: zero words without a zero_weights pulse", e));
        check(last_w_word[e] == 32'd0 && last_b_word[e] == 32'd0,
              $sformatf("entry %0d: set not whole, but its last W or B word is real", e));
        if (set_class(e) == LOADED) begin
          check(all_zero[e], $sformatf("entry %0d: set not whole and loaded into a half, but not sent as zero words", e));
        end
        if (cut_cycle[e] >= 0) begin
          check(zeroed_cycle[e] > cut_cycle[e],
                $sformatf("entry %0d: zero word in cycle %0d (address %0d) before the cut in cycle %0d",
                          e, zeroed_cycle[e], zeroed_address[e], cut_cycle[e]));
          check(last_real[e] <= cut_cycle[e] + CUT_LATENCY,
                $sformatf("entry %0d: real word in cycle %0d after the cut in cycle %0d", e, last_real[e],
                          cut_cycle[e]));
        end
      end
    end else begin
      check(w_count[e] == 0 && b_count[e] == 0,
            $sformatf("entry %0d: %0d W and %0d B words for a set that supplies no burst", e, w_count[e], b_count[e]));
    end
    if ((entry_frame[e] == SHORT && taken[e] == entry_length[e]) || (entry_frame[e] == LONG && taken[e] >= 256)) begin
      expected_framing++;
    end
  endtask

  task automatic check_sets(int report);
    for (int p = 0; p < 4; p++) begin
      expected_zero[p] = 0;
      deliveries[p] = 0;
    end
    expected_framing = 0;
    passed_sets = 0;
    zero_sets = 0;
    for (int e = 0; e < entry_count; e++) begin
      if (entry_void[e]) continue;
      check_entry(e);
      if (report > 0 && delivers(e)) begin
        $display("  entry %0d partition %0d set %0d, %s%s: last B %0d cycles after the fire, last W %0d after the burst start",
                 e, entry_part[e], entry_set[e], class_name(e), whole_note(e),
                 last_b[e] - fire_cycle[e], last_w[e] - burst_cycle[e]);
        if (!whole[e]) begin
          $display("    %0d entries taken, cut in cycle %0d, %0d words replaced with zero from address %0d in cycle %0d, last real word in cycle %0d, %0d zero_weights pulses",
                   taken[e], cut_cycle[e], zeroed_count[e], zeroed_address[e], zeroed_cycle[e], last_real[e], pulse_count(e));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      check(deliveries[p] == bursts[p],
            $sformatf("partition %0d: %0d burst starts and %0d sets", p, bursts[p], deliveries[p]));
      check(zero_pulses[p] >= expected_zero[p],
            $sformatf("partition %0d: %0d zero_weights pulses for %0d sets with zero words", p, zero_pulses[p],
                      expected_zero[p]));
      foreach (pulse_cycles[p][i]) begin
        check(zero_set_at(p, pulse_cycles[p][i]) >= 0,
              $sformatf("partition %0d: zero_weights pulse in cycle %0d, but no set with zero words", p, pulse_cycles[p][i]));
      end
    end
    check(framing_pulses == expected_framing, $sformatf("%0d framing errors, expected %0d", framing_pulses, expected_framing));
    $display("cycle %0d: %0d sets passed through, %0d sets completed or replaced with zero words, %0d cycles with words on several ports",
             cycle, passed_sets, zero_sets, multi_port_cycles);
  endtask

  // Every run ends with a plain arm on an idle engine: one set for each partition, two converted
  // ahead of the burst and two passed through
  task automatic epilogue();
    int first;
    step = "epilogue";
    arm();
    first = entry_count;
    for (int p = 0; p < 4; p++) void'(add(p, (3 * p + 2) % SETS, FIRE));
    wait_taken(first, 256);
    wait_taken(first + 1, 256);
    resolve_range(first, first + 3);
    wait_b(first, 256);
    wait_b(first + 1, 256);
    burst(4'b1111);
    wait_all_delivered();
    for (int e = first + 2; e < first + 4; e++) check(passed_through(e), $sformatf("entry %0d did not pass through", e));
    settle(100);
    disarm();
  endtask

  // Groups of the first release. Group 0 is the ordinary frame (all four partitions on one
  // marker, two sets converted early, and the other two passed through at the burst start). Group
  // 1 has a rejected entry, a stale one, a duplicate on one boundary and a fired set with an early
  // ce_last. Group 2 has an entry skipped after its set was loaded and a fired set without ce_last
  // on entry 255. Group 3 is ordinary. Group 4 is disarmed while the first set is converted, with the
  // second set cut after 100 entries, the third not sent and the fourth entry unresolved, and its
  // bursts start after the disarm. Group 5 follows the next arm. Group 6 is disarmed after both its
  // sets are converted, with the third entry unresolved and its set held off, and its bursts start
  // after the disarm. Group 7 has a stale entry with an early ce_last, and is disarmed with a whole
  // set and a set cut after 100 entries, both of unresolved entries. Whether a set of groups 1 to 5
  // passes through or loads into a half depends on when its burst starts, and the checks follow
  // what happened. The counts of sets at each disarm do not depend on it.
  localparam int GROUP_ENTRIES = 32;
  localparam int GROUPS = 8;
  localparam int CONVERT_DISARM = 4;
  localparam int LATE_DISARM = 6;
  localparam int DROP_DISARM = 7;

  task automatic run_groups();
    int group_part [GROUP_ENTRIES] = '{0, 1, 2, 3,  0, 1, 2, 2, 3, 0,  1, 0, 1, 3,  2, 3, 0,
                                       0, 1, 2, 3,  3, 0, 1, 2, 2,  1, 3, 0,  2, 1, 0};
    int group_set [GROUP_ENTRIES] = '{0, 1, 2, 3,  4, 5, 5, 6, 7, 8,  9, 0, 10, 9,  4, 6, 7,
                                      1, 2, 3, 5,  3, 5, 8, 4, 10,  9, 6, 0,  7, 8, 2};
    int group_fate [GROUP_ENTRIES] = '{FIRE, FIRE, FIRE, FIRE,
                                       REJECT, STALE, FIRE, DUPLICATE, FIRE, FIRE,
                                       STALE, FIRE, FIRE, FIRE,
                                       FIRE, FIRE, FIRE,
                                       FIRE, FIRE, FIRE, DROP,
                                       FIRE, FIRE, FIRE, STALE, FIRE,
                                       FIRE, FIRE, DROP,
                                       STALE, DROP, DROP};
    int group_frame [GROUP_ENTRIES] = '{GOOD, GOOD, GOOD, GOOD,
                                        GOOD, GOOD, GOOD, GOOD, SHORT, GOOD,
                                        GOOD, LONG, GOOD, GOOD,
                                        GOOD, GOOD, GOOD,
                                        GOOD, CUT, NONE, NONE,
                                        GOOD, GOOD, SHORT, GOOD, GOOD,
                                        GOOD, GOOD, GOOD,
                                        SHORT, GOOD, CUT};
    int group_of [GROUP_ENTRIES] = '{0, 0, 0, 0,  1, 1, 1, 1, 1, 1,  2, 2, 2, 2,  3, 3, 3,
                                     4, 4, 4, 4,  5, 5, 5, 5, 5,  6, 6, 6,  7, 7, 7};
    int group_arm [GROUP_ENTRIES] = '{0, 0, 0, 0,  0, 0, 0, 0, 0, 0,  0, 0, 0, 0,  0, 0, 0,
                                      0, 0, 0, 0,  1, 1, 1, 1, 1,  1, 1, 1,  2, 2, 2};
    // Counts at each disarm, worked out by hand from the tables, which hold whether a set passes
    // through or loads into a half. Arm 0 takes 16 sets whole and discards 8: the sets of the
    // rejected, stale and duplicate entries 4, 5, 7 and 10, the framing errors of entries 8 and 11,
    // the set of entry 18 cut after 100 entries, and the set of entry 19, which fired but had not
    // begun at the disarm. Arm 1 takes 6 whole and discards the framing error of entry 23 and the
    // stale entry 24's set. The held-off set of entry 28 never began and its entry never fired, so
    // it is dropped without a count. Arm 2 takes entry 30's set whole and discards it with the
    // sets of entries 29 and 31.
    int expect_accepted [3] = '{16, 6, 1};
    int expect_discarded [3] = '{8, 2, 3};
    int first;
    int last;
    int e;
    logic [3:0] fired;
    int group_begin = entry_count;

    for (int i = 0; i < GROUP_ENTRIES; i++) begin
      e = add(group_part[i], group_set[i], group_fate[i], group_frame[i]);
      entry_arm[e] = group_arm[i];
    end
    arm();
    settle(1500);
    for (int g = 0; g < GROUPS; g++) begin
      step = $sformatf("group %0d", g);
      first = entry_count;
      last = 0;
      for (int i = 0; i < GROUP_ENTRIES; i++) begin
        if (group_of[i] == g) begin
          first = group_begin + i < first ? group_begin + i : first;
          last = group_begin + i;
        end
      end

      // The disarm groups start from an idle engine, so the weights of group 6 are sent while the
      // engine is disarmed. Group 2 and group 7 start with an entry that is skipped after its set
      // is loaded.
      if (g >= CONVERT_DISARM) begin
        while (!delivered_before(first)) @(negedge clk);
      end
      if (!armed) arm();
      if (g == 2 || g == DROP_DISARM) wait_offered(first);
      if (g == CONVERT_DISARM) wait_taken(first + 1, 100);
      fired = 4'b0000;
      for (int i = first; i <= last; i++) begin
        if (entry_fate[i] == REJECT || entry_fate[i] == DROP) continue;
        resolve(i);
        if (entry_fate[i] != STALE) fired[entry_part[i]] = 1'b1;
      end

      if (g == CONVERT_DISARM) begin
        wait_b(first, $urandom_range(1, 200));
        check(b_count[first] < 256, "no convert running at the disarm");
        check(taken[first + 1] > 0 && !whole[first + 1], "no set partly received at the disarm");
        $display("cycle %0d: disarm during a convert, %0d entries of a set received", cycle, taken[first + 1]);
        disarm();
        check(int'(sets_accepted) == expect_accepted[0] && int'(sets_discarded) == expect_discarded[0],
              "counts of the first arm differ from the hand count");
        fork
          begin
            settle($urandom_range(200, 2304));
            burst(fired);
          end
          begin
            settle($urandom_range(20, 3000));
            arm();
          end
        join
      end else if (g == LATE_DISARM) begin
        wait_b(first, 256);
        wait_b(first + 1, 256);
        settle($urandom_range(1, 300));
        check(w_count[first] == 0 && w_count[first + 1] == 0 && taken[last] == 0, "group 6 not converted and held at the disarm");
        $display("cycle %0d: disarm with both sets converted", cycle);
        disarm();
        check(int'(sets_accepted) == expect_accepted[1] && int'(sets_discarded) == expect_discarded[1],
              "counts of the second arm differ from the hand count");
        settle($urandom_range(200, 2304));
        burst(fired);
      end else if (g == DROP_DISARM) begin
        wait_taken(last, 100);
        settle($urandom_range(1, 300));
        check(taken[last] == 100 && !whole[last], "no set partly received at the disarm");
        $display("cycle %0d: disarm with a whole set and a cut set of unresolved entries", cycle);
        disarm();
        check(int'(sets_accepted) == expect_accepted[2] && int'(sets_discarded) == expect_discarded[2],
              "counts of the third arm differ from the hand count");
      end else begin
        settle($urandom_range(200, 2304));
        burst(fired);
      end
      settle($urandom_range(100, 600));
    end
    step = "groups end";
    wait_all_delivered();
    for (int i = 2; i < 4; i++) check(passed_through(group_begin + i), $sformatf("group 0 entry %0d did not pass through", i));
  endtask

  // The ordinary frame, four boundaries two block periods apart, each changing all four
  // partitions. Each set is offered two block periods ahead of its burst and resolved one block
  // before it. The times from the burst start to the last word are reported for each set.
  localparam int FRAME_BOUNDARIES = 4;

  task automatic run_frame();
    int first [FRAME_BOUNDARIES];
    longint boundary;
    longint latest;
    int e;
    step = "frame";
    arm();
    for (int b = 0; b < FRAME_BOUNDARIES; b++) begin
      first[b] = entry_count;
      for (int k = 0; k < 4; k++) void'(add((k + b) % 4, (4 * b + k) % SETS, FIRE, GOOD, -1, b == 0));
    end
    boundary = cycle + 2 * BLOCK_CYCLES;
    for (int b = 0; b < FRAME_BOUNDARIES; b++) begin
      step = $sformatf("frame boundary %0d", b);
      wait_cycle(boundary - BLOCK_CYCLES + 300);
      resolve_range(first[b], first[b] + 3);
      wait_cycle(boundary);
      burst(4'b1111);
      if (b + 1 < FRAME_BOUNDARIES) begin
        for (int k = 0; k < 4; k++) entry_release[first[b + 1] + k] = 1'b1;
      end
      boundary += 2 * BLOCK_CYCLES;
    end
    step = "frame end";
    wait_all_delivered();
    for (int b = 0; b < FRAME_BOUNDARIES; b++) begin
      latest = 0;
      for (int k = 0; k < 4; k++) begin
        e = first[b] + k;
        $display("frame boundary %0d partition %0d set %0d, %s: last B %0d, last W %0d cycles after the burst start",
                 b, entry_part[e], entry_set[e], class_name(e), last_b[e] - burst_cycle[e], last_w[e] - burst_cycle[e]);
        if (last_w[e] - burst_cycle[e] > latest) latest = last_w[e] - burst_cycle[e];
        if (k >= 2) check(passed_through(e), $sformatf("frame boundary %0d: set %0d did not pass through", b, k));
      end
      $display("frame boundary %0d: last W word %0d cycles after the burst start, %0d cycles before the deadline",
               b, latest, FRAME_DEADLINE - latest);
      check(latest <= FRAME_DEADLINE, $sformatf("frame boundary %0d: last W word after the deadline", b));
    end
    check(multi_port_cycles > 0, "no cycle with words on several ports");
    disarm();
  endtask

  // A partition that holds wgt_ready low for thousands of cycles holds up only work that must
  // follow its own: first while its set passes through and two others stream, then while its set
  // streams and another passes through. A third case, a stream queued behind a held stream, is
  // reported.
  task automatic run_ports();
    int a;
    int b;
    int c;
    int d;
    int stream;
    int through;
    int g;
    int h;
    step = "ports: pass-through held";
    arm();
    a = add(0, 0, FIRE);
    b = add(1, 1, FIRE);
    c = add(2, 2, FIRE);
    d = add(3, 5, FIRE);
    wait_taken(a, 256);
    wait_taken(b, 256);
    resolve_range(a, d);
    wait_b(a, 256);
    wait_b(b, 256);
    settle(50);
    hold(2, cycle + 1, 6000);
    burst(4'b1111);
    wait_cycle(hold_until[2] - 1);
    check(complete(a) && complete(b), "streams of partitions 0 and 1 held up by partition 2");
    $display("cycle %0d: partition 2 held, last W of partitions 0 and 1 %0d and %0d cycles after the burst start",
             cycle, last_w[a] - burst_cycle[a], last_w[b] - burst_cycle[b]);
    wait_all_delivered();
    check(passed_through(c) && passed_through(d), "held sets did not pass through");

    step = "ports: stream held";
    stream = add(1, 8, FIRE);
    through = add(3, 2, FIRE, GOOD, -1, 0);
    wait_taken(stream, 256);
    resolve_range(stream, through);
    wait_b(stream, 256);
    settle(50);
    hold(1, cycle + 1, 5000);
    burst(4'b1010);
    offer_later(through);
    wait_cycle(hold_until[1] - 1);
    check(complete(through), "pass-through of partition 3 held up by partition 1");
    check(w_count[stream] == 0, "words to a held partition");
    $display("cycle %0d: partition 1 held, partition 3 passed through in %0d cycles after its burst start",
             cycle, last_w[through] > last_b[through] ? last_w[through] - burst_cycle[through] : last_b[through] - burst_cycle[through]);
    wait_all_delivered();
    check(passed_through(through), "set did not pass through");

    step = "ports: stream behind a held stream";
    g = add(0, 5, FIRE);
    h = add(2, 8, FIRE);
    wait_taken(g, 256);
    wait_taken(h, 256);
    resolve_range(g, h);
    wait_b(g, 256);
    wait_b(h, 256);
    settle(50);
    hold(0, cycle + 1, 4000);
    burst(4'b0101);
    wait_cycle(hold_until[0] - 1);
    $display("cycle %0d: partition 0 held, partition 2 has %0d of 512 W words", cycle, w_count[h]);
    wait_all_delivered();
    $display("cycle %0d: partition 2's last W word %0d cycles after its burst start", cycle, last_w[h] - burst_cycle[h]);
    disarm();
  endtask

  // A set that passes through and is cut (W1): by a disarm, by an early ce_last, by a missing
  // ce_last on entry 255, and by a disarm before any word. Each partition's next burst follows.
  task automatic run_w1();
    int x;
    int z;
    int y;
    int v;
    int u;
    int t;
    int s;
    int r;
    int q;

    step = "W1: disarm";
    arm();
    z = add(3, 5, FIRE);
    x = add(1, 2, FIRE, CUT, 150, 0);
    wait_taken(z, 256);
    resolve_range(z, x);
    wait_b(z, 256);
    burst(4'b1010);
    offer_later(x);
    wait_taken(x, 150);
    wait_w(x, $urandom_range(40, 200));
    $display("cycle %0d: disarm in a pass-through, %0d W and %0d B words sent", cycle, w_count[x], b_count[x]);
    disarm();
    wait_complete(x);
    wait_complete(z);
    check(passed_through(x), "cut set did not pass through");

    step = "W1: early ce_last";
    arm();
    y = add(1, 8, FIRE, GOOD, -1, 0);
    v = add(2, 8, FIRE, SHORT, 100, 0);
    u = add(2, 6, FIRE);
    resolve(y);
    resolve(v);
    burst(4'b0110);
    offer_later(y);
    offer_later(v);
    wait_offered(v);
    hold(2, cycle + 1, 1500);
    wait_taken(u, 256);
    resolve(u);
    $display("cycle %0d: next entry of partition 2 fired, %0d W words of the cut set sent", cycle, w_count[v]);
    check(!complete(v), "cut set finished before the next entry of its partition fired");
    wait_b(u, 256);
    burst(4'b0100);
    wait_all_delivered();
    check(passed_through(y) && passed_through(v), "sets did not pass through");

    step = "W1: no ce_last on entry 255";
    t = add(3, 8, FIRE, LONG, 300, 0);
    s = add(3, 2, FIRE);
    resolve(t);
    burst(4'b1000);
    offer_later(t);
    wait_taken(s, 256);
    resolve(s);
    wait_b(s, 256);
    burst(4'b1000);
    wait_all_delivered();
    check(passed_through(t), "set did not pass through");
    disarm();

    step = "W1: disarm before any word";
    arm();
    r = add(0, 5, FIRE, CUT, 60, 0);
    resolve(r);
    hold(0, cycle, 3000);
    burst(4'b0001);
    offer_later(r);
    wait_taken(r, 4);
    settle(100);
    check(w_count[r] == 0 && b_count[r] == 0, "words to a held partition");
    disarm();
    wait_complete(r);
    check(passed_through(r), "set did not pass through");
    arm();
    q = add(0, 8, FIRE);
    wait_taken(q, 256);
    resolve(q);
    wait_b(q, 256);
    burst(4'b0001);
    wait_all_delivered();
    disarm();
  endtask

  // Entries whose sets must not pass through among sets that do, long gaps in a pass-through,
  // and the order of sets within a partition
  task automatic run_hazards();
    int r0;
    int a;
    int s1;
    int b;
    int r3;
    int c;
    int e1;
    int d1;
    int d2;
    int f1;
    int f2;
    int h;
    int g;
    int i1;
    int j1;
    int k1;
    int l1;

    step = "hazards: stale and rejected entries among pass-through sets";
    arm();
    r0 = add(0, 9, REJECT, GOOD, -1, 0);
    a = add(0, 2, FIRE, GOOD, -1, 0);
    s1 = add(1, 10, STALE, GOOD, -1, 0);
    b = add(1, 5, FIRE, GOOD, -1, 0);
    r3 = add(3, 6, REJECT, GOOD, -1, 0);
    c = add(2, 8, FIRE, GOOD, -1, 0);
    resolve_range(r0, c);
    burst(4'b0111);
    for (int e = r0; e <= c; e++) offer_later(e);
    wait_all_delivered();
    wait_offered(c);
    check(passed_through(a) && passed_through(b) && passed_through(c), "sets did not pass through");

    step = "hazards: duplicate of a pass-through set";
    e1 = add(1, 8, FIRE);
    d1 = add(3, 2, FIRE, GOOD, -1, 0);
    d2 = add(3, 9, DUPLICATE, GOOD, -1, 0);
    wait_taken(e1, 256);
    resolve_range(e1, d2);
    wait_b(e1, 256);
    burst(4'b1010);
    offer_later(d1);
    offer_later(d2);
    wait_all_delivered();
    wait_offered(d2);
    check(passed_through(d1), "set did not pass through");

    step = "hazards: duplicate after the burst start";
    f1 = add(2, 5, FIRE);
    f2 = add(2, 9, DUPLICATE, GOOD, -1, 0);
    wait_taken(f1, 256);
    resolve_range(f1, f2);
    wait_b(f1, 256);
    burst(4'b0100);
    offer_later(f2);
    wait_all_delivered();
    wait_offered(f2);

    step = "hazards: long stalls on ce_valid in a pass-through";
    h = add(1, 2, FIRE);
    g = add(0, 8, FIRE, GOOD, -1, 0);
    stall_plan[512 * g + 1] = 400;
    stall_plan[512 * g + 64] = 300;
    stall_plan[512 * g + 129] = 700;
    stall_plan[512 * g + 254] = 500;
    stall_plan[512 * g + 255] = 350;
    wait_taken(h, 256);
    resolve_range(h, g);
    wait_b(h, 256);
    burst(4'b0011);
    offer_later(g);
    wait_all_delivered();
    check(passed_through(g), "set did not pass through");

    step = "hazards: pass-through behind a stream of its own partition";
    i1 = add(2, 2, FIRE);
    j1 = add(2, 8, FIRE, GOOD, -1, 0);
    wait_taken(i1, 256);
    resolve(i1);
    wait_b(i1, 256);
    burst(4'b0100);
    resolve(j1);
    settle(60);
    burst(4'b0100);
    offer_later(j1);
    check(!complete(i1), "stream of partition 2 finished before its next set came");
    wait_all_delivered();
    check(passed_through(j1), "set did not pass through");

    step = "hazards: two pass-through sets of one partition";
    k1 = add(3, 6, FIRE, GOOD, -1, 0);
    l1 = add(3, 8, FIRE, GOOD, -1, 0);
    resolve(k1);
    burst(4'b1000);
    resolve(l1);
    settle(30);
    burst(4'b1000);
    offer_later(k1);
    offer_later(l1);
    wait_all_delivered();
    check(passed_through(k1) && passed_through(l1), "sets did not pass through");
    disarm();
  endtask

  // Core reset in the middle of a pass-through while another partition streams, and in the middle
  // of the zero words that complete a cut set. Each time the engine is armed in the first cycle
  // after the reset and must then work normally.
  task automatic run_reset();
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int h;

    step = "reset: in a pass-through";
    arm();
    a = add(1, 8, FIRE);
    b = add(2, 2, FIRE, GOOD, -1, 0);
    wait_taken(a, 256);
    resolve_range(a, b);
    wait_b(a, 256);
    burst(4'b0110);
    offer_later(b);
    wait_w(b, 60);
    check(w_count[a] > 0 && w_count[a] < 512, "no stream running at the reset");
    reset_assert(20);
    c = add(2, 5, FIRE);
    d = add(0, 8, FIRE);
    e = add(1, 2, FIRE, GOOD, -1, 0);
    reset_release(c);
    step = "reset: after a reset in a pass-through";
    wait_taken(c, 256);
    wait_taken(d, 256);
    resolve_range(c, e);
    wait_b(c, 256);
    wait_b(d, 256);
    burst(4'b0111);
    offer_later(e);
    wait_all_delivered();
    check(passed_through(e), "set did not pass through");

    step = "reset: in a zero completion";
    f = add(3, 5, FIRE, CUT, 80, 0);
    resolve(f);
    burst(4'b1000);
    offer_later(f);
    wait_taken(f, 80);
    hold(3, cycle, 2000);
    settle(50);
    disarm();
    settle(200);
    check(w_count[f] > 0 && w_count[f] < 512, "no zero completion running at the reset");
    reset_assert(3);
    g = add(3, 8, FIRE);
    h = add(0, 2, FIRE, GOOD, -1, 0);
    reset_release(g);
    step = "reset: after a reset in a zero completion";
    wait_taken(g, 256);
    resolve_range(g, h);
    wait_b(g, 256);
    burst(4'b1001);
    offer_later(h);
    wait_all_delivered();
    check(passed_through(h), "set did not pass through");
    disarm();
  endtask

  // A set whose first entry is held at a disarm, while both halves hold whole sets: its first
  // entry comes in the cycle after the last entry of the set before, and finds no free half. With
  // every entry fired, the held set and the unbegun set behind it are both replaced by zero sets
  // and counted at the disarm. With only the first entry fired, the whole set of the second, the
  // held set and the unbegun set behind it are all dropped, and the unbegun one is not counted.
  wire first_entry_held = u_dut.u_sets.hold_valid;

  task automatic run_disarm_held();
    int a;
    int b;
    int c;
    int d;
    int f;
    int g;
    int h;
    int k;

    step = "disarm held: entries fired";
    arm();
    a = add(0, 1, FIRE);
    b = add(1, 4, FIRE);
    c = add(2, 6, FIRE);
    d = add(3, 7, FIRE);
    entry_chained[c] = 1'b1;
    wait_taken(b, 256);
    settle(20);
    resolve_range(a, d);
    wait_b(a, $urandom_range(1, 256));
    check(first_entry_held && taken[c] == 1 && taken[d] == 0, "first entry of the third set not held at the disarm");
    $display("cycle %0d: disarm with a fired set held after its first entry and a fired set not begun", cycle);
    disarm();
    check(int'(sets_accepted) == 2 && int'(sets_discarded) == 2, "counts with fired sets held and not begun");
    settle($urandom_range(100, 1000));
    burst(4'b1111);
    wait_all_delivered();

    step = "disarm held: entries unresolved";
    arm();
    f = add(0, 8, FIRE);
    g = add(1, 2, DROP);
    h = add(2, 5, DROP);
    k = add(3, 3, DROP);
    entry_chained[h] = 1'b1;
    wait_taken(g, 256);
    settle(20);
    resolve(f);
    wait_b(f, $urandom_range(1, 256));
    check(first_entry_held && taken[h] == 1 && taken[k] == 0, "first entry of the third set not held at the disarm");
    $display("cycle %0d: disarm with an unresolved set held after its first entry", cycle);
    disarm();
    check(int'(sets_accepted) == 2 && int'(sets_discarded) == 2, "counts with an unresolved set held");
    settle($urandom_range(100, 1000));
    burst(4'b0001);
    wait_all_delivered();
  endtask

  // Clock gate scenarios. Each one checks that the case it is named for really happened, counting
  // closed windows and the gate's value in the cycles that matter.
  task automatic expect_closed(string what);
    check(!gate_enable, $sformatf("gate open %s", what));
  endtask

  // Two converts back to back, so the gate closes while the first job's last pair drains and
  // opens again for the next. Then a convert that waits behind a held pass-through and is
  // dispatched in the first cycle after the gate closes, which is as early as the engine allows.
  task automatic run_gate_drain();
    int a;
    int b;
    int c;
    int d;
    int windows;
    int starts;
    step = "gate: converts back to back";
    arm();
    a = add(0, 1, FIRE);
    b = add(1, 4, FIRE);
    wait_taken(a, 256);
    wait_taken(b, 256);
    windows = gate_windows;
    resolve_range(a, b);
    wait_b(a, 256);
    wait_b(b, 256);
    settle(60);
    expect_closed("after both converts");
    check(gate_windows >= windows + 2, "no closed window between the two converts");
    $display("cycle %0d: %0d closed windows over the two converts, shortest %0d cycles", cycle, gate_windows - windows,
             shortest_window);
    burst(4'b0011);
    wait_all_delivered();

    step = "gate: convert queued behind a pass-through";
    c = add(2, 5, FIRE, GOOD, -1, 0);
    d = add(3, 8, FIRE);
    resolve(c);
    burst(4'b0100);
    offer_later(c);
    wait_taken(c, 256);
    hold(2, cycle, 900);
    wait_taken(d, 256);
    resolve(d);
    starts = early_starts;
    wait_b(d, 256);
    check(passed_through(c), "set did not pass through");
    check(early_starts > starts, "the convert did not start in the first cycle after the gate closed");
    burst(4'b1000);
    wait_all_delivered();
    disarm();
  endtask

  // Synchronous clears while the gate is closed: a disarm with a set partly loaded and its entry
  // fired, which the engine completes with zero words, and a cut pass-through that opens the gate
  // from closed
  task automatic run_gate_clear();
    int a;
    int b;
    step = "gate: disarm while closed";
    arm();
    a = add(0, 2, FIRE, CUT, 100);
    wait_taken(a, 100);
    resolve(a);
    settle(30);
    expect_closed("before the disarm");
    disarm();
    burst(4'b0001);
    wait_complete(a);
    settle(50);
    expect_closed("after the zero words");

    step = "gate: cut pass-through from a closed gate";
    arm();
    b = add(1, 8, FIRE, SHORT, 60, 0);
    resolve(b);
    settle(20);
    expect_closed("before the pass-through");
    burst(4'b0010);
    offer_later(b);
    wait_all_delivered();
    check(passed_through(b), "cut set did not pass through");
    disarm();
  endtask

  // Test mode on an idle engine, then a core reset with the gate closed, and an arm and an
  // estimate word in the first cycle after the reset
  task automatic run_gate_reset();
    int a;
    int b;
    int c;
    longint edges;
    step = "gate: test mode";
    expect_closed("on the idle engine");
    edges = data_edges;
    @(negedge clk);
    test_mode = 1'b1;
    repeat (16) begin
      @(negedge clk);
      check(gate_enable, "gate closed in test mode");
    end
    test_mode = 1'b0;
    check(data_edges - edges == 16, $sformatf("%0d edges of the gated clock in 16 cycles of test mode", data_edges - edges));

    step = "gate: core reset with the gate closed";
    arm();
    a = add(1, 3, FIRE);
    wait_taken(a, 256);
    resolve(a);
    wait_b(a, 256);
    settle(40);
    expect_closed("before the reset");
    reset_assert(4);
    expect_closed("in reset");
    b = add(2, 6, FIRE);
    c = add(0, 7, FIRE, GOOD, -1, 0);
    reset_release(b);
    step = "gate: first access after the reset";
    wait_taken(b, 256);
    resolve_range(b, c);
    wait_b(b, 256);
    burst(4'b0101);
    offer_later(c);
    wait_all_delivered();
    check(passed_through(c), "set did not pass through");
    disarm();
  endtask

  // Run
  task automatic finish_run();
    string run_name = test_name;
    if (ideal) run_name = {test_name, " ideal"};
    report_gate();
    $display("tb_mud_weights test=%s: %0d checks, %0d errors, %0d cycles", run_name, checks, errors, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "test %s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == TIMEOUT) begin
      fail("timeout");
      finish_run();
    end
  end

  initial begin : run
    string cases;
    if (!$value$plusargs("test=%s", test_name)) test_name = "groups";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/engine";
    ideal = $test$plusargs("ideal");
    $readmemh({cases, "/sets.hex"}, set_memory);
    $readmemh({cases, "/noise.hex"}, noise_memory);
    $readmemh({cases, "/expect.hex"}, expect_memory);
    if (expect_memory[SETS * 768 - 1][41:32] !== 10'd767 || noise_memory[SETS - 1] === 'x) begin
      $fatal(1, "vectors not read from %s", cases);
    end

    // rst_n starts low without an edge, so a four-state simulator resets the flops at the first
    // clock edge, and ce_ready is checked after it
    @(posedge clk);
    #1;
    check(ce_ready === 1'b0, "ce_ready high in reset");
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    case (test_name)
      "groups": run_groups();
      "frame": run_frame();
      "ports": run_ports();
      "w1": run_w1();
      "hazards": run_hazards();
      "reset": run_reset();
      "disarm_held": run_disarm_held();
      "gate_drain": run_gate_drain();
      "gate_clear": run_gate_clear();
      "gate_reset": run_gate_reset();
      default: $fatal(1, "unknown test %s", test_name);
    endcase
    epilogue();

    step = "end";
    settle(200);
    check_sets(1);
    check(ent_fetch_ready === 1'b1, "engine still holds entries at the end");
    finish_run();
  end

endmodule
