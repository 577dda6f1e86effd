// ------------------------------------------------------------------
// ccr_clock_gate.v    Clock gate wrapper on the ASAP7 ICG cell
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

    generate
        if (RESET_OPEN != 0) begin : g_reset_open
            assign open_request = enable | reset;
        end else begin : g_enable_only
            assign open_request = enable;
        end
    endgenerate

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open_request),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
