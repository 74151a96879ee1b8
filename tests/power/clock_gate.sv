// Behavioural latch clock gate for RTL runs: the enable is latched while CLK is low
module sg13g2_slgcp_1 (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  output wire GCLK
);

  reg open;

  always @(*) begin
    if (!CLK) open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
