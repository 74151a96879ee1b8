// Scan shift of the top's sixteen chains
`timescale 1ns / 10ps

module reacher_mud_scan;

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift #(
    .CHAINS (16)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode, both reset pins held high by the tester
  reacher_mud u_dut (
    .sb0_i         (12'd0),
    .sb0_q         (12'd0),
    .sb0_valid     (1'b0),
    .sb0_block     (1'b0),
    .sb1_i         (12'd0),
    .sb1_q         (12'd0),
    .sb1_valid     (1'b0),
    .sb1_block     (1'b0),
    .sb2_i         (12'd0),
    .sb2_q         (12'd0),
    .sb2_valid     (1'b0),
    .sb2_block     (1'b0),
    .sb3_i         (12'd0),
    .sb3_q         (12'd0),
    .sb3_valid     (1'b0),
    .sb3_block     (1'b0),
    .ce_data       (64'd0),
    .ce_last       (1'b0),
    .ce_valid      (1'b0),
    .ce_ready      (),
    .clk           (clk),
    .rst_n         (1'b1),
    .so_data       (),
    .so_band       (),
    .so_last       (),
    .so_valid      (),
    .so_ready      (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_aresetn (1'b1),
    .s_axi_phase   (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
