// Four-state reset check of mud_part: no control output is unknown after reset
`timescale 1ns / 10ps

module mud_part_xcheck;

  localparam real PERIOD = 8.68;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 32;
  localparam int BLOCKS = 3;
  localparam int SAMPLE_SPACING = 9;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = !clk;

  // Device
  logic        rst_n;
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
  logic        sym_ready = 1'b1;
  logic [3:0]  reg_addr = '0;
  logic [7:0]  reg_wdata = '0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_rdata;
  logic [3:0]  scan_out;

  mud_part u_dut (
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

  // Control outputs, read in the middle of every cycle once the reset is released
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int unknown_cycles [string];
  int symbols = 0;
  int allowances = 0;

  task automatic check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown++;
      unknown_cycles[name]++;
      if (unknown <= 20)
        $error("%s unknown (%b) at %0t", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("wgt_ready", wgt_ready);
      check("sym_valid", sym_valid);
      check("sym_last", sym_last);
      check("reg_rdata", reg_rdata);
      checked++;
      symbols += sym_valid === 1'b1;
      allowances += wgt_ready === 1'b1;
    end
  end

  // Inputs change just after a rising edge, as from the top's registers
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // The reset pins start unknown, as at power-up, so that the first reading shows the start state.
  // A run that does not start from unknown registers proves nothing.
  int unknown_at_start = 0;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    #1;
    unknown_at_start = $isunknown(wgt_ready) + $isunknown(sym_valid) + $isunknown(sym_last) + $isunknown(reg_rdata);
    if (unknown_at_start == 0)
      $error("every control output is known at the start");

    // Reset from an unknown state, the clock running
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    checking = 1'b1;

    // Idle
    cycles(IDLE_CYCLES);

    // Register port: every address read back, AMPL written once
    for (int address = 0; address < 16; address++) begin
      reg_addr = address;
      cycles(2);
    end
    reg_addr = 4'd0;
    reg_wdata = 8'h40;
    reg_write = 1'b1;
    cycles(1);
    reg_write = 1'b0;
    reg_addr = 4'd1;
    cycles(2);

    // Sample stream from the first burst start on, with no weights sent
    for (int sample = 0; sample < BLOCKS * 256; sample++) begin
      smp_i = sample[11:0];
      smp_q = ~sample[11:0];
      smp_valid = 1'b1;
      smp_block = sample % 256 == 0;
      burst_start = sample == 0;
      cycles(1);
      smp_valid = 1'b0;
      smp_block = 1'b0;
      burst_start = 1'b0;
      cycles(SAMPLE_SPACING - 1);
    end
    cycles(IDLE_CYCLES);

    checking = 1'b0;
    @(negedge clk);
    foreach (unknown_cycles[name])
      $display("xcheck mud_part: %s unknown in %0d of %0d cycles", name, unknown_cycles[name], checked);
    if (unknown != 0)
      $error("xcheck mud_part: fail, control outputs unknown after reset: %0d", unknown_cycles.num());
    else
      $display("xcheck mud_part: pass, 4 control outputs (%0d unknown at start) known in all %0d cycles after reset, sym_valid high in %0d, wgt_ready in %0d",
               unknown_at_start, checked, symbols, allowances);
    $finish;
  end

endmodule
