// ------------------------------------------------------------------
// ccr_clock_gate.v    Latch-based clock gate
// ------------------------------------------------------------------

module ccr_clock_gate #(
    parameter RESET_OPEN = 1
) (
    input  wire clk,
    input  wire reset,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    wire open_request;
    reg  open_q;

    assign open_request = enable | test_enable | (reset & (RESET_OPEN != 0));

    // Latch transparent while the clock is low
    always @(clk or open_request) begin
        if (!clk) begin
            open_q <= open_request;
        end
    end

    assign gated_clk = clk & open_q;

endmodule
