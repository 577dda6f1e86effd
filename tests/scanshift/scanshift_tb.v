// ------------------------------------------------------------------
// scanshift_tb.v    Shift patterns through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scanshift_tb;

    // ------------------------------------------------------------------
    // Chains and settings
    // ------------------------------------------------------------------

    integer chain_length   [0:255];
    integer chain_inverted [0:255];

    `include "chains.vh"

    localparam real HALF_PERIOD = 5.0;
    localparam real DRIVE_NS    = 1.0;
    localparam      MARGIN      = 16;
    localparam      SPAN        = MAX_LENGTH + MARGIN;
    localparam      CYCLES      = 2 * SPAN + MAX_LENGTH + MARGIN;
    localparam      REPORT      = 10;

    // ------------------------------------------------------------------
    // Netlist in shift mode
    // ------------------------------------------------------------------

    reg               shift_clock;
    reg  [CHAINS-1:0] scan_in_drive;
    wire [CHAINS-1:0] scan_out_seen;

    `include "dut.vh"

    initial begin
        shift_clock = 1'b0;
        forever begin
            #(HALF_PERIOD);
            shift_clock = ~shift_clock;
        end
    end

    // ------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------

    // Alternating bits for one span, then a single one in zeros. Each
    // chain is offset by its number, so swapped chains also mismatch.
    function pattern_bit;
        input integer chain;
        input integer cycle;
        begin
            if (cycle < 0)
                pattern_bit = 1'b0;
            else if (cycle < SPAN)
                pattern_bit = (cycle + chain) % 2;
            else if (cycle < 2 * SPAN)
                pattern_bit = (cycle == SPAN + 1 + chain);
            else
                pattern_bit = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------

    // The bit driven in cycle c is taken at the edge that ends it, so in
    // cycle c the chain output shows the bit driven in cycle c - length.
    integer cycle;
    integer chain;
    integer checked    [0:255];
    integer mismatches [0:255];
    integer failed_chains;
    reg     expected;

    initial begin
        scan_in_drive = {CHAINS{1'b0}};
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checked[chain]    = 0;
            mismatches[chain] = 0;
        end

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge shift_clock);
            #(DRIVE_NS);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in_drive[chain] = pattern_bit(chain, cycle);

            @(negedge shift_clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length[chain] && cycle < 2 * SPAN + chain_length[chain]) begin
                    expected       = pattern_bit(chain, cycle - chain_length[chain]) ^ chain_inverted[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out_seen[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (mismatches[chain] <= REPORT)
                            $display("SCANSHIFT MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out_seen[chain], expected);
                    end
                end
            end
        end

        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("SCANSHIFT chain %0d: length %0d, %0s, %0d bits checked, %0d mismatches",
                     chain, chain_length[chain], chain_inverted[chain] ? "inverting" : "in phase",
                     checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] != 2 * SPAN)
                failed_chains = failed_chains + 1;
        end
        $display("SCANSHIFT END %0d chains, %0d failed, %0d shift cycles", CHAINS, failed_chains, CYCLES);
        if (failed_chains == 0)
            $display("SCANSHIFT PASS");
        else
            $display("SCANSHIFT FAIL");
        $finish;
    end

endmodule
