// Reacher-MUD top level
module reacher_mud (
    input  wire [11:0] sb0_i,
    input  wire [11:0] sb0_q,
    input  wire        sb0_valid,
    input  wire        sb0_block,
    input  wire [11:0] sb1_i,
    input  wire [11:0] sb1_q,
    input  wire        sb1_valid,
    input  wire        sb1_block,
    input  wire [11:0] sb2_i,
    input  wire [11:0] sb2_q,
    input  wire        sb2_valid,
    input  wire        sb2_block,
    input  wire [11:0] sb3_i,
    input  wire [11:0] sb3_q,
    input  wire        sb3_valid,
    input  wire        sb3_block,
    input  wire [63:0] ce_data,
    input  wire        ce_last,
    input  wire        ce_valid,
    output wire        ce_ready,
    input  wire        clk,
    input  wire        rst_n,
    output wire [47:0] so_data,
    output wire [1:0]  so_band,
    output wire        so_last,
    output wire        so_valid,
    input  wire        so_ready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    input  wire        s_axi_aresetn,
    output wire        s_axi_phase,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Clocks and resets
    wire clk_reg;
    wire rst_core_n;
    wire [3:0] rst_part_n;
    wire rst_reg_n;
    wire core_block;
    wire reg_block;

    // Registers to core units
    wire [15:0] noise0;
    wire [15:0] noise1;
    wire [15:0] noise2;
    wire [15:0] noise3;
    wire        arm;
    wire        disarm;
    wire        plan_request;
    wire        plan_write;
    wire [7:0]  plan_address;
    wire [31:0] plan_write_data;
    wire        plan_grant;
    wire [31:0] plan_read_data;
    wire [3:0]  reg_addr;
    wire [7:0]  reg_wdata;
    wire [3:0]  reg_write;
    wire [31:0] reg_rdata;

    // Scheduler status
    wire [23:0] counter;
    wire [7:0]  fetch_index;
    wire [7:0]  resolved_count;
    wire        plan_error;
    wire        stale_skip;

    // Scheduler to weight engine
    wire        ent_fetch_valid;
    wire [1:0]  ent_fetch_part;
    wire        ent_fetch_reject;
    wire        ent_fetch_ready;
    wire        ent_done_valid;
    wire        ent_done_fired;
    wire [3:0]  burst_fire;
    wire        armed;

    // Weight engine status and ports
    wire [7:0]   sets_accepted;
    wire [7:0]   sets_discarded;
    wire         ce_framing_error;
    wire [3:0]   zero_weights;
    wire [47:0]  weight_lead;
    wire [127:0] wgt_data;
    wire [39:0]  wgt_addr;
    wire [3:0]   wgt_valid;
    wire [3:0]   wgt_ready;

    // Samples and symbols
    wire        marker_valid;
    wire        marker_block;
    wire [47:0] smp_i;
    wire [47:0] smp_q;
    wire [3:0]  smp_valid;
    wire [3:0]  smp_block;
    wire [3:0]  burst_start;
    wire [191:0] sym_data;
    wire [3:0]  sym_last;
    wire [3:0]  sym_valid;
    wire [3:0]  sym_ready;
    wire [15:0] part_scan_out;

    mud_clkrst u_clkrst (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axi_aresetn (s_axi_aresetn),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .clk_reg       (clk_reg),
        .s_axi_phase   (s_axi_phase),
        .rst_core_n    (rst_core_n),
        .rst_part_n    (rst_part_n),
        .rst_reg_n     (rst_reg_n),
        .core_block    (core_block),
        .reg_block     (reg_block)
    );

    mud_regs u_regs (
        .clk              (clk),
        .clk_reg          (clk_reg),
        .phase            (s_axi_phase),
        .rst_reg_n        (rst_reg_n),
        .rst_core_n       (rst_core_n),
        .core_block       (core_block),
        .reg_block        (reg_block),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .noise0           (noise0),
        .noise1           (noise1),
        .noise2           (noise2),
        .noise3           (noise3),
        .sets_accepted    (sets_accepted),
        .sets_discarded   (sets_discarded),
        .ce_framing_error (ce_framing_error),
        .zero_weights     (zero_weights),
        .weight_lead      (weight_lead),
        .arm              (arm),
        .disarm           (disarm),
        .armed            (armed),
        .counter          (counter),
        .fetch_index      (fetch_index),
        .resolved_count   (resolved_count),
        .plan_error       (plan_error),
        .stale_skip       (stale_skip),
        .plan_request     (plan_request),
        .plan_write       (plan_write),
        .plan_address     (plan_address),
        .plan_write_data  (plan_write_data),
        .plan_grant       (plan_grant),
        .plan_read_data   (plan_read_data),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_write        (reg_write),
        .reg_rdata        (reg_rdata)
    );

    mud_sched u_sched (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .marker_valid     (marker_valid),
        .marker_block     (marker_block),
        .arm              (arm),
        .disarm           (disarm),
        .plan_request     (plan_request),
        .plan_write       (plan_write),
        .plan_address     (plan_address),
        .plan_write_data  (plan_write_data),
        .plan_grant       (plan_grant),
        .plan_read_data   (plan_read_data),
        .counter          (counter),
        .fetch_index      (fetch_index),
        .resolved_count   (resolved_count),
        .plan_error       (plan_error),
        .stale_skip       (stale_skip),
        .ent_fetch_valid  (ent_fetch_valid),
        .ent_fetch_part   (ent_fetch_part),
        .ent_fetch_reject (ent_fetch_reject),
        .ent_fetch_ready  (ent_fetch_ready),
        .ent_done_valid   (ent_done_valid),
        .ent_done_fired   (ent_done_fired),
        .burst_fire       (burst_fire),
        .armed            (armed),
        .burst_start      (burst_start)
    );

    mud_weights u_weights (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .ce_data          (ce_data),
        .ce_last          (ce_last),
        .ce_valid         (ce_valid),
        .ce_ready         (ce_ready),
        .noise0           (noise0),
        .noise1           (noise1),
        .noise2           (noise2),
        .noise3           (noise3),
        .wgt_data         (wgt_data),
        .wgt_addr         (wgt_addr),
        .wgt_valid        (wgt_valid),
        .wgt_ready        (wgt_ready),
        .zero_weights     (zero_weights),
        .weight_lead      (weight_lead),
        .sets_accepted    (sets_accepted),
        .sets_discarded   (sets_discarded),
        .ce_framing_error (ce_framing_error),
        .ent_fetch_valid  (ent_fetch_valid),
        .ent_fetch_part   (ent_fetch_part),
        .ent_fetch_reject (ent_fetch_reject),
        .ent_fetch_ready  (ent_fetch_ready),
        .ent_done_valid   (ent_done_valid),
        .ent_done_fired   (ent_done_fired),
        .burst_fire       (burst_fire),
        .armed            (armed)
    );

    mud_dist u_dist (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .sb0_i        (sb0_i),
        .sb0_q        (sb0_q),
        .sb0_valid    (sb0_valid),
        .sb0_block    (sb0_block),
        .sb1_i        (sb1_i),
        .sb1_q        (sb1_q),
        .sb1_valid    (sb1_valid),
        .sb1_block    (sb1_block),
        .sb2_i        (sb2_i),
        .sb2_q        (sb2_q),
        .sb2_valid    (sb2_valid),
        .sb2_block    (sb2_block),
        .sb3_i        (sb3_i),
        .sb3_q        (sb3_q),
        .sb3_valid    (sb3_valid),
        .sb3_block    (sb3_block),
        .marker_valid (marker_valid),
        .marker_block (marker_block),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .smp_valid    (smp_valid),
        .smp_block    (smp_block)
    );

    mud_collect u_collect (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .sym_data  (sym_data),
        .sym_last  (sym_last),
        .sym_valid (sym_valid),
        .sym_ready (sym_ready),
        .so_data   (so_data),
        .so_band   (so_band),
        .so_last   (so_last),
        .so_valid  (so_valid),
        .so_ready  (so_ready)
    );

    // Partitions
    mud_part u_part0 (
        .clk         (clk),
        .rst_n       (rst_part_n[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (part_scan_out[3:0]),
        .smp_i       (smp_i[11:0]),
        .smp_q       (smp_q[11:0]),
        .smp_valid   (smp_valid[0]),
        .smp_block   (smp_block[0]),
        .burst_start (burst_start[0]),
        .wgt_data    (wgt_data[31:0]),
        .wgt_addr    (wgt_addr[9:0]),
        .wgt_valid   (wgt_valid[0]),
        .wgt_ready   (wgt_ready[0]),
        .sym_data    (sym_data[47:0]),
        .sym_last    (sym_last[0]),
        .sym_valid   (sym_valid[0]),
        .sym_ready   (sym_ready[0]),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_write   (reg_write[0]),
        .reg_rdata   (reg_rdata[7:0])
    );

    mud_part u_part1 (
        .clk         (clk),
        .rst_n       (rst_part_n[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (part_scan_out[7:4]),
        .smp_i       (smp_i[23:12]),
        .smp_q       (smp_q[23:12]),
        .smp_valid   (smp_valid[1]),
        .smp_block   (smp_block[1]),
        .burst_start (burst_start[1]),
        .wgt_data    (wgt_data[63:32]),
        .wgt_addr    (wgt_addr[19:10]),
        .wgt_valid   (wgt_valid[1]),
        .wgt_ready   (wgt_ready[1]),
        .sym_data    (sym_data[95:48]),
        .sym_last    (sym_last[1]),
        .sym_valid   (sym_valid[1]),
        .sym_ready   (sym_ready[1]),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_write   (reg_write[1]),
        .reg_rdata   (reg_rdata[15:8])
    );

    mud_part u_part2 (
        .clk         (clk),
        .rst_n       (rst_part_n[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (part_scan_out[11:8]),
        .smp_i       (smp_i[35:24]),
        .smp_q       (smp_q[35:24]),
        .smp_valid   (smp_valid[2]),
        .smp_block   (smp_block[2]),
        .burst_start (burst_start[2]),
        .wgt_data    (wgt_data[95:64]),
        .wgt_addr    (wgt_addr[29:20]),
        .wgt_valid   (wgt_valid[2]),
        .wgt_ready   (wgt_ready[2]),
        .sym_data    (sym_data[143:96]),
        .sym_last    (sym_last[2]),
        .sym_valid   (sym_valid[2]),
        .sym_ready   (sym_ready[2]),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_write   (reg_write[2]),
        .reg_rdata   (reg_rdata[23:16])
    );

    mud_part u_part3 (
        .clk         (clk),
        .rst_n       (rst_part_n[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (part_scan_out[15:12]),
        .smp_i       (smp_i[47:36]),
        .smp_q       (smp_q[47:36]),
        .smp_valid   (smp_valid[3]),
        .smp_block   (smp_block[3]),
        .burst_start (burst_start[3]),
        .wgt_data    (wgt_data[127:96]),
        .wgt_addr    (wgt_addr[39:30]),
        .wgt_valid   (wgt_valid[3]),
        .wgt_ready   (wgt_ready[3]),
        .sym_data    (sym_data[191:144]),
        .sym_last    (sym_last[3]),
        .sym_valid   (sym_valid[3]),
        .sym_ready   (sym_ready[3]),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_write   (reg_write[3]),
        .reg_rdata   (reg_rdata[31:24])
    );

    // Scan chains are stitched in layout, so the RTL drives zero here
    assign scan_out = 16'h0000;

endmodule
