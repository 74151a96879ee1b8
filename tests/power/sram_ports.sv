// Access counts of every SRAM port in a run, for the SRAM power estimate
module sram_port_count (
  input wire clock,
  input wire memory_enable,
  input wire write_enable,
  input wire read_enable
);

  longint unsigned edges;
  longint unsigned states [8];
  real from_ns;
  real to_ns;
  wire [2:0] state = {memory_enable === 1'b1, write_enable === 1'b1, read_enable === 1'b1};

  // Window of the run, by default all of it
  initial begin
    edges = 0;
    foreach (states[n]) states[n] = 0;
    from_ns = 0.0;
    to_ns = 1.0e12;
    void'($value$plusargs("sram_from_ns=%f", from_ns));
    void'($value$plusargs("sram_to_ns=%f", to_ns));
  end

  // State at each rising edge in the window, unknown bits counted as 0
  always @(posedge clock) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      edges <= edges + 1;
      states[state] <= states[state] + 1;
    end
  end

  final begin
    $display("sram_port %m edges %0d men_wen_ren %0d %0d %0d %0d %0d %0d %0d %0d", edges,
             states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7]);
  end

endmodule

// One counter for each port of each macro
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_port_count port_a (.clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_port_count port_b (.clock(B_CLK), .memory_enable(B_MEN), .write_enable(B_WEN), .read_enable(B_REN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_port_count port_a (.clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_port_count port_a (.clock(A_CLK), .memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN));

// Open share of every clock gate of the RTL in the same window
module gate_open_count (
  input wire clock,
  input wire gated_clock
);

  longint unsigned edges;
  longint unsigned passed;
  real from_ns;
  real to_ns;

  initial begin
    edges = 0;
    passed = 0;
    from_ns = 0.0;
    to_ns = 1.0e12;
    void'($value$plusargs("sram_from_ns=%f", from_ns));
    void'($value$plusargs("sram_to_ns=%f", to_ns));
  end

  always @(posedge clock) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      edges <= edges + 1;
    end
  end

  always @(posedge gated_clock) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      passed <= passed + 1;
    end
  end

  final begin
    $display("clock_gate %m edges %0d passed %0d", edges, passed);
  end

endmodule

bind mud_clock_gate gate_open_count gate_count (.clock(clk), .gated_clock(gated_clk));
