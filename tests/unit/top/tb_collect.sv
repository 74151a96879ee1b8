// Unit testbench of mud_collect: order, backpressure, round-robin and reset,
// with two kinds of partition output
`timescale 1ns/1ps

// Partition output. STYLE 0 works as the partition's readout does: a pair
// is shown every other cycle, and sym_ready of that cycle, taken through the
// pin register, decides whether it is shown again. STYLE 1 holds sym_valid
// high until the transfer, as a plain valid/ready source would.
module collect_sender #(parameter STYLE = 0, parameter BAND = 0) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        produce,
    input  wire        sym_ready,
    output logic [47:0] sym_data,
    output logic        sym_last,
    output logic        sym_valid
);
    logic ready_pin;
    logic shown;
    int backlog = 0;
    int sequence_number = 0;

    wire taken_partition = shown && ready_pin;
    wire taken_plain = sym_valid && sym_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_pin <= 1'b0;
            shown <= 1'b0;
            sym_valid <= 1'b0;
            backlog <= 0;
            sequence_number <= 0;
        end else begin
            ready_pin <= sym_ready;
            shown <= sym_valid;
            if (STYLE == 0) begin
                backlog <= backlog + (produce ? 1 : 0) - (taken_partition ? 1 : 0);
                sequence_number <= sequence_number + (taken_partition ? 1 : 0);
                sym_valid <= !sym_valid && (backlog - (taken_partition ? 1 : 0) > 0);
                sym_data <= {8'(BAND), 8'(STYLE), 32'(sequence_number + (taken_partition ? 1 : 0))};
                sym_last <= ((sequence_number + (taken_partition ? 1 : 0)) % 128) == 127;
            end else begin
                backlog <= backlog + (produce ? 1 : 0) - (taken_plain ? 1 : 0);
                sequence_number <= sequence_number + (taken_plain ? 1 : 0);
                if (!sym_valid || taken_plain) begin
                    sym_valid <= (backlog - (taken_plain ? 1 : 0) > 0) && ($urandom_range(0, 3) != 0);
                    sym_data <= {8'(BAND), 8'(STYLE), 32'(sequence_number + (taken_plain ? 1 : 0))};
                    sym_last <= ((sequence_number + (taken_plain ? 1 : 0)) % 128) == 127;
                end
            end
        end
    end
endmodule

module collect_env #(parameter STYLE = 0) (
    input  wire clk,
    output int  errors,
    output int  received
);
    logic        rst_n = 1'b0;
    logic [3:0]  produce = 4'b0000;
    logic        so_ready = 1'b0;
    wire [191:0] sym_data;
    wire [3:0]   sym_last;
    wire [3:0]   sym_valid;
    wire [3:0]   sym_ready;
    wire [47:0]  so_data;
    wire [1:0]   so_band;
    wire         so_last;
    wire         so_valid;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_sender
            collect_sender #(.STYLE(STYLE), .BAND(g)) u_sender (
                .clk (clk), .rst_n (rst_n), .produce (produce[g]),
                .sym_ready (sym_ready[g]),
                .sym_data (sym_data[48*g +: 48]), .sym_last (sym_last[g]),
                .sym_valid (sym_valid[g])
            );
        end
    endgenerate

    mud_collect dut (
        .clk (clk), .rst_n (rst_n),
        .sym_data (sym_data), .sym_last (sym_last), .sym_valid (sym_valid),
        .sym_ready (sym_ready),
        .so_data (so_data), .so_band (so_band), .so_last (so_last),
        .so_valid (so_valid), .so_ready (so_ready)
    );

    int expected [4] = '{0, 0, 0, 0};
    int band_count [4];
    logic [50:0] held;
    logic was_stalled = 1'b0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR: style %0d: %s (t=%0t)", STYLE, message, $time);
            errors++;
        end
    endtask

    // Output checks at each clock edge
    always @(posedge clk) begin
        if (!rst_n) begin
            // The reset takes effect at the first clock edge
            if ($time > 10) check(so_valid !== 1'b1, "so_valid during reset");
            was_stalled = 1'b0;
        end else begin
            if (was_stalled) begin
                check(so_valid === 1'b1 && {so_band, so_last, so_data} == held,
                      "output changed while stalled");
            end
            if (so_valid && so_ready) begin
                check(so_data[47:40] == 8'(so_band), "pair from another partition");
                check(so_data[31:0] == 32'(expected[so_band]),
                      $sformatf("band %0d pair %0d, expected %0d", so_band, so_data[31:0], expected[so_band]));
                check(so_last == ((so_data[31:0] % 128) == 127), "so_last on the wrong pair");
                expected[so_band] = so_data[31:0] + 1;
                band_count[so_band]++;
                received++;
            end
            was_stalled = so_valid && !so_ready;
            held = {so_band, so_last, so_data};
        end
    end

    int valid_cycles;
    int band_low;
    int band_high;

    initial begin
        errors = 0;
        received = 0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Random production and random so_ready, with long stalls
        for (int i = 0; i < 20000; i++) begin
            @(negedge clk);
            for (int p = 0; p < 4; p++) produce[p] = ($urandom_range(0, 9) == 0);
            if (i % 3000 < 600) so_ready = 1'b0;
            else so_ready = ($urandom_range(0, 3) != 0);
        end

        // All four backlogged, so_ready high: full rate and equal shares
        produce = 4'b1111;
        so_ready = 1'b0;
        repeat (300) @(negedge clk);
        produce = 4'b0000;
        so_ready = 1'b1;
        band_count = '{0, 0, 0, 0};
        valid_cycles = 0;
        repeat (400) begin
            @(negedge clk);
            if (so_valid) valid_cycles++;
        end
        check(valid_cycles >= 396, $sformatf("only %0d of 400 cycles carried a pair", valid_cycles));
        band_low = band_count[0];
        band_high = band_count[0];
        for (int p = 1; p < 4; p++) begin
            if (band_count[p] < band_low) band_low = band_count[p];
            if (band_count[p] > band_high) band_high = band_count[p];
        end
        check(band_high - band_low <= 1, "round-robin shares differ");

        // One partition alone drains at its own pace
        repeat (2000) @(negedge clk);
        produce = 4'b0001;
        so_ready = 1'b0;
        repeat (200) @(negedge clk);
        produce = 4'b0000;
        so_ready = 1'b1;
        valid_cycles = 0;
        repeat (100) begin
            @(negedge clk);
            if (so_valid) valid_cycles++;
        end
        check(valid_cycles >= 30, $sformatf("single partition drained %0d pairs in 100 cycles", valid_cycles));

        // Reset in mid-traffic: nothing leaves while it is asserted
        produce = 4'b1111;
        so_ready = 1'b0;
        repeat (50) @(negedge clk);
        rst_n = 1'b0;
        #1;
        check(so_valid === 1'b0, "so_valid right after reset");
        repeat (20) @(negedge clk);
        produce = 4'b0000;
        expected = '{0, 0, 0, 0};
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        produce = 4'b0001;
        so_ready = 1'b1;
        repeat (200) @(negedge clk);
        produce = 4'b0000;
        repeat (200) @(negedge clk);
    end
endmodule

module tb_collect;
    logic clk = 1'b0;
    always #4.34 clk = ~clk;

    int errors [2];
    int received [2];

    collect_env #(.STYLE(0)) u_partition_style (.clk (clk), .errors (errors[0]), .received (received[0]));
    collect_env #(.STYLE(1)) u_plain_style (.clk (clk), .errors (errors[1]), .received (received[1]));

    initial begin
        repeat (26000) @(negedge clk);
        for (int i = 0; i < 2; i++) begin
            $display("sender style %0d: %0d pairs received, %0d errors", i, received[i], errors[i]);
        end
        if (errors[0] + errors[1] == 0 && received[0] > 9000 && received[1] > 9000) begin
            $display("tb_collect: 1 passed, 0 failed");
        end else begin
            $display("tb_collect: 0 passed, 1 failed");
            $fatal(1, "collector errors");
        end
        $finish;
    end
endmodule
