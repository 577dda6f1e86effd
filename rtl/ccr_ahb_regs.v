// ------------------------------------------------------------------
// ccr_ahb_regs.v    AHB-Lite register slave on the fabric clock
// ------------------------------------------------------------------

module ccr_ahb_regs (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    input  wire         core_reset,
    input  wire         core_ready,
    input  wire         indirect_outstanding,

    output wire         param_load,
    output wire [184:0] param_word,
    input  wire         param_idle,

    output wire         request_load,
    output wire [140:0] request_word,
    input  wire         request_idle,

    input  wire         response_valid,
    input  wire [127:0] response_data
);

    // ------------------------------------------------------------------
    // Register map, word addresses
    // ------------------------------------------------------------------

    localparam [9:0] ADDRESS_ID             = 10'h000;
    localparam [9:0] ADDRESS_STATUS         = 10'h001;
    localparam [9:0] ADDRESS_REVISION       = 10'h002;
    localparam [9:0] ADDRESS_LINE_RATE      = 10'h004;
    localparam [9:0] ADDRESS_MIN_RATE       = 10'h005;
    localparam [9:0] ADDRESS_RATE_AI        = 10'h006;
    localparam [9:0] ADDRESS_RATE_HAI       = 10'h007;
    localparam [9:0] ADDRESS_ALPHA          = 10'h008;
    localparam [9:0] ADDRESS_STAGES         = 10'h009;
    localparam [9:0] ADDRESS_TIMERS         = 10'h00A;
    localparam [9:0] ADDRESS_BYTE_THRESHOLD = 10'h00B;
    localparam [9:0] ADDRESS_TICK           = 10'h00C;
    localparam [9:0] ADDRESS_IND_CTRL       = 10'h010;
    localparam [7:0] ADDRESS_IND_DATA       = 8'h05;

    localparam [31:0] BLOCK_ID = 32'h43435231;

    // Full-layer revision in the high nibble, metal revision in the low
    localparam [7:0]  REVISION = 8'hD0;

    localparam [2:0] TABLE_RECORDS    = 3'd0;
    localparam [2:0] TABLE_STATISTICS = 3'd2;
    localparam [2:0] TABLE_LAST       = 3'd4;

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    reg          held_q;
    reg          held_write_q;
    reg          held_bad_q;
    reg  [9:0]   address_q;
    reg          aged_q;
    reg  [3:0]   request_history_q;
    reg          stall_q;
    reg          error_q;
    reg  [31:0]  read_data;

    reg  [23:0]  line_rate_q;
    reg  [23:0]  min_rate_q;
    reg  [23:0]  rate_ai_q;
    reg  [23:0]  rate_hai_q;
    reg  [15:0]  alpha_init_q;
    reg  [3:0]   g_shift_q;
    reg  [4:0]   fast_stages_q;
    reg  [11:0]  rate_period_q;
    reg  [11:0]  alpha_period_q;
    reg  [23:0]  byte_threshold_q;
    reg  [15:0]  tick_divider_q;
    reg          param_dirty_q;

    reg  [2:0]   ind_table_q;
    reg          ind_write_q;
    reg  [8:0]   ind_index_q;
    reg  [127:0] ind_data_q;
    reg  [127:0] ind_data_next;
    reg          ind_busy_q;
    reg          ind_wait_q;
    reg          ind_abort_q;
    reg          ind_error_q;

    wire         transfer;
    wire         write_now;
    wire         mapped;
    wire         bad_transfer;
    wire [9:0]   word_address;

    wire         write_status;
    wire         write_ctrl;
    wire         write_data;
    wire         write_param;
    wire [2:0]   new_table;
    wire         new_write;
    wire         table_refused;
    wire         start;
    wire         response_take;
    wire         param_pending;
    wire         data_clk;
    wire [7:0]   revision;

    integer      word;

    genvar       i;

    // ------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------

    assign word_address = ahb_haddr[11:2];

    assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

    assign mapped = (word_address == ADDRESS_ID)
                  | (word_address == ADDRESS_STATUS)
                  | (word_address == ADDRESS_REVISION)
                  | ((word_address >= ADDRESS_LINE_RATE) & (word_address <= ADDRESS_TICK))
                  | (word_address == ADDRESS_IND_CTRL)
                  | (word_address[9:2] == ADDRESS_IND_DATA);

    assign bad_transfer = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~mapped;

    // Address phases are taken in reset too, so that a transfer in the
    // first cycles after the release is held until the logic can carry it out.
    always @(posedge clk) begin
        if (ahb_hready) begin
            held_q <= ahb_hsel & ahb_htrans[1];
        end
    end

    always @(posedge clk) begin
        if (transfer) begin
            held_write_q <= ahb_hwrite;
            held_bad_q   <= bad_transfer;
            address_q    <= word_address;
        end
    end

    // ------------------------------------------------------------------
    // Data phase response
    // ------------------------------------------------------------------

    // The response comes from registers that the reset does not clear
    // directly, so ahb_hreadyout and ahb_hresp change only at clock edges
    // and never at the assertion of fabric_rst_n. Stall and
    // error give OKAY (00), a wait (10), the first ERROR cycle (11) and the
    // second (01); from any start they reach OKAY within four edges.
    //
    // A transfer taken while the logic is in reset waits. Two edges after
    // its address phase the synchronized reset shows whether fabric_rst_n
    // was still low at that address phase: if so the transfer ends with
    // ERROR, since the logic behind it was in reset, and otherwise it is
    // carried out as soon as the logic has left reset. A transfer taken at
    // the first or second edge after the release is therefore carried out.
    always @(posedge clk) begin
        aged_q <= ~ahb_hready;
    end

    // Address phases of the last four edges, taken whatever HREADY shows.
    // A response ends at the latest four edges after its address phase, so
    // in reset with no address phase now or in these edges the response is
    // already OKAY. Clearing it there changes nothing that can be observed,
    // and gives a known response in a four-state simulation of the slave
    // alone, where HREADY comes back from the unknown response.
    wire request = ahb_hsel & ahb_htrans[1];
    wire quiet   = reset & ~request & ~(|request_history_q);

    always @(posedge clk) begin
        request_history_q <= {request_history_q[2:0], request};
    end

    always @(posedge clk) begin
        if (quiet) begin
            stall_q <= 1'b0;
            error_q <= 1'b0;
        end else if (ahb_hready) begin
            stall_q <= transfer & (reset | bad_transfer);
            error_q <= transfer & ~reset & bad_transfer;
        end else if (stall_q && error_q) begin
            stall_q <= 1'b0;
        end else if (stall_q && !reset) begin
            stall_q <= held_bad_q;
            error_q <= held_bad_q;
        end else if (stall_q && aged_q) begin
            error_q <= 1'b1;
        end
    end

    assign ahb_hreadyout = ~stall_q;
    assign ahb_hresp     = error_q;

    // ------------------------------------------------------------------
    // Data phase writes
    // ------------------------------------------------------------------

    // A valid write takes effect in the cycle that ends its data phase
    assign write_now = ~reset & ~stall_q & ~error_q & held_q & held_write_q & ~held_bad_q;

    assign write_status = write_now & (address_q == ADDRESS_STATUS);
    assign write_ctrl   = write_now & (address_q == ADDRESS_IND_CTRL);
    assign write_data   = write_now & (address_q[9:2] == ADDRESS_IND_DATA);
    assign write_param  = write_now & (address_q >= ADDRESS_LINE_RATE) & (address_q <= ADDRESS_TICK);

    // Parameter registers
    always @(posedge clk) begin
        if (reset) begin
            line_rate_q      <= 24'h7A1200;
            min_rate_q       <= 24'h0003E8;
            rate_ai_q        <= 24'h000190;
            rate_hai_q       <= 24'h000FA0;
            alpha_init_q     <= 16'hFFFF;
            g_shift_q        <= 4'h8;
            fast_stages_q    <= 5'd5;
            rate_period_q    <= 12'h037;
            alpha_period_q   <= 12'h037;
            byte_threshold_q <= 24'h02625A;
            tick_divider_q   <= 16'h0352;
        end else if (write_now) begin
            case (address_q)
                ADDRESS_LINE_RATE: begin
                    line_rate_q <= ahb_hwdata[23:0];
                end
                ADDRESS_MIN_RATE: begin
                    min_rate_q <= ahb_hwdata[23:0];
                end
                ADDRESS_RATE_AI: begin
                    rate_ai_q <= ahb_hwdata[23:0];
                end
                ADDRESS_RATE_HAI: begin
                    rate_hai_q <= ahb_hwdata[23:0];
                end
                ADDRESS_ALPHA: begin
                    alpha_init_q <= ahb_hwdata[15:0];
                    g_shift_q    <= ahb_hwdata[19:16];
                end
                ADDRESS_STAGES: begin
                    fast_stages_q <= ahb_hwdata[4:0];
                end
                ADDRESS_TIMERS: begin
                    rate_period_q  <= ahb_hwdata[11:0];
                    alpha_period_q <= ahb_hwdata[27:16];
                end
                ADDRESS_BYTE_THRESHOLD: begin
                    byte_threshold_q <= ahb_hwdata[23:0];
                end
                ADDRESS_TICK: begin
                    tick_divider_q <= ahb_hwdata[15:0];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Parameter crossing
    // ------------------------------------------------------------------

    // The set is sent again after either reset and after every write.
    // A write in the cycle of a load keeps the set marked, since the
    // load took the old value.
    always @(posedge clk) begin
        if (reset) begin
            param_dirty_q <= 1'b1;
        end else begin
            param_dirty_q <= write_param | core_reset | (param_dirty_q & ~param_idle);
        end
    end

    assign param_load = param_dirty_q;

    assign param_word = {tick_divider_q,
                         byte_threshold_q,
                         alpha_period_q,
                         rate_period_q,
                         fast_stages_q,
                         g_shift_q,
                         alpha_init_q,
                         rate_hai_q,
                         rate_ai_q,
                         min_rate_q,
                         line_rate_q};

    assign param_pending = param_dirty_q | ~param_idle;

    // ------------------------------------------------------------------
    // Indirect access
    // ------------------------------------------------------------------

    assign new_table = ahb_hwdata[2:0];
    assign new_write = ahb_hwdata[3];

    assign table_refused = (new_table > TABLE_LAST)
                         | (new_write & (new_table != TABLE_RECORDS) & (new_table != TABLE_STATISTICS));

    assign start = write_ctrl & ~ind_busy_q & ~table_refused;

    // The request word takes its control fields from the bus, so it
    // leaves in the cycle of the write
    assign request_load = start;
    assign request_word = {ind_data_q, ahb_hwdata[24:16], new_table, new_write};

    assign response_take = response_valid & ind_wait_q;

    // Control register, changed only by an access that starts
    always @(posedge clk) begin
        if (reset) begin
            ind_table_q <= 3'd0;
            ind_write_q <= 1'b0;
            ind_index_q <= 9'd0;
        end else if (start) begin
            ind_table_q <= new_table;
            ind_write_q <= new_write;
            ind_index_q <= ahb_hwdata[24:16];
        end
    end

    // Busy, wait, abort and error.
    // A start that finds the request crossing closed can only meet a
    // core reset, so it is aborted at once.
    always @(posedge clk) begin
        if (reset) begin
            ind_busy_q  <= 1'b1;
            ind_wait_q  <= 1'b0;
            ind_abort_q <= 1'b0;
            ind_error_q <= 1'b0;
        end else begin
            if (start) begin
                ind_busy_q <= 1'b1;
            end else if (!ind_wait_q && !indirect_outstanding && request_idle) begin
                ind_busy_q <= 1'b0;
            end

            if (start && request_idle) begin
                ind_wait_q <= 1'b1;
            end else if (response_valid || core_reset) begin
                ind_wait_q <= 1'b0;
            end

            if ((start && !request_idle) || (ind_wait_q && !response_valid && core_reset)) begin
                ind_abort_q <= 1'b1;
            end else if (write_status && ahb_hwdata[3]) begin
                ind_abort_q <= 1'b0;
            end

            if (write_ctrl && (ind_busy_q || table_refused)) begin
                ind_error_q <= 1'b1;
            end else if (write_status && ahb_hwdata[4]) begin
                ind_error_q <= 1'b0;
            end
        end
    end

    // Data words, loaded by the bus or by the answer to a read
    always @(*) begin
        for (word = 0; word < 4; word = word + 1) begin
            if (response_take && !ind_write_q) begin
                ind_data_next[32*word +: 32] = response_data[32*word +: 32];
            end else if (write_data && (address_q[1:0] == word[1:0])) begin
                ind_data_next[32*word +: 32] = ahb_hwdata;
            end else begin
                ind_data_next[32*word +: 32] = ind_data_q[32*word +: 32];
            end
        end
    end

    ccr_clock_gate #(
        .RESET_OPEN (1)
    ) u_data_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (write_data | (response_take & ~ind_write_q)),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        if (reset) begin
            ind_data_q <= 128'd0;
        end else begin
            ind_data_q <= ind_data_next;
        end
    end

    // ------------------------------------------------------------------
    // Revision mark
    // ------------------------------------------------------------------

    // Each bit has its own tie cell, so a metal-only revision changes a bit
    // by moving its load to a spare tie cell of the other value.
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_revision_bit
            ccr_tie_cell #(
                .VALUE (REVISION[i])
            ) u_tie (
                .value_out (revision[i])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    always @(*) begin
        case (address_q)
            ADDRESS_ID: begin
                read_data = BLOCK_ID;
            end
            ADDRESS_STATUS: begin
                read_data = {27'd0, ind_error_q, ind_abort_q, ind_busy_q, param_pending, core_ready};
            end
            ADDRESS_REVISION: begin
                read_data = {24'd0, revision};
            end
            ADDRESS_LINE_RATE: begin
                read_data = {8'd0, line_rate_q};
            end
            ADDRESS_MIN_RATE: begin
                read_data = {8'd0, min_rate_q};
            end
            ADDRESS_RATE_AI: begin
                read_data = {8'd0, rate_ai_q};
            end
            ADDRESS_RATE_HAI: begin
                read_data = {8'd0, rate_hai_q};
            end
            ADDRESS_ALPHA: begin
                read_data = {12'd0, g_shift_q, alpha_init_q};
            end
            ADDRESS_STAGES: begin
                read_data = {27'd0, fast_stages_q};
            end
            ADDRESS_TIMERS: begin
                read_data = {4'd0, alpha_period_q, 4'd0, rate_period_q};
            end
            ADDRESS_BYTE_THRESHOLD: begin
                read_data = {8'd0, byte_threshold_q};
            end
            ADDRESS_TICK: begin
                read_data = {16'd0, tick_divider_q};
            end
            ADDRESS_IND_CTRL: begin
                read_data = {7'd0, ind_index_q, 12'd0, ind_write_q, ind_table_q};
            end
            {ADDRESS_IND_DATA, 2'd0}: begin
                read_data = ind_data_q[31:0];
            end
            {ADDRESS_IND_DATA, 2'd1}: begin
                read_data = ind_data_q[63:32];
            end
            {ADDRESS_IND_DATA, 2'd2}: begin
                read_data = ind_data_q[95:64];
            end
            {ADDRESS_IND_DATA, 2'd3}: begin
                read_data = ind_data_q[127:96];
            end
            default: begin
                read_data = 32'd0;
            end
        endcase
    end

    assign ahb_hrdata = read_data;

endmodule
