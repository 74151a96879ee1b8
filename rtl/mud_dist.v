// Sub-band distributor, three register stages from the top pins to each partition
module mud_dist (
    input  wire        clk,
    input  wire        rst_n,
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
    output wire        marker_valid,
    output wire        marker_block,
    output wire [47:0] smp_i,
    output wire [47:0] smp_q,
    output wire [3:0]  smp_valid,
    output wire [3:0]  smp_block
);

    wire [47:0] pin_i = {sb3_i, sb2_i, sb1_i, sb0_i};
    wire [47:0] pin_q = {sb3_q, sb2_q, sb1_q, sb0_q};
    wire [3:0]  pin_valid = {sb3_valid, sb2_valid, sb1_valid, sb0_valid};
    wire [3:0]  pin_block = {sb3_block, sb2_block, sb1_block, sb0_block};

    reg  [47:0] input_i;
    reg  [47:0] input_q;
    reg  [3:0]  input_valid;
    reg  [3:0]  input_block;
    reg  [47:0] middle_i;
    reg  [47:0] middle_q;
    reg  [3:0]  middle_valid;
    reg  [3:0]  middle_block;
    reg  [47:0] near_i;
    reg  [47:0] near_q;
    reg  [3:0]  near_valid;
    reg  [3:0]  near_block;

    // Sample data
    always @(posedge clk) begin
        input_i  <= pin_i;
        input_q  <= pin_q;
        middle_i <= input_i;
        middle_q <= input_q;
        near_i   <= middle_i;
        near_q   <= middle_q;
    end

    // Valid and block markers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid  <= 4'b0000;
            input_block  <= 4'b0000;
            middle_valid <= 4'b0000;
            middle_block <= 4'b0000;
            near_valid   <= 4'b0000;
            near_block   <= 4'b0000;
        end else begin
            input_valid  <= pin_valid;
            input_block  <= pin_block;
            middle_valid <= input_valid;
            middle_block <= input_block;
            near_valid   <= middle_valid;
            near_block   <= middle_block;
        end
    end

    // The scheduler takes sub-band 0's markers from the pin registers
    assign marker_valid = input_valid[0];
    assign marker_block = input_block[0];

    assign smp_i     = near_i;
    assign smp_q     = near_q;
    assign smp_valid = near_valid;
    assign smp_block = near_block;

endmodule
