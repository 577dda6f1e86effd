// ------------------------------------------------------------------
// ccr_sync.v    Two-flop synchronizer
// ------------------------------------------------------------------

module ccr_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    // First stage in the low half, second stage in the high half
    reg [2*WIDTH-1:0] stage_q;

    always @(posedge clk) begin
        stage_q <= {stage_q[WIDTH-1:0], data_in};
    end

    assign data_out = stage_q[2*WIDTH-1:WIDTH];

endmodule
