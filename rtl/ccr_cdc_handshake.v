// ------------------------------------------------------------------
// ccr_cdc_handshake.v    Four-phase crossing with held data
// ------------------------------------------------------------------

module ccr_cdc_handshake #(
    parameter WIDTH                = 32,
    parameter WAIT_LOW_AFTER_RESET = 0
) (
    input  wire             test_enable,

    input  wire             source_clk,
    input  wire             source_reset,
    input  wire             source_load,
    input  wire [WIDTH-1:0] source_data,
    output wire             source_idle,
    input  wire             source_abort,

    input  wire             destination_clk,
    input  wire             destination_reset,
    output wire             destination_valid,
    output wire [WIDTH-1:0] destination_data
);

    reg              request_q;
    reg  [WIDTH-1:0] send_q;
    wire             acknowledge_synced;
    wire             source_take;
    wire             send_clk;

    reg              acknowledge_q;
    reg              valid_q;
    reg  [WIDTH-1:0] receive_q;
    wire             request_synced;
    wire             request_seen;
    wire             capture;
    wire             receive_clk;

    // ------------------------------------------------------------------
    // Source side
    // ------------------------------------------------------------------

    assign source_idle = ~request_q & ~acknowledge_synced & ~source_abort;

    assign source_take = source_load & source_idle;

    // Request
    always @(posedge source_clk) begin
        if (source_reset) begin
            request_q <= 1'b0;
        end else if (source_abort) begin
            request_q <= 1'b0;
        end else if (source_take) begin
            request_q <= 1'b1;
        end else if (acknowledge_synced) begin
            request_q <= 1'b0;
        end
    end

    // Send register, never loaded in reset
    ccr_clock_gate #(
        .RESET_OPEN (0)
    ) u_send_gate (
        .clk         (source_clk),
        .reset       (source_reset),
        .enable      (source_take & ~source_reset),
        .test_enable (test_enable),
        .gated_clk   (send_clk)
    );

    always @(posedge send_clk) begin
        send_q <= source_data;
    end

    ccr_sync u_acknowledge_sync (
        .clk      (source_clk),
        .data_in  (acknowledge_q),
        .data_out (acknowledge_synced)
    );

    // ------------------------------------------------------------------
    // Destination side
    // ------------------------------------------------------------------

    ccr_sync u_request_sync (
        .clk      (destination_clk),
        .data_in  (request_q),
        .data_out (request_synced)
    );

    // A request left high from before a reset is ignored until it falls
    generate
        if (WAIT_LOW_AFTER_RESET != 0) begin : g_wait_low
            reg armed_q;

            always @(posedge destination_clk) begin
                if (destination_reset) begin
                    armed_q <= 1'b0;
                end else if (!request_synced) begin
                    armed_q <= 1'b1;
                end
            end

            assign request_seen = request_synced & armed_q;
        end else begin : g_no_wait
            assign request_seen = request_synced;
        end
    endgenerate

    assign capture = request_seen & ~acknowledge_q;

    // Acknowledge and valid pulse
    always @(posedge destination_clk) begin
        if (destination_reset) begin
            acknowledge_q <= 1'b0;
            valid_q       <= 1'b0;
        end else begin
            acknowledge_q <= request_seen;
            valid_q       <= capture;
        end
    end

    // Receive register, never loaded in reset
    ccr_clock_gate #(
        .RESET_OPEN (0)
    ) u_receive_gate (
        .clk         (destination_clk),
        .reset       (destination_reset),
        .enable      (capture & ~destination_reset),
        .test_enable (test_enable),
        .gated_clk   (receive_clk)
    );

    always @(posedge receive_clk) begin
        receive_q <= send_q;
    end

    assign destination_valid = valid_q;
    assign destination_data  = receive_q;

endmodule
