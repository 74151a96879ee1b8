// Model of the kit's scan clock gate, which cell models read from Liberty leave out
`timescale 1ns / 10ps

module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    // Latch open while CLK is low
    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
