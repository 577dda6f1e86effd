// ------------------------------------------------------------------
// ccr_passthru.v    Two register ranks of the transmit bus
// ------------------------------------------------------------------

module ccr_passthru (
    input  wire          clk,
    input  wire [1023:0] bus_in_data,
    input  wire [63:0]   bus_in_side,
    output wire [1023:0] bus_out_data,
    output wire [63:0]   bus_out_side
);

    reg [1087:0] rank1_q;
    reg [1087:0] rank2_q;

    // Ranks
    always @(posedge clk) begin
        rank1_q <= {bus_in_side, bus_in_data};
        rank2_q <= rank1_q;
    end

    assign bus_out_data = rank2_q[1023:0];
    assign bus_out_side = rank2_q[1087:1024];

endmodule
