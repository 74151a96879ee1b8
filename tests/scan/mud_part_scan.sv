// Scan shift of the partition's four chains
`timescale 1ns / 10ps

module mud_part_scan;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift #(
    .CHAINS (4)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode, the reset pin held high by the tester
  mud_part u_dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_i       (12'd0),
    .smp_q       (12'd0),
    .smp_valid   (1'b0),
    .smp_block   (1'b0),
    .burst_start (1'b0),
    .wgt_data    (32'd0),
    .wgt_addr    (10'd0),
    .wgt_valid   (1'b0),
    .wgt_ready   (),
    .sym_data    (),
    .sym_last    (),
    .sym_valid   (),
    .sym_ready   (1'b0),
    .reg_addr    (4'd0),
    .reg_wdata   (8'd0),
    .reg_write   (1'b0),
    .reg_rdata   ()
  );

endmodule
