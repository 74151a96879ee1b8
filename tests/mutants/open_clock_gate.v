// Clock gate held open, for proofs on the free-running control of a gated unit. Every load of a
// register behind the weight engine's gate happens while the gate is open, so the engine's
// function with it open is the function with the gate (Reacher-MUD specification, Power).
module mud_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
