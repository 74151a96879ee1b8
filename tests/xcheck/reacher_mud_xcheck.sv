// Four-state reset check of reacher_mud: no control output is unknown after reset
`timescale 1ns / 10ps

module reacher_mud_xcheck;

  localparam real PERIOD = 8.68;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;
  localparam int BLOCKS = 2;
  localparam int SAMPLE_SPACING = 9;
  localparam int AXI_LIMIT = 64;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = !clk;

  // Device
  logic        rst_n;
  logic        s_axi_aresetn;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic        sample_valid = 1'b0;
  logic        sample_block = 1'b0;
  logic        ce_ready;
  logic [47:0] so_data;
  logic [1:0]  so_band;
  logic        so_last;
  logic        so_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        s_axi_phase;
  logic [15:0] scan_out;

  // The four sub-bands carry the same samples, their markers together
  reacher_mud u_dut (
    .sb0_i         (sample_i),
    .sb0_q         (sample_q),
    .sb0_valid     (sample_valid),
    .sb0_block     (sample_block),
    .sb1_i         (sample_i),
    .sb1_q         (sample_q),
    .sb1_valid     (sample_valid),
    .sb1_block     (sample_block),
    .sb2_i         (sample_i),
    .sb2_q         (sample_q),
    .sb2_valid     (sample_valid),
    .sb2_block     (sample_block),
    .sb3_i         (sample_i),
    .sb3_q         (sample_q),
    .sb3_valid     (sample_valid),
    .sb3_block     (sample_block),
    .ce_data       (64'd0),
    .ce_last       (1'b0),
    .ce_valid      (1'b0),
    .ce_ready      (ce_ready),
    .clk           (clk),
    .rst_n         (rst_n),
    .so_data       (so_data),
    .so_band       (so_band),
    .so_last       (so_last),
    .so_valid      (so_valid),
    .so_ready      (1'b1),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Control outputs, read in the middle of every cycle once the resets are released
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int unknown_cycles [string];
  int phases = 0;

  task automatic check(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      unknown_cycles[name]++;
      if (unknown <= 20)
        $error("%s unknown (%b) at %0t", name, value, $realtime);
    end
  endtask

  // scan_out is not checked. Once the chains are stitched it shows the last register of each
  // chain, mostly a datapath register without reset, and it carries nothing in functional use.
  function automatic int unknown_outputs();
    return $isunknown(ce_ready) + $isunknown(so_valid) + $isunknown(so_last) + $isunknown(so_band)
         + $isunknown(s_axi_awready) + $isunknown(s_axi_wready) + $isunknown(s_axi_bvalid)
         + $isunknown(s_axi_arready) + $isunknown(s_axi_rvalid) + $isunknown(s_axi_phase);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      check("ce_ready", ce_ready);
      check("so_valid", so_valid);
      check("so_last", so_last);
      check("so_band", so_band);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      check("s_axi_phase", s_axi_phase);
      checked++;
      phases += s_axi_phase === 1'b1;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // The host changes its outputs only at clk_reg edges, the clk edges that end a cycle with
  // s_axi_phase high. It reads the slave in the middle of that cycle, where the values are
  // those that the edge takes.
  task automatic register_edge(output logic awready, output logic wready, output logic bvalid,
                               output logic arready, output logic rvalid);
    do @(negedge clk); while (s_axi_phase !== 1'b1);
    awready = s_axi_awready;
    wready = s_axi_wready;
    bvalid = s_axi_bvalid;
    arready = s_axi_arready;
    rvalid = s_axi_rvalid;
    @(posedge clk);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    logic awready, wready, bvalid, arready, rvalid;
    int waited = 0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do begin
      register_edge(awready, wready, bvalid, arready, rvalid);
      waited++;
    end while (!(awready === 1'b1 && wready === 1'b1) && waited < AXI_LIMIT);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do begin
      response = s_axi_bresp;
      register_edge(awready, wready, bvalid, arready, rvalid);
      waited++;
    end while (bvalid !== 1'b1 && waited < AXI_LIMIT);
    s_axi_bready = 1'b0;
    if (waited >= AXI_LIMIT)
      $error("write of 0x%03h not answered in %0d clk_reg cycles", address, AXI_LIMIT);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic awready, wready, bvalid, arready, rvalid;
    int waited = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      register_edge(awready, wready, bvalid, arready, rvalid);
      waited++;
    end while (arready !== 1'b1 && waited < AXI_LIMIT);
    s_axi_arvalid = 1'b0;
    do begin
      data = s_axi_rdata;
      response = s_axi_rresp;
      register_edge(awready, wready, bvalid, arready, rvalid);
      waited++;
    end while (rvalid !== 1'b1 && waited < AXI_LIMIT);
    s_axi_rready = 1'b0;
    if (waited >= AXI_LIMIT)
      $error("read of 0x%03h not answered in %0d clk_reg cycles", address, AXI_LIMIT);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00 || (data & mask) !== (expected & mask))
      $error("read of 0x%03h gave 0x%08h, response %b, expected 0x%08h", address, data, response, expected);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00)
      $error("write of 0x%03h gave response %b", address, response);
  endtask

  // The reset pins start unknown, as at power-up, so that the first reading shows the start state.
  // A run that does not start from unknown registers proves nothing.
  int unknown_at_start = 0;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    #1;
    unknown_at_start = unknown_outputs();
    if (unknown_at_start == 0)
      $error("every control output is known at the start");

    // Both resets from an unknown state, the clock running
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    checking = 1'b1;

    // Idle
    cycles(IDLE_CYCLES);

    // Register and core domains, and a partition register
    read_expect(12'h000, 32'h4D55_4431, 32'hFFFF_FFFF);
    write_expect(12'h020, 32'h0000_1234);
    read_expect(12'h020, 32'h0000_1234, 32'h0000_FFFF);
    read_expect(12'h008, 32'h0000_0000, 32'h0000_000F);
    write_expect(12'h800, 32'h0000_0040);
    read_expect(12'h800, 32'h0000_0040, 32'h0000_00FF);

    // Sample streams, disarmed
    for (int sample = 0; sample < BLOCKS * 256; sample++) begin
      sample_i = sample[11:0];
      sample_q = ~sample[11:0];
      sample_valid = 1'b1;
      sample_block = sample % 256 == 0;
      cycles(1);
      sample_valid = 1'b0;
      sample_block = 1'b0;
      cycles(SAMPLE_SPACING - 1);
    end
    read_expect(12'h00C, 32'h0000_0000, 32'h0000_0000);
    cycles(IDLE_CYCLES);

    checking = 1'b0;
    @(negedge clk);
    foreach (unknown_cycles[name])
      $display("xcheck reacher_mud: %s unknown in %0d of %0d cycles", name, unknown_cycles[name], checked);
    if (unknown != 0)
      $error("xcheck reacher_mud: fail, control outputs unknown after reset: %0d", unknown_cycles.num());
    else
      $display("xcheck reacher_mud: pass, 10 control outputs (%0d unknown at start) known in all %0d cycles after reset, s_axi_phase high in %0d",
               unknown_at_start, checked, phases);
    $finish;
  end

endmodule
