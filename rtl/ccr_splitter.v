// ------------------------------------------------------------------
// ccr_splitter.v    Member rate split and rate output
// ------------------------------------------------------------------

module ccr_splitter (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         update_valid,
    input  wire [23:0]  update_rate,
    input  wire [127:0] update_members,
    output reg  [2:0]   update_space,
    output reg          rate_valid,
    input  wire         rate_ready,
    output wire [3:0]   rate_lane_valid,
    output wire [43:0]  rate_qp,
    output wire [95:0]  rate_value
);

    localparam BEAT_ENTRIES = 6;

    genvar i;

    // ------------------------------------------------------------------
    // Reciprocal table
    // ------------------------------------------------------------------

    // R(s) = floor(2^24 / s), formed as (2^24 - s) / s + 1 to stay within
    // 24 bits. Sums of 0 and 1 never use the table, since a lone weight
    // equals the sum and takes the exact share of 1.0.
    function [23:0] reciprocal;
        input [6:0] sum;
        begin
            if (sum < 7'd2)
                reciprocal = 24'd0;
            else
                reciprocal = (24'd0 - {17'd0, sum}) / {17'd0, sum} + 24'd1;
        end
    endfunction

    wire [24*128-1:0] reciprocal_table;

    generate
        for (i = 0; i < 128; i = i + 1) begin : g_reciprocal
            assign reciprocal_table[24*i +: 24] = reciprocal(i);
        end
    endgenerate

    // ------------------------------------------------------------------
    // Update buffer
    // ------------------------------------------------------------------

    // Weight sum of the valid slots, formed as the update enters
    wire [3:0] update_weight [0:7];

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_update_weight
            assign update_weight[i] = update_members[16*i+14 -: 4] & {4{update_members[16*i+15]}};
        end
    endgenerate

    wire [6:0] update_sum = ({3'd0, update_weight[0]} + {3'd0, update_weight[1]})
                          + ({3'd0, update_weight[2]} + {3'd0, update_weight[3]})
                          + ({3'd0, update_weight[4]} + {3'd0, update_weight[5]})
                          + ({3'd0, update_weight[6]} + {3'd0, update_weight[7]});

    reg  [1:0]       update_write_q;
    reg  [1:0]       update_read_q;
    reg  [2:0]       update_count_q;
    wire [159*4-1:0] update_entries;
    wire             launch;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_update_entry
            reg  [158:0] data_q;
            wire         entry_clk;

            ccr_clock_gate #(.RESET_OPEN(1)) u_gate (
                .clk         (clk),
                .reset       (reset),
                .enable      (update_valid & (update_write_q == i)),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= {update_sum, update_rate, update_members};
            end

            assign update_entries[159*i +: 159] = data_q;
        end
    endgenerate

    wire [2:0] update_count_next = update_count_q + {2'd0, update_valid} - {2'd0, launch};

    always @(posedge clk) begin
        if (reset) begin
            update_write_q <= 2'd0;
            update_read_q  <= 2'd0;
            update_count_q <= 3'd0;
            update_space   <= 3'd4;
        end else begin
            if (update_valid)
                update_write_q <= update_write_q + 2'd1;
            if (launch)
                update_read_q <= update_read_q + 2'd1;
            update_count_q <= update_count_next;
            update_space   <= 3'd4 - update_count_next;
        end
    end

    // ------------------------------------------------------------------
    // Launch
    // ------------------------------------------------------------------

    wire [158:0] head         = update_entries[159*update_read_q +: 159];
    wire [6:0]   head_sum     = head[158:152];
    wire [127:0] head_members = head[127:0];

    wire head_low  = head_members[15] | head_members[31] | head_members[47] | head_members[63];
    wire head_high = head_members[79] | head_members[95] | head_members[111] | head_members[127];

    // An update launches only when the beat buffer has room for all of its
    // beats, counting the beats still in the lanes, so the stages behind
    // the launch never stall.
    reg  [1:0] pending_q;
    reg  [2:0] reserved_q;
    wire [2:0] head_beats = {2'd0, head_low} + {2'd0, head_high};
    wire       stage_free = ~(pending_q[1] & pending_q[0]);
    wire       beats_fit  = ({1'b0, reserved_q} + {1'b0, head_beats}) <= BEAT_ENTRIES;

    assign launch = (update_count_q != 3'd0) & stage_free & beats_fit;

    // Stage registers
    reg  [23:0]  stage_rate_q;
    reg  [127:0] stage_members_q;
    reg  [6:0]   stage_sum_q;
    reg  [23:0]  stage_reciprocal_q;
    wire         stage_clk;

    ccr_clock_gate #(.RESET_OPEN(1)) u_stage_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (launch),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_rate_q       <= head[151:128];
        stage_members_q    <= head_members;
        stage_sum_q        <= head_sum;
        stage_reciprocal_q <= reciprocal_table[24*head_sum +: 24];
    end

    // Beats to emit, low half first
    always @(posedge clk) begin
        if (reset)
            pending_q <= 2'b00;
        else if (launch)
            pending_q <= {head_high, head_low};
        else
            pending_q <= {pending_q[1] & pending_q[0], 1'b0};
    end

    // ------------------------------------------------------------------
    // Shares
    // ------------------------------------------------------------------

    wire        emit       = pending_q[1] | pending_q[0];
    wire [63:0] beat_slots = pending_q[0] ? stage_members_q[63:0] : stage_members_q[127:64];

    wire [67:0] beat_share;
    wire [43:0] beat_qp;
    wire [3:0]  beat_member_valid;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_share
            // A weight below the sum keeps the product below 2^24.
            wire [3:0]  weight   = beat_slots[16*i+14 -: 4];
            // verilator lint_off UNUSEDSIGNAL
            wire [23:0] fraction = {20'd0, weight} * stage_reciprocal_q;
            // verilator lint_on UNUSEDSIGNAL

            assign beat_share[17*i +: 17] = ({3'd0, weight} == stage_sum_q) ? 17'h10000 : {1'b0, fraction[23:8]};
            assign beat_qp[11*i +: 11]    = beat_slots[16*i+10 -: 11];
            assign beat_member_valid[i]   = beat_slots[16*i+15];
        end
    endgenerate

    reg         share_valid_q;
    reg  [23:0] share_rate_q;
    reg  [67:0] share_q;
    reg  [43:0] share_qp_q;
    reg  [3:0]  share_member_valid_q;
    wire        share_clk;

    ccr_clock_gate #(.RESET_OPEN(1)) u_share_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (emit),
        .test_enable (test_enable),
        .gated_clk   (share_clk)
    );

    always @(posedge share_clk) begin
        share_rate_q         <= stage_rate_q;
        share_q              <= beat_share;
        share_qp_q           <= beat_qp;
        share_member_valid_q <= beat_member_valid;
    end

    always @(posedge clk) begin
        if (reset)
            share_valid_q <= 1'b0;
        else
            share_valid_q <= emit;
    end

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    wire [95:0] lane_value;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_lane
            // verilator lint_off UNUSEDSIGNAL
            wire [40:0] product;
            // verilator lint_on UNUSEDSIGNAL

            ccr_mul #(
                .A_WIDTH (24),
                .B_WIDTH (17)
            ) u_mul (
                .clk          (clk),
                .multiplicand (share_rate_q),
                .multiplier   (share_q[17*i +: 17]),
                .addend       (41'd0),
                .product      (product)
            );

            assign lane_value[24*i +: 24] = product[39:16];
        end
    endgenerate

    reg        lane_valid_q;
    reg [43:0] lane_qp_q;
    reg [3:0]  lane_member_valid_q;
    wire       lane_clk;

    ccr_clock_gate #(.RESET_OPEN(1)) u_lane_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (share_valid_q),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
    );

    always @(posedge lane_clk) begin
        lane_qp_q           <= share_qp_q;
        lane_member_valid_q <= share_member_valid_q;
    end

    always @(posedge clk) begin
        if (reset)
            lane_valid_q <= 1'b0;
        else
            lane_valid_q <= share_valid_q;
    end

    // ------------------------------------------------------------------
    // Beat buffer
    // ------------------------------------------------------------------

    // The output register drives the rate port from its flops and the store
    // holds up to five beats behind it. Every beat is written to the store,
    // and one that goes straight to the output register is consumed in the
    // same cycle. The port's ready therefore reaches only the output
    // register's enable, the read pointer and the counts, and never a store
    // enable or a mux select.
    localparam STORE_ENTRIES = BEAT_ENTRIES - 1;

    wire [143:0] new_beat = {lane_member_valid_q, lane_qp_q, lane_value};
    wire         push     = lane_valid_q;
    wire         pop      = rate_valid & rate_ready;

    reg  [STORE_ENTRIES-1:0]     write_select_q;
    reg  [STORE_ENTRIES-1:0]     read_select_q;
    reg  [2:0]                   stored_q;
    wire [144*STORE_ENTRIES-1:0] store;
    reg  [143:0]                 store_head;
    reg  [143:0]                 output_q;
    wire                         output_clk;

    integer entry;

    wire store_empty = (stored_q == 3'd0);
    wire load        = (~rate_valid | rate_ready) & (~store_empty | push);

    // Store entries
    generate
        for (i = 0; i < STORE_ENTRIES; i = i + 1) begin : g_store
            reg  [143:0] data_q;
            wire         entry_clk;

            ccr_clock_gate #(.RESET_OPEN(1)) u_gate (
                .clk         (clk),
                .reset       (reset),
                .enable      (push & write_select_q[i]),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= new_beat;
            end

            assign store[144*i +: 144] = data_q;
        end
    endgenerate

    // Oldest stored beat
    always @(*) begin
        store_head = 144'd0;
        for (entry = 0; entry < STORE_ENTRIES; entry = entry + 1) begin
            store_head = store_head | (store[144*entry +: 144] & {144{read_select_q[entry]}});
        end
    end

    // Output register
    wire [143:0] next_beat = store_empty ? new_beat : store_head;

    ccr_clock_gate #(.RESET_OPEN(1)) u_output_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    // The lane valid bits reset, so the rate port shows no unknown control
    // bit after reset.
    always @(posedge output_clk) begin
        if (reset)
            output_q[143:140] <= 4'd0;
        else
            output_q[143:140] <= next_beat[143:140];
        output_q[139:0] <= next_beat[139:0];
    end

    // Pointers and counts
    wire [2:0] stored_after_push     = stored_q + {2'd0, push};
    wire [2:0] reserved_after_launch = reserved_q + (launch ? head_beats : 3'd0);

    always @(posedge clk) begin
        if (reset) begin
            write_select_q <= {{(STORE_ENTRIES-1){1'b0}}, 1'b1};
            read_select_q  <= {{(STORE_ENTRIES-1){1'b0}}, 1'b1};
            stored_q       <= 3'd0;
            rate_valid     <= 1'b0;
            reserved_q     <= 3'd0;
        end else begin
            if (push)
                write_select_q <= {write_select_q[STORE_ENTRIES-2:0], write_select_q[STORE_ENTRIES-1]};
            if (load)
                read_select_q <= {read_select_q[STORE_ENTRIES-2:0], read_select_q[STORE_ENTRIES-1]};
            stored_q   <= load ? stored_after_push - 3'd1 : stored_after_push;
            rate_valid <= push | ~store_empty | (rate_valid & ~rate_ready);
            reserved_q <= pop ? reserved_after_launch - 3'd1 : reserved_after_launch;
        end
    end

    assign rate_lane_valid = output_q[143:140];
    assign rate_qp         = output_q[139:96];
    assign rate_value      = output_q[95:0];

endmodule
