// ------------------------------------------------------------------
// ccr_tie_cell.v    Tie cell wrapper on the ASAP7 tie cells
// ------------------------------------------------------------------

module ccr_tie_cell #(
    parameter VALUE = 0
) (
    output wire value_out
);

    generate
        if (VALUE != 0) begin : g_high
            TIEHIx1_ASAP7_75t_R u_cell (
                .H (value_out)
            );
        end else begin : g_low
            TIELOx1_ASAP7_75t_R u_cell (
                .L (value_out)
            );
        end
    endgenerate

endmodule
