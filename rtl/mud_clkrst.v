// Register clock divider and reset synchronizers for both domains.
// clk_reg is clk passed by the clock gate on every second cycle, so its
// rising edges line up with clk and s_axi_phase marks the cycle before each.
// Both resets are taken on clk: a crossing block rises first and the domain's
// registers are cleared two cycles later, and on release the order is reversed.
module mud_clkrst (
    input  wire clk,
    input  wire rst_n,
    input  wire s_axi_aresetn,
    input  wire test_mode,
    input  wire scan_en,
    output wire clk_reg,
    output wire s_axi_phase,
    output wire rst_core_n,
    output wire [3:0] rst_part_n,
    output wire rst_reg_n,
    output wire core_block,
    output wire reg_block
);

    reg       phase;
    reg [3:0] part_reset_n;

    // Reset synchronizers
    mud_reset_sync u_core_reset (
        .clk         (clk),
        .test_mode   (test_mode),
        .reset_in_n  (rst_n),
        .reset_out_n (rst_core_n),
        .block       (core_block)
    );

    mud_reset_sync u_reg_reset (
        .clk         (clk),
        .test_mode   (test_mode),
        .reset_in_n  (s_axi_aresetn),
        .reset_out_n (rst_reg_n),
        .block       (reg_block)
    );

    // Divide by two
    always @(posedge clk or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // Gate held open in test mode so every register runs on clk
    mud_clock_gate u_gate (
        .clk         (clk),
        .enable      (phase | test_mode),
        .test_enable (scan_en),
        .gated_clk   (clk_reg)
    );

    // One reset register per partition, placed next to it, so that each
    // partition's reset tree starts close to its flip-flops. They follow the
    // core reset one cycle later, still inside the crossing block.
    always @(posedge clk) begin
        part_reset_n <= {4{rst_core_n}};
    end

    assign rst_part_n  = test_mode ? {4{rst_n}} : part_reset_n;
    assign s_axi_phase = phase;

endmodule
