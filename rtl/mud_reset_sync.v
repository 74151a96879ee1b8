// Reset synchronizer with a crossing block that leads and trails the reset
module mud_reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire reset_in_n,
    output wire reset_out_n,
    output wire block
);

    wire reset_seen_n;
    reg  seen_delay1_n;
    reg  seen_delay2_n;
    reg  reset_held;
    reg  block_held;

    mud_sync u_sync (
        .clk      (clk),
        .data_in  (reset_in_n),
        .data_out (reset_seen_n)
    );

    // The reset is asserted two cycles after the block and released two
    // cycles before it, so the other domain never sees a half-reset one.
    // The held reset is kept active high, so that a two-state simulation
    // that starts from zeros still sees reset_out_n fall.
    always @(posedge clk) begin
        seen_delay1_n <= reset_seen_n;
        seen_delay2_n <= seen_delay1_n;
        reset_held    <= ~(reset_seen_n | seen_delay1_n | seen_delay2_n);
        block_held    <= ~(reset_seen_n & seen_delay1_n & seen_delay2_n);
    end

    // Test bypass from the pin
    assign reset_out_n = test_mode ? reset_in_n : ~reset_held;
    assign block       = test_mode ? ~reset_in_n : block_held;

endmodule
