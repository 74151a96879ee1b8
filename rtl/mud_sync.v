// Two-flop synchronizer
module mud_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg stage1;
    reg stage2;

    // No reset here: the synchronizer also samples the raw reset pins.
    always @(posedge clk) begin
        stage1 <= data_in;
        stage2 <= stage1;
    end

    assign data_out = stage2;

endmodule
