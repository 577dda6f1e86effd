// ------------------------------------------------------------------
// ccr_mul.v    Two-stage unsigned multiplier with addend
// ------------------------------------------------------------------

module ccr_mul #(
    parameter               A_WIDTH    = 24,
    parameter               B_WIDTH    = 16,
    parameter               P_WIDTH    = A_WIDTH + B_WIDTH,
    parameter [P_WIDTH-1:0] OFFSET     = {P_WIDTH{1'b0}},
    parameter               CARRY_SAVE = 0
) (
    input  wire                              clk,
    input  wire [A_WIDTH-1:0]                multiplicand,
    input  wire [B_WIDTH-1:0]                multiplier,
    input  wire [P_WIDTH-1:0]                addend,
    output wire [(CARRY_SAVE+1)*P_WIDTH-1:0] product
);

    // ------------------------------------------------------------------
    // Tree shape
    // ------------------------------------------------------------------

    // Partial products, the addend and the constant offset
    localparam INPUT_ROWS = B_WIDTH + 2;

    function integer rows_at;
        input integer level;
        integer       step;
        begin
            rows_at = INPUT_ROWS;
            for (step = 0; step < level; step = step + 1) begin
                rows_at = 2 * (rows_at / 3) + rows_at % 3;
            end
        end
    endfunction

    function integer level_count;
        input integer unused;
        begin
            level_count = 0;
            while (rows_at(level_count) > 2) begin
                level_count = level_count + 1;
            end
        end
    endfunction

    function integer first_row;
        input integer level;
        integer       step;
        begin
            first_row = 0;
            for (step = 0; step < level; step = step + 1) begin
                first_row = first_row + rows_at(step);
            end
        end
    endfunction

    localparam LEVELS     = level_count(0);
    localparam TOTAL_ROWS = first_row(LEVELS + 1);

    wire [P_WIDTH-1:0]            wide_multiplicand = {{(P_WIDTH - A_WIDTH){1'b0}}, multiplicand};
    wire [P_WIDTH*TOTAL_ROWS-1:0] rows;

    reg  [P_WIDTH-1:0]            sum_q;
    reg  [P_WIDTH-1:0]            carry_q;

    // ------------------------------------------------------------------
    // First stage: carry-save reduction
    // ------------------------------------------------------------------

    genvar level;
    genvar row;

    generate
        for (row = 0; row < B_WIDTH; row = row + 1) begin : partial
            assign rows[row*P_WIDTH +: P_WIDTH] = (wide_multiplicand << row) & {P_WIDTH{multiplier[row]}};
        end

        assign rows[B_WIDTH*P_WIDTH +: P_WIDTH]     = addend;
        assign rows[(B_WIDTH+1)*P_WIDTH +: P_WIDTH] = OFFSET;

        for (level = 1; level <= LEVELS; level = level + 1) begin : reduce
            localparam SOURCE = first_row(level - 1);
            localparam TARGET = first_row(level);
            localparam GROUPS = rows_at(level - 1) / 3;
            localparam SPARE  = rows_at(level - 1) % 3;

            for (row = 0; row < GROUPS; row = row + 1) begin : adder
                wire [P_WIDTH-1:0] a = rows[(SOURCE + 3*row) * P_WIDTH +: P_WIDTH];
                wire [P_WIDTH-1:0] b = rows[(SOURCE + 3*row + 1) * P_WIDTH +: P_WIDTH];
                wire [P_WIDTH-1:0] c = rows[(SOURCE + 3*row + 2) * P_WIDTH +: P_WIDTH];
                wire [P_WIDTH-2:0] majority = (a[P_WIDTH-2:0] & b[P_WIDTH-2:0]) | (a[P_WIDTH-2:0] & c[P_WIDTH-2:0]) | (b[P_WIDTH-2:0] & c[P_WIDTH-2:0]);

                assign rows[(TARGET + 2*row) * P_WIDTH +: P_WIDTH]     = a ^ b ^ c;
                assign rows[(TARGET + 2*row + 1) * P_WIDTH +: P_WIDTH] = {majority, 1'b0};
            end

            for (row = 0; row < SPARE; row = row + 1) begin : pass
                assign rows[(TARGET + 2*GROUPS + row) * P_WIDTH +: P_WIDTH] = rows[(SOURCE + 3*GROUPS + row) * P_WIDTH +: P_WIDTH];
            end
        end
    endgenerate

    always @(posedge clk) begin
        sum_q   <= rows[first_row(LEVELS) * P_WIDTH +: P_WIDTH];
        carry_q <= rows[(first_row(LEVELS) + 1) * P_WIDTH +: P_WIDTH];
    end

    // ------------------------------------------------------------------
    // Second stage: carry-propagate add
    // ------------------------------------------------------------------

    // With CARRY_SAVE set the pair is returned as {carry, sum}, so the user
    // can fold comparisons into its own final add. The pair adds up to the
    // exact total whenever the total fits P_WIDTH bits, because no carry
    // leaves the top of the tree then.
    generate
        if (CARRY_SAVE != 0) begin : pair
            assign product = {carry_q, sum_q};
        end else begin : total
            assign product = sum_q + carry_q;
        end
    endgenerate

endmodule
