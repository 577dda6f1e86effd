// ------------------------------------------------------------------
// ccr_reset_sync.v    Reset synchronizer with asynchronous assertion
// ------------------------------------------------------------------

module ccr_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    reg [1:0] stage_q;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage_q <= 2'b00;
        end else begin
            stage_q <= {stage_q[0], 1'b1};
        end
    end

    // Scan controls the reset straight from the pin
    assign reset_out = test_mode ? ~reset_n_in : ~stage_q[1];

endmodule
