// ------------------------------------------------------------------
// ccr_init.v    Table clearing, slot parity and port opening
// ------------------------------------------------------------------

module ccr_init (
    input  wire       clk,
    input  wire       reset,
    input  wire       param_valid,
    output reg        read_slot,
    output reg        init_active,
    output reg  [7:0] init_address,
    output reg        open
);

    reg param_held;

    // Slot parity
    always @(posedge clk) begin
        if (reset)
            read_slot <= 1'b0;
        else
            read_slot <= ~read_slot;
    end

    // Clearing sweep
    // The sweep stands at address 0 through reset, so the banks see
    // harmless zero writes there until the first cycle after it.
    always @(posedge clk) begin
        if (reset) begin
            init_active  <= 1'b1;
            init_address <= 8'd0;
        end else if (init_active) begin
            init_address <= init_address + 8'd1;
            if (init_address == 8'hFF)
                init_active <= 1'b0;
        end
    end

    // Parameter set held
    always @(posedge clk) begin
        if (reset)
            param_held <= 1'b0;
        else if (param_valid)
            param_held <= 1'b1;
    end

    // Port opening
    always @(posedge clk) begin
        if (reset)
            open <= 1'b0;
        else
            open <= ~init_active & param_held;
    end

endmodule
