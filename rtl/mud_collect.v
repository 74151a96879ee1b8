// Soft-symbol collector.
// A pair moves from a partition when sym_valid and sym_ready are both high at
// the pins. Both ends are registered, so we learn of the transfer a cycle later
// and raise sym_ready only while the partition's buffer has room for every pair
// that may still arrive. The output register takes the buffered pairs
// round-robin among the partitions with one waiting.
module mud_collect (
    input  wire         clk,
    input  wire         rst_n,

    // From the partitions
    input  wire [191:0] sym_data,
    input  wire [3:0]   sym_last,
    input  wire [3:0]   sym_valid,
    output wire [3:0]   sym_ready,

    // Soft-symbol output
    output wire [47:0]  so_data,
    output wire [1:0]   so_band,
    output wire         so_last,
    output wire         so_valid,
    input  wire         so_ready
);

    localparam [2:0] DEPTH = 3'd4;

    reg  [48:0] input_pair [0:3];
    reg  [3:0]  input_valid;
    reg  [3:0]  ready_shown;
    reg  [48:0] buffer [0:15];
    reg  [1:0]  write_pointer [0:3];
    reg  [1:0]  read_pointer [0:3];
    reg  [2:0]  count [0:3];
    reg  [3:0]  ready;
    reg  [1:0]  last_band;

    reg  [47:0] out_data;
    reg  [1:0]  out_band;
    reg         out_last;
    reg         out_valid;

    // Round-robin choice, starting after the band served last
    wire [3:0] waiting;
    reg  [1:0] chosen;
    reg  [1:0] candidate;
    integer step;

    always @* begin
        chosen = last_band;
        for (step = 4; step >= 1; step = step - 1) begin
            candidate = last_band + step[1:0];
            if (waiting[candidate]) begin
                chosen = candidate;
            end
        end
    end

    // so_ready enables the output register directly. A registered copy would
    // tell us of a transfer one cycle late, after so_valid had offered the
    // same pair a second time.
    wire       load = ~out_valid | so_ready;
    wire       take = load & (waiting != 4'b0000);
    wire [3:0] read_strobe = {4{take}} & (4'b0001 << chosen);
    wire [3:0] transfer;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_band

            // Pin registers
            always @(posedge clk) begin
                input_pair[g] <= {sym_last[g], sym_data[48*g +: 48]};
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    input_valid[g] <= 1'b0;
                    ready_shown[g] <= 1'b0;
                end else begin
                    input_valid[g] <= sym_valid[g];
                    ready_shown[g] <= ready[g];
                end
            end

            assign transfer[g] = input_valid[g] & ready_shown[g];
            assign waiting[g]  = (count[g] != 3'd0);

            // Room taken by stored pairs, by the transfer seen in the pin
            // registers, and by the one that the present sym_ready may bring
            wire [2:0] claimed = count[g] + {2'b00, transfer[g]} + {2'b00, ready[g]};

            // Buffer, written from the pin registers
            always @(posedge clk) begin
                if (transfer[g]) begin
                    buffer[{g[1:0], write_pointer[g]}] <= input_pair[g];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_pointer[g] <= 2'd0;
                    read_pointer[g]  <= 2'd0;
                    count[g]         <= 3'd0;
                    ready[g]         <= 1'b0;
                end else begin
                    if (transfer[g]) begin
                        write_pointer[g] <= write_pointer[g] + 2'd1;
                    end
                    if (read_strobe[g]) begin
                        read_pointer[g] <= read_pointer[g] + 2'd1;
                    end
                    count[g] <= count[g] + {2'b00, transfer[g]} - {2'b00, read_strobe[g]};
                    ready[g] <= (claimed < DEPTH);
                end
            end

        end
    endgenerate

    // Output register
    wire [3:0]  head_index = {chosen, read_pointer[chosen]};
    wire [48:0] head_pair  = buffer[head_index];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
            last_band <= 2'd3;
        end else if (load) begin
            out_valid <= take;
            out_last  <= take & head_pair[48];
            if (take) begin
                last_band <= chosen;
            end
        end
    end

    // The data registers load on so_ready alone, so that the port's late
    // arrival meets only their select. Without a waiting pair they load
    // with so_valid low, which nobody reads. so_last is reset with so_valid,
    // since it is a control output.
    always @(posedge clk) begin
        if (load) begin
            out_data <= head_pair[47:0];
            out_band <= chosen;
        end
    end

    assign sym_ready = ready;
    assign so_data   = out_data;
    assign so_band   = out_band;
    assign so_last   = out_last;
    assign so_valid  = out_valid;

endmodule
