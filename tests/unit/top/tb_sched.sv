// Unit testbench of mud_sched with mud_dist: fire, shared boundary, stale
// skip, reject, counter wrap, plan access during fetch, burst alignment
`timescale 1ns/1ps
module tb_sched;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4.34 clk = ~clk;

    // Streams, one per sub-band, markers together
    logic [11:0] sb_i;
    logic [11:0] sb_q;
    logic        sb_valid = 1'b0;
    logic        sb_block = 1'b0;

    wire        marker_valid;
    wire        marker_block;
    wire [47:0] smp_i;
    wire [47:0] smp_q;
    wire [3:0]  smp_valid;
    wire [3:0]  smp_block;

    logic        arm = 1'b0;
    logic        disarm = 1'b0;
    logic        plan_request = 1'b0;
    logic        plan_write = 1'b0;
    logic [7:0]  plan_address = 8'h00;
    logic [31:0] plan_write_data = 32'h0;
    wire         plan_grant;
    wire  [31:0] plan_read_data;
    wire  [23:0] counter;
    wire  [7:0]  fetch_index;
    wire  [7:0]  resolved_count;
    wire         plan_error;
    wire         stale_skip;
    wire         ent_fetch_valid;
    wire  [1:0]  ent_fetch_part;
    wire         ent_fetch_reject;
    logic        ent_fetch_ready = 1'b1;
    wire         ent_done_valid;
    wire         ent_done_fired;
    wire  [3:0]  burst_fire;
    wire         armed;
    wire  [3:0]  burst_start;

    mud_dist u_dist (
        .clk (clk), .rst_n (rst_n),
        .sb0_i (sb_i), .sb0_q (sb_q), .sb0_valid (sb_valid), .sb0_block (sb_block),
        .sb1_i (sb_i), .sb1_q (sb_q), .sb1_valid (sb_valid), .sb1_block (sb_block),
        .sb2_i (sb_i), .sb2_q (sb_q), .sb2_valid (sb_valid), .sb2_block (sb_block),
        .sb3_i (sb_i), .sb3_q (sb_q), .sb3_valid (sb_valid), .sb3_block (sb_block),
        .marker_valid (marker_valid), .marker_block (marker_block),
        .smp_i (smp_i), .smp_q (smp_q), .smp_valid (smp_valid), .smp_block (smp_block)
    );

    mud_sched dut (
        .clk (clk), .rst_n (rst_n),
        .marker_valid (marker_valid), .marker_block (marker_block),
        .arm (arm), .disarm (disarm),
        .plan_request (plan_request), .plan_write (plan_write),
        .plan_address (plan_address), .plan_write_data (plan_write_data),
        .plan_grant (plan_grant), .plan_read_data (plan_read_data),
        .counter (counter), .fetch_index (fetch_index), .resolved_count (resolved_count),
        .plan_error (plan_error), .stale_skip (stale_skip),
        .ent_fetch_valid (ent_fetch_valid), .ent_fetch_part (ent_fetch_part),
        .ent_fetch_reject (ent_fetch_reject), .ent_fetch_ready (ent_fetch_ready),
        .ent_done_valid (ent_done_valid), .ent_done_fired (ent_done_fired),
        .burst_fire (burst_fire), .armed (armed), .burst_start (burst_start)
    );

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            $display("ERROR: %s (t=%0t, counter %06h)", message, $time, counter);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------
    // Sample source. The sample index goes out on I and the block number on
    // Q, so a partition port shows which sample it carries.
    int  sample_gap = 9;
    int  block_length = 256;
    int  block_number = 0;
    int  sample_index = 0;
    bit  source_on = 1'b0;

    always begin
        @(negedge clk);
        if (source_on) begin
            sb_valid = 1'b1;
            sb_block = (sample_index == 0);
            sb_i = sample_index[11:0];
            sb_q = block_number[11:0];
            @(negedge clk);
            sb_valid = 1'b0;
            sb_block = 1'b0;
            repeat (sample_gap - 2) @(negedge clk);
            sample_index++;
            if (sample_index == block_length) begin
                sample_index = 0;
                block_number++;
            end
        end
    end

    task automatic wait_blocks(input int count);
        int target;
        target = block_number + count;
        while (block_number < target) @(negedge clk);
    endtask

    // ------------------------------------------------------------------
    // Plan port, as the register bridge drives it
    task automatic plan_access(input bit write, input [7:0] address, input [31:0] data,
                               output [31:0] read_value);
        @(negedge clk);
        plan_request = 1'b1;
        plan_write = write;
        plan_address = address;
        plan_write_data = data;
        while (plan_grant !== 1'b1) @(negedge clk);
        @(negedge clk);
        plan_request = 1'b0;
        @(negedge clk);
        read_value = plan_read_data;
    endtask

    task automatic plan_put(input [7:0] address, input [31:0] data);
        logic [31:0] unused;
        plan_access(1'b1, address, data, unused);
    endtask

    function automatic [31:0] entry(input [15:0] block, input [1:0] part, input bit last);
        return {5'b00000, last, part, block, 8'h00};
    endfunction

    task automatic pulse_arm();
        @(negedge clk);
        arm = 1'b1;
        @(negedge clk);
        arm = 1'b0;
    endtask

    task automatic pulse_disarm();
        @(negedge clk);
        disarm = 1'b1;
        @(negedge clk);
        disarm = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Monitors: burst starts at the partition ports, engine events

    typedef struct {
        int block;
        logic [3:0] parts;
    } burst_t;

    burst_t bursts [$];
    int stale_count = 0;
    int error_count = 0;
    int fetch_events = 0;
    int reject_events = 0;
    int done_fired = 0;
    int done_stale = 0;
    int unresolved = 0;
    logic [3:0] fire_seen;

    always @(negedge clk) begin
        if (rst_n) begin
            if (burst_start != 4'b0000) begin
                for (int p = 0; p < 4; p++) begin
                    if (burst_start[p]) begin
                        check(smp_valid[p] && smp_block[p] && smp_i[12*p +: 12] == 12'd0,
                              "burst_start not with the first sample of a block");
                    end
                end
                bursts.push_back('{int'(smp_q[11:0]), burst_start});
            end
            if (stale_skip) stale_count++;
            if (plan_error) error_count++;
            if (ent_fetch_valid && ent_fetch_ready) begin
                fetch_events++;
                if (ent_fetch_reject) begin
                    reject_events++;
                end else begin
                    unresolved++;
                end
            end
            if (ent_done_valid) begin
                check(unresolved > 0, "ent_done without an unresolved entry");
                unresolved--;
                if (ent_done_fired) done_fired++;
                else done_stale++;
            end
        end
    end

    // Longest run of entries resolved in consecutive cycles
    int done_run = 0;
    int longest_run = 0;
    always @(negedge clk) begin
        if (rst_n && ent_done_valid) begin
            done_run++;
            if (done_run > longest_run) longest_run = done_run;
        end else begin
            done_run = 0;
        end
    end

    // burst_fire is the first register, one cycle ahead of burst_start
    logic [3:0] fire_delayed;
    always @(posedge clk) fire_delayed <= burst_fire;
    always @(negedge clk) begin
        if (rst_n) check(fire_delayed == burst_start, "burst_fire not one cycle ahead of burst_start");
    end

    task automatic expect_burst(input int index, input int block, input logic [3:0] parts);
        if (index >= bursts.size()) begin
            check(1'b0, $sformatf("burst %0d missing (block %0d parts %b)", index, block, parts));
        end else begin
            check(bursts[index].block == block && bursts[index].parts == parts,
                  $sformatf("burst %0d is block %0d parts %b, expected block %0d parts %b",
                            index, bursts[index].block, bursts[index].parts, block, parts));
        end
    endtask

    // ------------------------------------------------------------------
    logic [31:0] value;
    int base;

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        check(counter == 24'hFFFF00, "counter does not start at block -1");
        check(armed == 1'b0 && ent_fetch_valid == 1'b0, "armed out of reset");

        // Plan: boundary 0 fires on the first marker, then a shared boundary
        // of four entries, two entries for one partition on one boundary, a
        // stale entry, and two plan errors.
        plan_put(8'd0, entry(16'd0, 2'd1, 1'b0));
        plan_put(8'd1, entry(16'd2, 2'd0, 1'b0));
        plan_put(8'd2, entry(16'd2, 2'd1, 1'b0));
        plan_put(8'd3, entry(16'd2, 2'd2, 1'b0));
        plan_put(8'd4, entry(16'd2, 2'd3, 1'b0));
        plan_put(8'd5, entry(16'd4, 2'd2, 1'b0));
        plan_put(8'd6, entry(16'd4, 2'd2, 1'b0));
        plan_put(8'd7, entry(16'd3, 2'd0, 1'b0));
        plan_put(8'd8, entry(16'd5, 2'd1, 1'b0) | 32'h0000_0010);
        plan_put(8'd9, entry(16'd5, 2'd1, 1'b0) | 32'h0800_0000);
        plan_put(8'd10, entry(16'd6, 2'd3, 1'b0));
        plan_put(8'd11, entry(16'd1000, 2'd3, 1'b1));
        plan_access(1'b0, 8'd4, 32'h0, value);
        check(value == entry(16'd2, 2'd3, 1'b0), "plan read back");

        pulse_arm();
        check(armed == 1'b1, "not armed after ARM");
        repeat (40) @(negedge clk);
        // Entry 0 fires at once and four more fill the queue
        check(fetch_events == 5, "prefetch did not stop at four queued entries");

        source_on = 1'b1;
        @(negedge clk);
        while (counter != 24'h000000) @(negedge clk);
        wait_blocks(8);

        expect_burst(0, 0, 4'b0010);
        expect_burst(1, 2, 4'b1111);
        expect_burst(2, 4, 4'b0100);
        expect_burst(3, 6, 4'b1000);
        check(bursts.size() == 4, $sformatf("%0d bursts, expected 4", bursts.size()));
        check(stale_count == 1 && done_stale == 1, "stale entry not skipped once");
        check(error_count == 2 && reject_events == 2, "plan errors not rejected");
        check(done_fired == 8, $sformatf("%0d entries fired, expected 8", done_fired));
        // Entry 11 ends the ring and waits at the head, with entries 0 to 2
        // fetched again behind it
        check(unresolved == 4, $sformatf("%0d unresolved entries, expected 4", unresolved));
        check(resolved_count == 8'd11, $sformatf("resolved count %0d, expected 11", resolved_count));
        check(fetch_index == 8'd3, $sformatf("fetch index %0d, expected 3 after the wrap", fetch_index));

        // Disarm flushes, a new ARM starts again at entry 0
        pulse_disarm();
        repeat (4) @(negedge clk);
        check(armed == 1'b0 && ent_fetch_valid == 1'b0, "disarm did not stop the scheduler");
        unresolved = 0;
        base = bursts.size();
        // A ring never stops by itself, so a far boundary holds the head
        plan_put(8'd0, entry(16'(block_number + 2), 2'd0, 1'b0));
        plan_put(8'd1, entry(16'(block_number + 1000), 2'd0, 1'b1));
        pulse_arm();
        wait_blocks(3);
        check(bursts.size() == base + 1, "re-armed plan did not fire");
        if (bursts.size() == base + 1) begin
            check(bursts[base].parts == 4'b0001, "re-armed plan fired on the wrong partition");
        end
        pulse_disarm();

        // Plan access while fetching: the engine side holds ent_fetch_ready
        // low at random, and the host reads and writes entries throughout.
        unresolved = 0;
        base = bursts.size();
        for (int i = 0; i < 24; i++) begin
            plan_put(8'(i), entry(16'(block_number + 3 + i / 4), 2'(i), 1'b0));
        end
        plan_put(8'd24, entry(16'(block_number + 1000), 2'd0, 1'b1));
        pulse_arm();
        fork
            begin
                repeat (3000) begin
                    @(negedge clk);
                    ent_fetch_ready = ($urandom_range(0, 3) != 0);
                end
                ent_fetch_ready = 1'b1;
            end
            begin
                for (int k = 0; k < 200; k++) begin
                    int address;
                    address = 100 + (k % 50);
                    plan_put(8'(address), 32'hA500_0000 + k);
                    plan_access(1'b0, 8'(address), 32'h0, value);
                    check(value == 32'hA500_0000 + k, "plan read during fetch returned wrong data");
                end
            end
        join
        wait_blocks(8);
        check(bursts.size() == base + 6, $sformatf("%0d bursts during plan traffic, expected 6", bursts.size() - base));
        for (int i = 0; i < 6 && base + i < bursts.size(); i++) begin
            check(bursts[base + i].parts == 4'b1111, "shared boundary lost during plan traffic");
        end
        pulse_disarm();

        // An entry that reaches the head next to its own marker either fires
        // on that marker or is skipped as stale, and never fires a block late
        for (int offset = 0; offset < 16; offset++) begin
            int target;
            int stale_before;
            int fired;
            pulse_disarm();
            unresolved = 0;
            while (sample_index != 250) @(negedge clk);
            target = block_number + 1;
            plan_put(8'd0, entry(16'(target), 2'd1, 1'b0));
            plan_put(8'd1, entry(16'(target + 1000), 2'd0, 1'b1));
            while (!(sb_valid && sample_index == 255)) @(negedge clk);
            repeat (offset) @(negedge clk);
            base = bursts.size();
            stale_before = stale_count;
            pulse_arm();
            wait_blocks(2);
            fired = 0;
            for (int i = base; i < bursts.size(); i++) begin
                check(bursts[i].block == (target % 4096) && bursts[i].parts == 4'b0010,
                      $sformatf("offset %0d: burst on block %0d, target %0d", offset, bursts[i].block, target));
                fired++;
            end
            check(fired + (stale_count - stale_before) == 1,
                  $sformatf("offset %0d: %0d bursts and %0d stale skips", offset, fired, stale_count - stale_before));
        end
        pulse_disarm();

        // Counter wrap: markers on every sample run the block count up to
        // near the top, then boundaries across the wrap fire in order.
        block_length = 1;
        sample_gap = 2;
        while (counter[23:8] != 16'hFFF8) @(negedge clk);
        block_length = 256;
        sample_gap = 9;
        wait_blocks(1);
        base = bursts.size();
        unresolved = 0;
        plan_put(8'd0, entry(16'hFFFE, 2'd0, 1'b0));
        plan_put(8'd1, entry(16'hFFFF, 2'd1, 1'b0));
        plan_put(8'd2, entry(16'h0000, 2'd2, 1'b0));
        plan_put(8'd3, entry(16'h0001, 2'd3, 1'b0));
        plan_put(8'd4, entry(16'h1000, 2'd3, 1'b1));
        pulse_arm();
        while (counter[23:8] != 16'h0003) @(negedge clk);
        check(bursts.size() == base + 4, $sformatf("%0d bursts across the wrap, expected 4", bursts.size() - base));
        for (int i = 0; i < 4 && base + i < bursts.size(); i++) begin
            check(bursts[base + i].parts == 4'(1 << i), "wrong partition across the wrap");
        end

        foreach (bursts[i]) $display("burst %0d: block %0d partitions %b", i, bursts[i].block, bursts[i].parts);
        $display("fetch events %0d, rejected %0d, fired %0d, stale %0d", fetch_events, reject_events, done_fired, done_stale);
        check(done_fired + done_stale == 8 + 1 + 24 + 4 + 1 + 16, "entries resolved more than once");
        check(longest_run >= 4, $sformatf("at most %0d entries resolved in consecutive cycles", longest_run));
        if (errors == 0) begin
            $display("tb_sched: 1 passed, 0 failed");
        end else begin
            $display("tb_sched: 0 passed, 1 failed");
            $fatal(1, "%0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "tb_sched timed out");
    end

endmodule
