// Burst-time-plan scheduler and sample counter.
// Plan entries are fetched in index order into a four-entry queue, and the
// head entry is compared with the next block's start one entry a cycle: it is
// marked to fire at the next sub-band 0 marker, skipped as stale, or it waits.
// The marker then only moves the marks into the first burst-start register,
// and a second register per partition, placed under that partition, gives the
// wire to it a cycle of its own.
module mud_sched (
    input  wire        clk,
    input  wire        rst_n,

    // Sub-band 0 markers from the pin registers
    input  wire        marker_valid,
    input  wire        marker_block,

    // Commands and plan access from the register bridge
    input  wire        arm,
    input  wire        disarm,
    input  wire        plan_request,
    input  wire        plan_write,
    input  wire [7:0]  plan_address,
    input  wire [31:0] plan_write_data,
    output wire        plan_grant,
    output wire [31:0] plan_read_data,

    // Status
    output wire [23:0] counter,
    output wire [7:0]  fetch_index,
    output wire [7:0]  resolved_count,
    output wire        plan_error,
    output wire        stale_skip,

    // Interface to the weight engine
    output wire        ent_fetch_valid,
    output wire [1:0]  ent_fetch_part,
    output wire        ent_fetch_reject,
    input  wire        ent_fetch_ready,
    output wire        ent_done_valid,
    output wire        ent_done_fired,
    output wire [3:0]  burst_fire,
    output wire        armed,

    // To the partitions
    output wire [3:0]  burst_start
);

    localparam QUEUE_DEPTH = 4;

    reg         armed_q;
    reg         sample_valid;
    reg         sample_block;
    reg         started;
    reg  [7:0]  counter_low;
    reg  [15:0] counter_high;
    reg  [15:0] next_block;
    reg  [15:0] block_after;

    reg  [7:0]  fetch_pointer;
    reg         fetch_stage1;
    reg         fetch_stage2;
    reg  [31:0] ram_data;
    reg         fetch_valid;
    reg  [1:0]  fetch_part;
    reg         fetch_reject;
    reg  [15:0] fetch_boundary;

    reg  [15:0] queue_boundary [0:QUEUE_DEPTH-1];
    reg  [1:0]  queue_part [0:QUEUE_DEPTH-1];
    reg  [2:0]  queue_count;

    reg  [3:0]  pending;
    reg  [3:0]  burst_first;
    reg  [3:0]  burst_near;
    reg         done_valid;
    reg         done_fired;
    reg         stale_pulse;
    reg         error_pulse;
    reg         rejected;
    reg  [7:0]  resolved;

    wire [31:0] ram_read_data;

    // Arm and disarm
    wire start = arm & ~disarm & ~armed_q;
    wire stop  = disarm;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
        end else if (stop) begin
            armed_q <= 1'b0;
        end else if (start) begin
            armed_q <= 1'b1;
        end
    end

    // The markers come from the pin registers at the far end of the strip.
    // Only the burst-start marks and the head stall use them as they arrive,
    // and the counter takes them from a local register.
    wire marker = marker_valid & marker_block;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_block <= 1'b0;
        end else begin
            sample_valid <= marker_valid;
            sample_block <= marker_block;
        end
    end

    // Sample counter
    wire counted_marker = sample_valid & sample_block;
    wire block_carry = counted_marker | (sample_valid & started & (counter_low == 8'hFF));

    // Before the first marker the counter stands at block -1, so that the
    // first marker brings it to zero by the ordinary rule and a boundary of
    // zero can fire on it. The block after next is worked out a cycle ahead,
    // which holds because valid samples are at least two cycles apart.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started      <= 1'b0;
            counter_low  <= 8'h00;
            counter_high <= 16'hFFFF;
            next_block   <= 16'h0000;
            block_after  <= 16'h0001;
        end else begin
            block_after <= next_block + 16'd1;
            if (counted_marker) begin
                started <= 1'b1;
            end
            if (block_carry) begin
                counter_low  <= 8'h00;
                counter_high <= next_block;
                next_block   <= block_after;
            end else if (sample_valid & started) begin
                counter_low <= counter_low + 8'd1;
            end
        end
    end

    // Plan RAM port, fetch first
    wire fetch_busy = fetch_stage1 | fetch_stage2 | fetch_valid;
    wire fetch_now  = armed_q & ~stop & ~fetch_busy & (queue_count != QUEUE_DEPTH);
    wire host_now   = plan_request & ~fetch_now;

    mud_sram_plan u_plan_ram (
        .clk          (clk),
        .enable       (fetch_now | host_now),
        .write_enable (host_now & plan_write),
        .read_enable  (fetch_now | (host_now & ~plan_write)),
        .address      (fetch_now ? fetch_pointer : plan_address),
        .write_data   (plan_write_data),
        .read_data    (ram_read_data)
    );

    // The macro's read data is registered before any use, because its
    // clock-to-output takes most of the period at the slow corner.
    always @(posedge clk) begin
        ram_data <= ram_read_data;
    end

    // Entry decode
    wire [15:0] entry_boundary = ram_data[23:8];
    wire [1:0]  entry_part     = ram_data[25:24];
    wire        entry_end      = ram_data[26];
    wire        entry_bad      = (ram_data[7:0] != 8'h00) | (ram_data[31:27] != 5'b00000);
    wire        fetch_taken    = fetch_valid & ent_fetch_ready;
    wire        push           = fetch_taken & ~fetch_reject;

    // Fetch pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pointer <= 8'h00;
            fetch_stage1  <= 1'b0;
            fetch_stage2  <= 1'b0;
            fetch_valid   <= 1'b0;
            error_pulse   <= 1'b0;
        end else begin
            error_pulse <= 1'b0;
            if (stop) begin
                fetch_stage1 <= 1'b0;
                fetch_stage2 <= 1'b0;
                fetch_valid  <= 1'b0;
            end else begin
                if (start) begin
                    fetch_pointer <= 8'h00;
                end
                fetch_stage1 <= fetch_now;
                fetch_stage2 <= fetch_stage1;
                if (fetch_stage2) begin
                    fetch_valid   <= 1'b1;
                    fetch_pointer <= entry_end ? 8'h00 : fetch_pointer + 8'd1;
                    error_pulse   <= entry_bad;
                end else if (fetch_taken) begin
                    fetch_valid <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (fetch_stage2) begin
            fetch_part     <= entry_part;
            fetch_reject   <= entry_bad;
            fetch_boundary <= entry_boundary;
        end
    end

    // Head compare against the next block's start. The boundary's low eight
    // bits are zero for every queued entry, so the signed 24-bit difference
    // reduces to the upper sixteen bits. We compare the first two entries a
    // cycle ahead, so that after a pop the new head's result is ready. The
    // head waits while a valid sample passes, from its arrival until the
    // counter has taken it, and for a cycle after an entry lands at the head
    // of an empty queue or the next block moves on.
    wire [15:0] difference0 = queue_boundary[0] - next_block;
    wire [15:0] difference1 = queue_boundary[1] - next_block;
    reg  [1:0]  slot_fire;
    reg  [1:0]  slot_stale;
    reg         popped;
    reg         compare_valid;
    wire [2:0]  kept_count;

    wire head_match = popped ? slot_fire[1] : slot_fire[0];
    wire head_late  = popped ? slot_stale[1] : slot_stale[0];
    wire head_ready = armed_q & ~stop & ~marker_valid & ~sample_valid & compare_valid
                    & (queue_count != 3'd0);
    wire head_fire  = head_ready & head_match;
    wire head_stale = head_ready & head_late;
    wire pop        = head_fire | head_stale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_fire     <= 2'b00;
            slot_stale    <= 2'b00;
            popped        <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            slot_fire     <= {difference1 == 16'h0000, difference0 == 16'h0000};
            slot_stale    <= {difference1[15], difference0[15]};
            popped        <= pop;
            compare_valid <= ~(push & (kept_count == 3'd0)) & ~block_carry;
        end
    end

    // Queue, shifted towards the head
    assign kept_count = queue_count - {2'b00, pop};
    integer index;

    always @(posedge clk) begin
        for (index = 0; index < QUEUE_DEPTH; index = index + 1) begin
            if (push && kept_count == index[2:0]) begin
                queue_boundary[index] <= fetch_boundary;
                queue_part[index]     <= fetch_part;
            end else if (pop && index < QUEUE_DEPTH - 1) begin
                queue_boundary[index] <= queue_boundary[index + 1];
                queue_part[index]     <= queue_part[index + 1];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
        end else if (stop) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= kept_count + {2'b00, push};
        end
    end

    // Resolution and marks. Rejected entries are counted one cycle after
    // their transfer, like the others after their pop.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= 4'b0000;
            done_valid  <= 1'b0;
            done_fired  <= 1'b0;
            stale_pulse <= 1'b0;
            rejected    <= 1'b0;
            resolved    <= 8'h00;
        end else begin
            done_valid  <= pop;
            done_fired  <= head_fire;
            stale_pulse <= head_stale;
            rejected    <= fetch_taken & fetch_reject & ~stop;
            if (start) begin
                resolved <= 8'h00;
            end else begin
                resolved <= resolved + {7'd0, done_valid} + {7'd0, rejected};
            end
            // Entries that have fired keep their start through a DISARM, because the
            // engine still delivers their weights and each partition counts sets.
            if (marker) begin
                pending <= 4'b0000;
            end else if (head_fire) begin
                pending[queue_part[0]] <= 1'b1;
            end
        end
    end

    // Burst start: marks to the first register on the marker, then one
    // register per partition placed next to that partition
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_first <= 4'b0000;
            burst_near  <= 4'b0000;
        end else begin
            burst_first <= pending & {4{marker}};
            burst_near  <= burst_first;
        end
    end

    assign plan_grant       = host_now;
    assign plan_read_data   = ram_data;
    assign counter          = {counter_high, counter_low};
    assign fetch_index      = fetch_pointer;
    assign resolved_count   = resolved;
    assign plan_error       = error_pulse;
    assign stale_skip       = stale_pulse;
    assign ent_fetch_valid  = fetch_valid;
    assign ent_fetch_part   = fetch_part;
    assign ent_fetch_reject = fetch_reject;
    assign ent_done_valid   = done_valid;
    assign ent_done_fired   = done_fired;
    assign burst_fire       = burst_first;
    assign armed            = armed_q;
    assign burst_start      = burst_near;

endmodule
