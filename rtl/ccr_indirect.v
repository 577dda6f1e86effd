// ------------------------------------------------------------------
// ccr_indirect.v    Core side of indirect table access
// ------------------------------------------------------------------

module ccr_indirect (
    input  wire         clk,
    input  wire         reset,

    input  wire         request_valid,
    input  wire [140:0] request_data,

    output wire         ind_valid,
    input  wire         ind_ready,
    output wire         ind_write,
    output wire [2:0]   ind_table,
    output wire [8:0]   ind_index,
    output wire [127:0] ind_write_data,
    input  wire         ind_done,
    input  wire [127:0] ind_read_data,

    output wire         qpread_valid,
    input  wire         qpread_ready,
    output wire [8:0]   qpread_index,
    input  wire         qpread_done,
    input  wire [63:0]  qpread_data,

    output wire         response_load,
    output wire [127:0] response_data,
    input  wire         response_idle,

    output wire         indirect_outstanding
);

    localparam TABLE_QPMAP = 3'd3;

    reg  engine_valid_q;
    reg  qpread_valid_q;
    reg  waiting_q;
    reg  outstanding_q;
    wire qpmap_request;

    // Request word fields
    assign ind_write      = request_data[0];
    assign ind_table      = request_data[3:1];
    assign ind_index      = request_data[12:4];
    assign ind_write_data = request_data[140:13];
    assign qpread_index   = request_data[12:4];

    assign qpmap_request = (request_data[3:1] == TABLE_QPMAP);

    // Hand the access to the engine or the membership manager
    always @(posedge clk) begin
        if (reset) begin
            engine_valid_q <= 1'b0;
            qpread_valid_q <= 1'b0;
        end else begin
            if (request_valid && !qpmap_request) begin
                engine_valid_q <= 1'b1;
            end else if (ind_ready) begin
                engine_valid_q <= 1'b0;
            end

            if (request_valid && qpmap_request) begin
                qpread_valid_q <= 1'b1;
            end else if (qpread_ready) begin
                qpread_valid_q <= 1'b0;
            end
        end
    end

    assign ind_valid    = engine_valid_q;
    assign qpread_valid = qpread_valid_q;

    // Outstanding from the request until the response handshake ends
    always @(posedge clk) begin
        if (reset) begin
            waiting_q     <= 1'b0;
            outstanding_q <= 1'b0;
        end else begin
            if (request_valid) begin
                waiting_q <= 1'b1;
            end else if (response_load) begin
                waiting_q <= 1'b0;
            end

            outstanding_q <= request_valid | waiting_q | ~response_idle;
        end
    end

    assign indirect_outstanding = outstanding_q;

    // Answer
    assign response_load = ind_done | qpread_done;
    assign response_data = qpread_done ? {64'd0, qpread_data} : ind_read_data;

endmodule
