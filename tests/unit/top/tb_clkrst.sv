// Unit testbench of mud_clkrst: divider, both reset sequences, test bypass
`timescale 1ns/1ps
module tb_clkrst;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic s_axi_aresetn = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    wire  clk_reg;
    wire  s_axi_phase;
    wire  rst_core_n;
    wire  [3:0] rst_part_n;
    wire  rst_reg_n;
    wire  core_block;
    wire  reg_block;

    mud_clkrst dut (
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

    always #4.34 clk = ~clk;

    int errors = 0;
    int cycle = 0;
    int reg_edges = 0;
    logic phase_before;

    always @(posedge clk) cycle <= cycle + 1;
    always @(negedge clk) phase_before = s_axi_phase;

    // Partition resets follow the core reset one cycle later
    logic core_reset_before;
    always @(posedge clk) begin
        if (cycle > 1 && !test_mode && !$isunknown(core_reset_before) && rst_part_n !== {4{core_reset_before}}) begin
            $display("ERROR: partition resets do not follow the core reset (cycle %0d)", cycle);
            errors++;
        end
        core_reset_before <= rst_core_n;
    end

    // Every clk_reg edge must fall on a clk edge that ends a phase cycle,
    // once the synchronized register reset has reached the divider
    bit divider_reset = 1'b0;
    always @(negedge clk) if (rst_reg_n === 1'b0) divider_reset = 1'b1;

    always @(posedge clk_reg) begin
        reg_edges++;
        if (!test_mode && divider_reset && phase_before !== 1'b1) begin
            $display("ERROR: clk_reg edge at cycle %0d without s_axi_phase", cycle);
            errors++;
        end
    end

    // Outputs after each clk edge, sampled in mid-cycle
    typedef struct packed {
        logic core_n;
        logic reg_n;
        logic core_blk;
        logic reg_blk;
        logic phase;
    } sample_t;

    sample_t history [$];

    always @(negedge clk) begin
        history.push_back('{rst_core_n, rst_reg_n, core_block, reg_block, s_axi_phase});
    end

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR: %s (cycle %0d)", message, cycle);
            errors++;
        end
    endtask

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // First sample index at which field goes to value, searching from start
    function automatic int first_change(input int start, input int field, input logic value);
        for (int i = start; i < history.size(); i++) begin
            logic bit_value;
            case (field)
                0: bit_value = history[i].core_n;
                1: bit_value = history[i].reg_n;
                2: bit_value = history[i].core_blk;
                3: bit_value = history[i].reg_blk;
                default: bit_value = history[i].phase;
            endcase
            if (bit_value === value) return i;
        end
        return -1;
    endfunction

    int mark;
    int block_at;
    int reset_at;
    int edges_before;

    initial begin
        // Power-up with both resets low and the clock running
        cycles(8);
        check(rst_core_n === 1'b0 && rst_reg_n === 1'b0, "resets not asserted after power-up");
        check(core_block === 1'b1 && reg_block === 1'b1, "blocks not asserted after power-up");
        check(s_axi_phase === 1'b0, "phase runs in register reset");
        edges_before = reg_edges;
        cycles(6);
        check(reg_edges == edges_before, "clk_reg runs in register reset");

        // Release both
        mark = history.size();
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        cycles(10);
        reset_at = first_change(mark, 0, 1'b1);
        block_at = first_change(mark, 2, 1'b0);
        check(reset_at >= 0 && block_at == reset_at + 2, "core block does not trail core reset release by two cycles");
        reset_at = first_change(mark, 1, 1'b1);
        block_at = first_change(mark, 3, 1'b0);
        check(reset_at >= 0 && block_at == reset_at + 2, "register block does not trail register reset release by two cycles");
        check(first_change(mark, 1, 1'b1) == first_change(mark, 0, 1'b1), "resets released in different cycles");

        // Divider runs, one clk_reg edge every two cycles
        edges_before = reg_edges;
        cycles(20);
        check(reg_edges - edges_before == 10, "clk_reg rate is not half of clk");

        // Core reset alone, in mid-run
        @(negedge clk);
        #1.3;
        mark = history.size();
        rst_n = 1'b0;
        edges_before = reg_edges;
        cycles(12);
        block_at = first_change(mark, 2, 1'b1);
        reset_at = first_change(mark, 0, 1'b0);
        check(block_at >= 0 && reset_at == block_at + 2, "core reset does not follow core block by two cycles");
        check(block_at - mark <= 3, "core block later than three cycles after the pin");
        check(reg_edges - edges_before == 6, "clk_reg stopped during core reset");
        check(rst_reg_n === 1'b1 && reg_block === 1'b0, "register domain touched by core reset");
        mark = history.size();
        rst_n = 1'b1;
        cycles(8);
        reset_at = first_change(mark, 0, 1'b1);
        block_at = first_change(mark, 2, 1'b0);
        check(reset_at >= 0 && block_at == reset_at + 2, "core block does not trail core release by two cycles");

        // Register reset alone, in mid-run
        mark = history.size();
        s_axi_aresetn = 1'b0;
        cycles(6);
        block_at = first_change(mark, 3, 1'b1);
        reset_at = first_change(mark, 1, 1'b0);
        check(block_at >= 0 && reset_at == block_at + 2, "register reset does not follow register block by two cycles");
        edges_before = reg_edges;
        cycles(6);
        check(reg_edges == edges_before && s_axi_phase === 1'b0, "divider runs during register reset");
        check(rst_core_n === 1'b1 && core_block === 1'b0, "core domain touched by register reset");
        mark = history.size();
        s_axi_aresetn = 1'b1;
        cycles(8);
        reset_at = first_change(mark, 1, 1'b1);
        block_at = first_change(mark, 3, 1'b0);
        check(reset_at >= 0 && block_at == reset_at + 2, "register block does not trail register release by two cycles");
        // The divider restarts with a phase cycle right after the release
        check(history[reset_at + 1].phase === 1'b1, "divider does not restart after register reset");

        // A one-cycle glitch raises the block but does not reset
        mark = history.size();
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        cycles(8);
        check(first_change(mark, 2, 1'b1) >= 0, "glitch not seen by the core block");
        check(first_change(mark, 0, 1'b0) < 0, "one-cycle glitch reset the core");
        check(core_block === 1'b0, "core block stuck after glitch");

        // Test mode: resets from the pins, gate open
        test_mode = 1'b1;
        #1;
        check(rst_core_n === 1'b1 && rst_reg_n === 1'b1, "test mode resets not from pins");
        rst_n = 1'b0;
        #1;
        check(rst_core_n === 1'b0 && core_block === 1'b1, "test mode core reset not straight from the pin");
        check(rst_part_n === 4'b0000, "test mode partition resets not straight from the pin");
        s_axi_aresetn = 1'b0;
        #1;
        check(rst_reg_n === 1'b0 && reg_block === 1'b1, "test mode register reset not straight from the pin");
        edges_before = reg_edges;
        cycles(10);
        check(reg_edges - edges_before == 10, "clock gate not open in test mode");
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        #1;
        check(rst_core_n === 1'b1 && rst_reg_n === 1'b1, "test mode release not straight from the pins");
        check(core_block === 1'b0 && reg_block === 1'b0, "test mode blocks not from the pins");

        if (errors == 0) begin
            $display("tb_clkrst: 1 passed, 0 failed");
        end else begin
            $display("tb_clkrst: 0 passed, 1 failed");
            $fatal(1, "%0d errors", errors);
        end
        $finish;
    end

endmodule
