// Shared testbench state and register map
package mud_tb_pkg;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTER = 12'h00C;
  localparam logic [11:0] ADDR_PLAN_PTR = 12'h010;
  localparam logic [11:0] ADDR_SETS = 12'h014;
  localparam logic [11:0] ADDR_WLAST01 = 12'h018;
  localparam logic [11:0] ADDR_WLAST23 = 12'h01C;
  localparam logic [11:0] ADDR_NOISE = 12'h020;
  localparam logic [11:0] ADDR_PLAN = 12'h400;
  localparam logic [11:0] ADDR_PART = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4D55_4431;
  localparam logic [15:0] NOISE_RESET = 16'h0100;
  localparam logic [31:0] COUNTER_RESET = 32'h00FF_FF00;
  localparam logic [7:0] AMPL_RESET = 8'h20;

  localparam int PART_AMPL = 0;
  localparam int PART_STATUS = 1;
  localparam int PART_CYCLES_LO = 2;
  localparam int PART_CYCLES_HI = 3;
  localparam int PART_DROPS = 4;
  localparam int PART_WAITS = 5;
  localparam int PART_OVERRUNS = 6;
  localparam int PART_BLOCKS = 7;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Stream timing
  localparam int SAMPLE_SPACING = 9;
  localparam int BLOCK_SAMPLES = 256;
  localparam int BLOCK_PAIRS = 128;
  localparam int BLOCK_CYCLES = SAMPLE_SPACING * BLOCK_SAMPLES;
  localparam int SET_ENTRIES = 256;
  localparam int STALL_ALLOWANCE = 350;

  // Plan entries that the weight engine holds at most
  localparam int ENGINE_ENTRIES = 8;

  // Largest spacing of two pairs of one block at the soft-symbol port, in cycles with so_ready
  // high. A readout group of two pairs waits at most eight cycles for the banks, behind at most two
  // weight groups and a sample group, and then passes the read pipeline, the output queue and the
  // collector's round robin, which together take well under the other half of this figure.
  localparam int PAIR_SPACING = 32;

  // Butterfly and weighting phases of one block with three multipliers, without stolen cycles
  localparam int PHASE_CYCLES = 304 + 191 + 304 + 304 + 191 + 304;

  // Largest processing time of one block in the workload run, as the specification's table of
  // processing times gives it for this run
  localparam int WORKLOAD_BLOCK_CYCLES = 1817;

  // The ordinary frame's deadline: the first weighting of a burst's first block reads bin pair 127
  // this many cycles after the burst's marker at the top's pins (Reacher-MUD specification, Weight
  // engine)
  localparam int FRAME_DEADLINE_CYCLES = 2768;

  // A W word at the partition's pin in cycle c is in the banks from cycle c + 5 at the latest. The
  // documents give no figure, only the rules: the word spends a cycle in the pin register and one
  // in the stage, where it fills its group, and the group is written in the next cycle, or one later
  // when two weight writes have just gone in a row (Reacher-MUD specification, Weights in the
  // partition).
  localparam int WEIGHT_PIN_TO_BANK = 5;

  // Estimate source of the ordinary frame's second pass: each entry this many cycles after the one
  // before it was taken, the slowest source that Reacher-MUD interface, Channel estimates, allows
  localparam int SLOWEST_ENTRY_SPACING = 3;

  // Failure count
  int errors = 0;
  longint unsigned cycle = 0;
  localparam int MOST_REPORTS = 40;

  function automatic void fail(string what);
    errors++;
    if (errors <= MOST_REPORTS)
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, what);
    else if (errors == MOST_REPORTS + 1)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string what);
    $display("cycle %0d (%0t): %s", cycle, $time, what);
  endfunction

  // Register-domain registers answer in the next register cycle, the core domain within 16
  function automatic bit is_register_domain(logic [11:0] address);
    return address[11:2] == ADDR_ID[11:2] || (address >= ADDR_NOISE && address <= ADDR_NOISE + 12'hF);
  endfunction

  function automatic bit is_core_domain(logic [11:0] address);
    return (address >= ADDR_CTRL && address <= ADDR_WLAST23 + 12'h3) || address >= ADDR_PLAN;
  endfunction

  function automatic int answer_limit(logic [11:0] address);
    return is_register_domain(address) ? 1 : 16;
  endfunction

  function automatic logic [11:0] part_address(int part, int register);
    return ADDR_PART + 12'(64 * part) + 12'(4 * register);
  endfunction

endpackage
