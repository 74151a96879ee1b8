// Unit testbench of mud_regs with mud_clkrst and mud_sched: register map,
// core windows through the bridge, SLVERR in core reset, each reset alone in
// mid-traffic and an access in the first cycle after each reset ends
`timescale 1ns/1ps

// Partition register port as a partition drives it: pin registers on every
// input and on reg_rdata
module regs_part_model (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] reg_addr,
    input  wire [7:0] reg_wdata,
    input  wire       reg_write,
    output logic [7:0] reg_rdata
);
    logic [3:0] address;
    logic [7:0] write_data;
    logic       write;
    logic       write_before;
    logic [7:0] ampl;
    logic [7:0] drops;
    int strobes = 0;
    int long_strobes = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address <= 4'h0;
            write <= 1'b0;
            write_before <= 1'b0;
            ampl <= 8'h20;
            drops <= 8'h05;
        end else begin
            address <= reg_addr;
            write_data <= reg_wdata;
            write <= reg_write;
            write_before <= write;
            if (write) begin
                strobes++;
                if (write_before) long_strobes++;
                if (address == 4'd0) ampl <= write_data;
                if (address == 4'd4) drops <= 8'h00;
            end
            case (address)
                4'd0: reg_rdata <= ampl;
                4'd1: reg_rdata <= 8'h08;
                4'd4: reg_rdata <= drops;
                default: reg_rdata <= {4'hC, address};
            endcase
        end
    end
endmodule

module tb_regs;

    logic clk = 1'b0;
    always #4.34 clk = ~clk;

    logic rst_n = 1'b0;
    logic s_axi_aresetn = 1'b0;

    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        bready = 1'b0;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        rready = 1'b0;
    wire         awready;
    wire         wready;
    wire  [1:0]  bresp;
    wire         bvalid;
    wire         arready;
    wire  [31:0] rdata;
    wire  [1:0]  rresp;
    wire         rvalid;

    wire clk_reg;
    wire s_axi_phase;
    wire rst_core_n;
    wire rst_reg_n;
    wire core_block;
    wire reg_block;

    wire [15:0] noise0, noise1, noise2, noise3;
    logic [7:0] sets_accepted = 8'h12;
    logic [7:0] sets_discarded = 8'h34;
    logic       ce_framing_error = 1'b0;
    logic [3:0] zero_weights = 4'b0000;
    logic [47:0] weight_lead = {12'h5C3, 12'h8A5, 12'h123, 12'hFED};
    wire        arm, disarm, armed;
    wire [23:0] counter;
    wire [7:0]  fetch_index, resolved_count;
    wire        plan_error, stale_skip;
    wire        plan_request, plan_write, plan_grant;
    wire [7:0]  plan_address;
    wire [31:0] plan_write_data, plan_read_data;
    wire [3:0]  reg_addr;
    wire [7:0]  reg_wdata;
    wire [3:0]  reg_write;
    wire [31:0] reg_rdata;
    logic       marker_valid = 1'b0;
    logic       marker_block = 1'b0;

    mud_clkrst u_clkrst (
        .clk (clk), .rst_n (rst_n), .s_axi_aresetn (s_axi_aresetn),
        .test_mode (1'b0), .scan_en (1'b0),
        .clk_reg (clk_reg), .s_axi_phase (s_axi_phase),
        .rst_core_n (rst_core_n), .rst_part_n (), .rst_reg_n (rst_reg_n),
        .core_block (core_block), .reg_block (reg_block)
    );

    mud_regs dut (
        .clk (clk), .clk_reg (clk_reg), .phase (s_axi_phase),
        .rst_reg_n (rst_reg_n), .rst_core_n (rst_core_n),
        .core_block (core_block), .reg_block (reg_block),
        .s_axi_awaddr (awaddr), .s_axi_awvalid (awvalid), .s_axi_awready (awready),
        .s_axi_wdata (wdata), .s_axi_wstrb (wstrb), .s_axi_wvalid (wvalid), .s_axi_wready (wready),
        .s_axi_bresp (bresp), .s_axi_bvalid (bvalid), .s_axi_bready (bready),
        .s_axi_araddr (araddr), .s_axi_arvalid (arvalid), .s_axi_arready (arready),
        .s_axi_rdata (rdata), .s_axi_rresp (rresp), .s_axi_rvalid (rvalid), .s_axi_rready (rready),
        .noise0 (noise0), .noise1 (noise1), .noise2 (noise2), .noise3 (noise3),
        .sets_accepted (sets_accepted), .sets_discarded (sets_discarded),
        .ce_framing_error (ce_framing_error), .zero_weights (zero_weights),
        .weight_lead (weight_lead),
        .arm (arm), .disarm (disarm), .armed (armed), .counter (counter),
        .fetch_index (fetch_index), .resolved_count (resolved_count),
        .plan_error (plan_error), .stale_skip (stale_skip),
        .plan_request (plan_request), .plan_write (plan_write),
        .plan_address (plan_address), .plan_write_data (plan_write_data),
        .plan_grant (plan_grant), .plan_read_data (plan_read_data),
        .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_write (reg_write),
        .reg_rdata (reg_rdata)
    );

    mud_sched u_sched (
        .clk (clk), .rst_n (rst_core_n),
        .marker_valid (marker_valid), .marker_block (marker_block),
        .arm (arm), .disarm (disarm),
        .plan_request (plan_request), .plan_write (plan_write),
        .plan_address (plan_address), .plan_write_data (plan_write_data),
        .plan_grant (plan_grant), .plan_read_data (plan_read_data),
        .counter (counter), .fetch_index (fetch_index), .resolved_count (resolved_count),
        .plan_error (plan_error), .stale_skip (stale_skip),
        .ent_fetch_valid (), .ent_fetch_part (), .ent_fetch_reject (),
        .ent_fetch_ready (1'b1), .ent_done_valid (), .ent_done_fired (),
        .burst_fire (), .armed (armed), .burst_start ()
    );

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_part
            regs_part_model u_part (
                .clk (clk), .rst_n (rst_core_n),
                .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_write (reg_write[g]),
                .reg_rdata (reg_rdata[8*g +: 8])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // AXI master on clk, enabled by s_axi_phase. Slave outputs are sampled
    // in mid-cycle; the master acts only at clk edges that end a phase cycle.

    logic phase_mid, awready_mid, arready_mid, bvalid_mid, rvalid_mid;
    logic [1:0] bresp_mid, rresp_mid;
    logic [31:0] rdata_mid;

    always @(negedge clk) begin
        phase_mid = s_axi_phase;
        awready_mid = awready;
        arready_mid = arready;
        bvalid_mid = bvalid;
        bresp_mid = bresp;
        rvalid_mid = rvalid;
        rresp_mid = rresp;
        rdata_mid = rdata;
    end

    int errors = 0;
    int timeouts = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR: %s (t=%0t)", message, $time);
            errors++;
        end
    endtask

    task automatic reg_edge();
        do @(posedge clk); while (phase_mid !== 1'b1);
    endtask

    // Slave outputs always defined once the resets have been applied
    always @(negedge clk) begin
        if ($time > 200) begin
            check(!$isunknown({awready, wready, arready, bvalid, rvalid, s_axi_phase}), "AXI control output unknown");
        end
        if (rst_reg_n === 1'b0) begin
            check({awready, wready, arready, bvalid, rvalid} == 5'b00000, "AXI ready or valid high in register reset");
        end
    end

    // Write and read, each at most one outstanding
    task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobes, output [1:0] response);
        int wait_count;
        #1;
        awaddr = address;
        wdata = data;
        wstrb = strobes;
        awvalid = 1'b1;
        wvalid = 1'b1;
        wait_count = 0;
        do begin
            reg_edge();
            wait_count++;
        end while (!awready_mid && wait_count < 200);
        if (wait_count >= 200) timeouts++;
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        wait_count = 0;
        do begin
            reg_edge();
            wait_count++;
        end while (!bvalid_mid && wait_count < 200);
        if (wait_count >= 200) timeouts++;
        response = bresp_mid;
        #1;
        bready = 1'b0;
    endtask

    task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response);
        int wait_count;
        #1;
        araddr = address;
        arvalid = 1'b1;
        wait_count = 0;
        do begin
            reg_edge();
            wait_count++;
        end while (!arready_mid && wait_count < 200);
        if (wait_count >= 200) timeouts++;
        #1;
        arvalid = 1'b0;
        rready = 1'b1;
        wait_count = 0;
        do begin
            reg_edge();
            wait_count++;
        end while (!rvalid_mid && wait_count < 200);
        if (wait_count >= 200) timeouts++;
        data = rdata_mid;
        response = rresp_mid;
        #1;
        rready = 1'b0;
    endtask

    task automatic expect_read(input [11:0] address, input [31:0] value, input [1:0] response_expected);
        logic [31:0] data;
        logic [1:0] response;
        reg_edge();
        axi_read(address, data, response);
        check(response == response_expected && data == value,
              $sformatf("read %03h gave %08h/%0d, expected %08h/%0d", address, data, response, value, response_expected));
    endtask

    task automatic expect_write(input [11:0] address, input [31:0] value, input [3:0] strobes, input [1:0] response_expected);
        logic [1:0] response;
        reg_edge();
        axi_write(address, value, strobes, response);
        check(response == response_expected,
              $sformatf("write %03h gave %0d, expected %0d", address, response, response_expected));
    endtask

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    logic [31:0] data_a;
    logic [31:0] data_b;
    logic [1:0]  resp_a;
    logic [1:0]  resp_b;
    int okay_count;
    int error_count;
    bit  traffic_on;
    int  traffic_errors;

    // Background traffic: reads of a known plan entry and of ID
    task automatic traffic();
        logic [31:0] data;
        logic [1:0] response;
        while (traffic_on) begin
            reg_edge();
            axi_read(12'h404, data, response);
            if (response == OKAY) begin
                okay_count++;
                if (data != 32'h0000_0300) traffic_errors++;
            end else begin
                error_count++;
                if (data != 32'h0) traffic_errors++;
            end
            axi_read(12'h000, data, response);
            if (response != OKAY || data != 32'h4D55_4431) traffic_errors++;
        end
    endtask

    initial begin
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (8) @(negedge clk);
        for (int p = 0; p < 4; p++) begin
            case (p)
                0: begin g_part[0].u_part.strobes = 0; g_part[0].u_part.long_strobes = 0; end
                1: begin g_part[1].u_part.strobes = 0; g_part[1].u_part.long_strobes = 0; end
                2: begin g_part[2].u_part.strobes = 0; g_part[2].u_part.long_strobes = 0; end
                default: begin g_part[3].u_part.strobes = 0; g_part[3].u_part.long_strobes = 0; end
            endcase
        end

        // Register domain
        expect_read(12'h000, 32'h4D55_4431, OKAY);
        expect_read(12'h020, 32'h0000_0100, OKAY);
        expect_read(12'h02C, 32'h0000_0100, OKAY);
        expect_write(12'h024, 32'hFFFF_1234, 4'hF, OKAY);
        expect_read(12'h024, 32'h0000_1234, OKAY);
        expect_write(12'h024, 32'h0000_5555, 4'h3, OKAY);
        expect_read(12'h024, 32'h0000_1234, OKAY);
        check(noise1 == 16'h1234 && noise0 == 16'h0100, "core noise copies");
        expect_write(12'h000, 32'h1111_1111, 4'hF, OKAY);
        expect_read(12'h000, 32'h4D55_4431, OKAY);
        expect_read(12'h040, 32'h0, OKAY);
        expect_read(12'h300, 32'h0, OKAY);
        expect_read(12'hC40, 32'h0, OKAY);
        expect_write(12'h300, 32'hFFFF_FFFF, 4'hF, OKAY);

        // Core windows
        expect_write(12'h400, 32'h0000_0200, 4'hF, OKAY);
        expect_write(12'h404, 32'h0000_0300, 4'hF, OKAY);
        expect_write(12'h7FC, 32'h0412_3400, 4'hF, OKAY);
        expect_write(12'h408, 32'h0000_0011, 4'hF, OKAY);
        expect_write(12'h40C, 32'h0470_0000, 4'hF, OKAY);
        expect_read(12'h400, 32'h0000_0200, OKAY);
        expect_read(12'h404, 32'h0000_0300, OKAY);
        expect_read(12'h7FC, 32'h0412_3400, OKAY);
        expect_write(12'h404, 32'hFFFF_FFFF, 4'h7, OKAY);
        expect_read(12'h404, 32'h0000_0300, OKAY);
        expect_read(12'h00C, 32'h00FF_FF00, OKAY);
        expect_read(12'h014, 32'h0000_3412, OKAY);
        expect_read(12'h004, 32'h0, OKAY);
        expect_read(12'h008, 32'h0, OKAY);

        // Weight leads: read only, and followed as they change
        expect_read(12'h018, 32'h0123_0FED, OKAY);
        expect_read(12'h01C, 32'h05C3_08A5, OKAY);
        expect_write(12'h018, 32'hFFFF_FFFF, 4'hF, OKAY);
        expect_write(12'h01C, 32'h0000_0000, 4'hF, OKAY);
        expect_read(12'h018, 32'h0123_0FED, OKAY);
        expect_read(12'h01C, 32'h05C3_08A5, OKAY);
        @(negedge clk);
        weight_lead = {12'hA3C, 12'h75A, 12'hEDC, 12'h012};
        expect_read(12'h018, 32'h0EDC_0012, OKAY);
        expect_read(12'h01C, 32'h0A3C_075A, OKAY);

        // Arm: entry 2 is a plan error
        expect_write(12'h004, 32'h1, 4'hF, OKAY);
        repeat (30) @(negedge clk);
        expect_read(12'h008, 32'h0000_0003, OKAY);
        expect_write(12'h008, 32'h0000_0002, 4'hF, OKAY);
        expect_read(12'h008, 32'h0000_0001, OKAY);
        @(negedge clk);
        ce_framing_error = 1'b1;
        @(negedge clk);
        ce_framing_error = 1'b0;
        expect_read(12'h008, 32'h0000_0009, OKAY);
        expect_write(12'h008, 32'h0000_001E, 4'hF, OKAY);
        expect_read(12'h008, 32'h0000_0001, OKAY);

        // zero_weights: one bit a partition, sticky, cleared bit by bit
        @(negedge clk);
        zero_weights = 4'b0101;
        @(negedge clk);
        zero_weights = 4'b0000;
        expect_read(12'h008, 32'h0000_0501, OKAY);
        expect_write(12'h008, 32'h0000_0100, 4'hF, OKAY);
        expect_read(12'h008, 32'h0000_0401, OKAY);
        @(negedge clk);
        zero_weights = 4'b1010;
        @(negedge clk);
        zero_weights = 4'b0000;
        expect_read(12'h008, 32'h0000_0E01, OKAY);
        expect_write(12'h008, 32'h0000_0F00, 4'h7, OKAY);
        expect_read(12'h008, 32'h0000_0E01, OKAY);
        expect_write(12'h008, 32'h0000_0F00, 4'hF, OKAY);
        expect_read(12'h008, 32'h0000_0001, OKAY);
        reg_edge();
        axi_read(12'h010, data_a, resp_a);
        check(resp_a == OKAY && data_a[15:8] == 8'h01, $sformatf("PLAN_PTR %08h", data_a));
        expect_write(12'h004, 32'h2, 4'hF, OKAY);
        expect_read(12'h008, 32'h0000_0000, OKAY);

        // Partition registers, one strobe a write
        expect_read(12'h880, 32'h0000_0020, OKAY);
        expect_write(12'h880, 32'h0000_0077, 4'hF, OKAY);
        expect_read(12'h880, 32'h0000_0077, OKAY);
        expect_read(12'h840, 32'h0000_0020, OKAY);
        expect_read(12'h8C4, 32'h0000_0008, OKAY);
        expect_read(12'h8FC, 32'h0000_00CF, OKAY);
        expect_read(12'h810, 32'h0000_0005, OKAY);
        expect_write(12'h810, 32'h0000_0000, 4'hF, OKAY);
        expect_read(12'h810, 32'h0000_0000, OKAY);
        expect_read(12'h850, 32'h0000_0005, OKAY);
        check(g_part[2].u_part.strobes == 1 && g_part[0].u_part.strobes == 1, "partition write strobes");
        check(g_part[1].u_part.strobes == 0 && g_part[3].u_part.strobes == 0, "strobe on another partition");
        check(g_part[0].u_part.long_strobes + g_part[2].u_part.long_strobes == 0, "write strobe longer than a cycle");

        // Read and write taken in one cycle: the read sees the old value
        reg_edge();
        fork
            axi_write(12'h020, 32'h0000_0AAA, 4'hF, resp_a);
            axi_read(12'h020, data_a, resp_b);
        join
        check(resp_a == OKAY && resp_b == OKAY && data_a == 32'h0000_0100, "NOISE0 read beside its write");
        expect_read(12'h020, 32'h0000_0AAA, OKAY);
        reg_edge();
        fork
            axi_write(12'h408, 32'h0000_0500, 4'hF, resp_a);
            axi_read(12'h408, data_a, resp_b);
        join
        check(resp_a == OKAY && resp_b == OKAY && data_a == 32'h0000_0011, "PLAN[2] read beside its write");
        expect_read(12'h408, 32'h0000_0500, OKAY);
        reg_edge();
        fork
            axi_write(12'h8C0, 32'h0000_0033, 4'hF, resp_a);
            axi_read(12'h8C0, data_a, resp_b);
        join
        check(resp_a == OKAY && resp_b == OKAY && data_a == 32'h0000_0020, "partition 3 AMPL read beside its write");
        expect_read(12'h8C0, 32'h0000_0033, OKAY);

        // Core reset alone, in mid-traffic
        expect_write(12'h004, 32'h1, 4'hF, OKAY);
        okay_count = 0;
        error_count = 0;
        traffic_errors = 0;
        traffic_on = 1'b1;
        fork
            traffic();
            begin
                repeat (100) @(negedge clk);
                rst_n = 1'b0;
                repeat (150) @(negedge clk);
                check(rst_core_n === 1'b0, "core reset not applied");
                check(!$isunknown(s_axi_phase) && u_clkrst.rst_reg_n === 1'b1, "register domain disturbed");
                rst_n = 1'b1;
                repeat (100) @(negedge clk);
                traffic_on = 1'b0;
            end
        join
        check(traffic_errors == 0, $sformatf("%0d wrong answers in core reset traffic", traffic_errors));
        check(okay_count > 5 && error_count > 5, $sformatf("core reset traffic: %0d OKAY, %0d SLVERR", okay_count, error_count));
        expect_read(12'h020, 32'h0000_0AAA, OKAY);
        expect_read(12'h880, 32'h0000_0020, OKAY);
        expect_read(12'h008, 32'h0000_0000, OKAY);
        check(noise0 == 16'h0AAA && noise1 == 16'h1234, "noise copies not reloaded after core reset");

        // Core reset: SLVERR throughout, and the first access after it
        rst_n = 1'b0;
        repeat (10) @(negedge clk);
        expect_read(12'h404, 32'h0, SLVERR);
        expect_write(12'h404, 32'h0000_0700, 4'hF, SLVERR);
        expect_write(12'h404, 32'h0000_0700, 4'h1, SLVERR);
        expect_read(12'h00C, 32'h0, SLVERR);
        expect_read(12'h018, 32'h0, SLVERR);
        expect_read(12'h840, 32'h0, SLVERR);
        expect_write(12'h840, 32'h0, 4'hF, SLVERR);
        expect_read(12'h000, 32'h4D55_4431, OKAY);
        expect_write(12'h028, 32'h0000_0042, 4'hF, OKAY);
        expect_read(12'h028, 32'h0000_0042, OKAY);
        rst_n = 1'b1;
        reg_edge();
        axi_read(12'h404, data_a, resp_a);
        check((resp_a == SLVERR && data_a == 32'h0) || (resp_a == OKAY && data_a == 32'h0000_0300),
              "first core access after core reset");
        while (core_block !== 1'b0) @(negedge clk);
        expect_read(12'h404, 32'h0000_0300, OKAY);
        expect_read(12'h008, 32'h0000_0000, OKAY);
        check(noise2 == 16'h0042, "noise copy not loaded after core reset");

        // Register reset alone, in mid-traffic: the core keeps its settings
        expect_write(12'h004, 32'h1, 4'hF, OKAY);
        okay_count = 0;
        error_count = 0;
        traffic_errors = 0;
        traffic_on = 1'b1;
        fork
            traffic();
            begin
                repeat (60) @(negedge clk);
                s_axi_aresetn = 1'b0;
                repeat (80) @(negedge clk);
                check(armed === 1'b1 && noise0 == 16'h0AAA && noise2 == 16'h0042, "core settings lost in register reset");
                check(rst_core_n === 1'b1, "core reset by the register reset");
                // The master restarts from reset with the slave
                traffic_on = 1'b0;
                awvalid = 1'b0;
                wvalid = 1'b0;
                arvalid = 1'b0;
                bready = 1'b0;
                rready = 1'b0;
            end
        join_any
        disable fork;
        arvalid = 1'b0;
        rready = 1'b0;
        timeouts = 0;
        s_axi_aresetn = 1'b1;
        // First cycle after the release: the master raises valid at the
        // first clk_reg edge
        reg_edge();
        fork
            axi_read(12'h404, data_a, resp_a);
            axi_write(12'h020, 32'h0000_0BBB, 4'hF, resp_b);
        join
        check(resp_a == OKAY && data_a == 32'h0000_0300, "first core read after register reset");
        check(resp_b == OKAY, "first write after register reset");
        expect_read(12'h024, 32'h0000_0100, OKAY);
        expect_read(12'h020, 32'h0000_0BBB, OKAY);
        repeat (4) @(negedge clk);
        check(noise0 == 16'h0BBB && noise1 == 16'h1234 && noise2 == 16'h0042,
              "noise copies after register reset");
        expect_read(12'h008, 32'h0000_0001, OKAY);
        check(timeouts == 0, "AXI access timed out");

        if (errors == 0) begin
            $display("tb_regs: 1 passed, 0 failed");
        end else begin
            $display("tb_regs: 0 passed, 1 failed");
            $fatal(1, "%0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "tb_regs timed out");
    end

endmodule
