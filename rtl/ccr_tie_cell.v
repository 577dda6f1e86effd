// ------------------------------------------------------------------
// ccr_tie_cell.v    Constant driver behind a tie cell
// ------------------------------------------------------------------

module ccr_tie_cell #(
    parameter VALUE = 0
) (
    output wire value_out
);

    assign value_out = (VALUE != 0);

endmodule
