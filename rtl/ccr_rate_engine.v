// ------------------------------------------------------------------
// ccr_rate_engine.v    Issue arbiter, record loop and DCQCN datapath
// ------------------------------------------------------------------

module ccr_rate_engine (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         read_slot,
    input  wire         init_active,
    input  wire [7:0]   init_address,

    input  wire [23:0]  line_rate,
    input  wire [23:0]  min_rate,
    input  wire [23:0]  rate_ai,
    input  wire [23:0]  rate_hai,
    input  wire [15:0]  alpha_init,
    input  wire [3:0]   g_shift,
    input  wire [4:0]   fast_stages,
    input  wire [11:0]  rate_period,
    input  wire [11:0]  alpha_period,
    input  wire [23:0]  byte_threshold,
    input  wire [11:0]  now_tick,
    input  wire [3:0]   now_lap,

    input  wire         event_valid,
    output wire         event_ready,
    input  wire         event_cnp,
    input  wire [31:0]  event_bytes,
    input  wire [10:0]  event_qp,
    input  wire [8:0]   event_record,
    input  wire [2:0]   event_slot,

    input  wire         member_valid,
    output wire         member_ready,
    input  wire         member_leave,
    input  wire [8:0]   member_record,
    input  wire [2:0]   member_slot,
    input  wire [10:0]  member_qp,
    input  wire [3:0]   member_weight,
    output wire         member_done,
    output wire         member_accepted,
    output wire [2:0]   member_done_slot,

    input  wire         timer_valid,
    output wire         timer_ready,
    input  wire [8:0]   timer_record,

    input  wire         ind_valid,
    output wire         ind_ready,
    input  wire         ind_write,
    input  wire [2:0]   ind_table,
    input  wire [8:0]   ind_index,
    input  wire [127:0] ind_write_data,
    output wire         ind_done,
    output wire [127:0] ind_read_data,

    input  wire [31:0]  unmapped_events,
    input  wire [31:0]  reserved_events,
    input  wire [31:0]  rejected_commands,
    input  wire [31:0]  accepted_events,

    output wire         stats_issue,
    output wire [8:0]   stats_record,
    output wire         stats_bypass,
    input  wire [63:0]  stats_read_data,
    output wire         stats_update,
    output wire         stats_cnp,
    output wire         stats_increase,
    output wire         stats_byte_event,
    output wire         stats_stale_drop,
    output wire         stats_replace,
    output wire [63:0]  stats_replace_data,

    input  wire [7:0]   scan_address0,
    input  wire [7:0]   scan_address1,
    input  wire [1:0]   scan_force,
    output wire [1:0]   scan_taken,
    output wire [127:0] record_data0,
    output wire [127:0] record_data1,
    input  wire [3:0]   scan_laps0,
    input  wire [3:0]   scan_laps1,

    output wire         update_valid,
    output wire [23:0]  update_rate,
    output wire [127:0] update_members,
    input  wire [2:0]   update_space
);

    // ------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------

    // Limit is now minus the period, negative in bit 12. One wrap of the
    // tick count since the stamp brings a stamp that is ahead of the count
    // into the current lap, where a negative limit is compared in its low
    // bits alone. A further wrap means 4096 ticks or more.
    function timer_expired;
        input [12:0] limit;
        input [11:0] stamp;
        input [11:0] now;
        input        one_lap;
        input        two_laps;
        reg          reached;
        begin
            reached       = stamp <= limit[11:0];
            timer_expired = (now < stamp) ? (two_laps | ~limit[12] | reached) : (one_lap | (~limit[12] & reached));
        end
    endfunction

    // Stamps as written back, with the lap of the older one and the split
    // flag in bits 28:24. A renewed stamp takes the tick. A stamp that stays
    // at 4096 ticks old or more moves up to 4095 ticks before the tick,
    // which keeps its timer expired and its lap within reach of the count.
    function [28:0] stamps_kept;
        input [11:0] now;
        input [3:0]  lap;
        input [11:0] rate_stamp;
        input        rate_one_lap;
        input        rate_two_laps;
        input        rate_renew;
        input [11:0] alpha_stamp;
        input        alpha_one_lap;
        input        alpha_two_laps;
        input        alpha_renew;
        reg          rate_overdue;
        reg          alpha_overdue;
        reg          rate_before;
        reg          alpha_before;
        reg   [11:0] rate_next;
        reg   [11:0] alpha_next;
        begin
            rate_overdue  = (now < rate_stamp) ? rate_two_laps : rate_one_lap;
            alpha_overdue = (now < alpha_stamp) ? alpha_two_laps : alpha_one_lap;

            if (rate_renew) begin
                rate_next   = now;
                rate_before = 1'b0;
            end else if (rate_overdue) begin
                rate_next   = now + 12'd1;
                rate_before = ~&now;
            end else begin
                rate_next   = rate_stamp;
                rate_before = now < rate_stamp;
            end

            if (alpha_renew) begin
                alpha_next   = now;
                alpha_before = 1'b0;
            end else if (alpha_overdue) begin
                alpha_next   = now + 12'd1;
                alpha_before = ~&now;
            end else begin
                alpha_next   = alpha_stamp;
                alpha_before = now < alpha_stamp;
            end

            stamps_kept = {(rate_before | alpha_before) ? lap - 4'd1 : lap,
                           rate_before ^ alpha_before,
                           alpha_next,
                           rate_next};
        end
    endfunction

    function [4:0] stage_up;
        input [4:0] stage;
        begin
            stage_up = (stage == 5'd31) ? stage : stage + 5'd1;
        end
    endfunction

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    // Stage valids
    reg          issue_valid_q;
    reg          read_valid_q;
    reg          finish_valid_q;
    reg          write_valid_q;

    // Arbiter and bank control
    reg  [1:0]   last_class_q;
    reg  [1:0]   op_read_q;
    reg  [1:0]   op_bank_q;
    reg  [1:0]   scan_forced_q;
    wire [1:0]   refresh_lost;
    reg          refresh_valid_q;
    reg          refresh_turn_q;
    reg          refresh_bank_q;
    reg  [7:0]   refresh_address_q;
    reg  [127:0] refresh_word_q;
    reg  [1:0]   scan_taken_q;

    // Issue registers, held for the issue and read cycles
    reg  [3:0]   op_class_q;
    reg  [8:0]   op_record_q;
    reg          op_uses_bank_q;
    reg          op_bypass_q;
    reg          op_cnp_q;
    reg  [25:0]  op_increment_q;
    reg  [10:0]  op_qp_q;
    reg  [7:0]   op_slot_q;
    reg          op_leave_q;
    reg  [3:0]   op_weight_q;
    reg          op_write_q;
    reg  [2:0]   op_table_q;

    // Parameter snapshot taken in the issue cycle
    reg  [11:0]  param_now_q;
    reg  [3:0]   param_lap_q;
    reg  [12:0]  param_rate_limit_q;
    reg          param_rate_timer_q;
    reg  [12:0]  param_alpha_limit_q;
    reg          param_alpha_timer_q;
    reg  [23:0]  param_byte_limit_q;
    reg          param_byte_passed_q;
    reg          param_byte_counter_q;
    reg  [3:0]   param_g_shift_q;
    reg  [4:0]   param_fast_stages_q;
    reg  [15:0]  param_alpha_init_q;
    reg  [23:0]  param_line_rate_q;
    reg  [23:0]  param_min_rate_q;
    reg  [23:0]  param_rate_ai_q;
    reg  [23:0]  param_rate_hai_q;
    reg  [24:0]  param_ai_limit_q;
    reg  [24:0]  param_hai_limit_q;

    // Finish registers, loaded at the end of the read cycle
    reg  [8:0]   finish_record_q;
    reg          finish_uses_bank_q;
    reg  [23:0]  finish_rate_q;
    reg  [23:0]  finish_target_q;
    reg  [23:0]  finish_ai_target_q;
    reg  [23:0]  finish_hai_target_q;
    reg          finish_hyper_q;
    reg          finish_additive_q;
    reg          finish_cnp_q;
    reg          finish_increase_q;
    reg          finish_join_initial_q;
    reg          finish_record_write_q;
    reg          finish_emit_q;
    reg          finish_byte_event_q;
    reg          finish_stale_q;
    reg          finish_replace_q;
    reg          finish_member_q;
    reg          finish_accepted_q;
    reg  [2:0]   finish_slot_q;

    // Write registers and answers
    reg  [79:0]  record_high_q;
    reg  [47:0]  record_low_q;
    reg  [127:0] member_write_q;
    reg  [127:0] read_answer_q;
    reg          ind_done_q;
    reg          update_valid_q;
    reg          stats_update_q;
    reg          member_done_q;

    wire [127:0] record_write_word = {record_high_q, record_low_q};
    wire [127:0] record_read0;
    wire [127:0] record_read1;
    wire [127:0] member_read0;
    wire [127:0] member_read1;

    // ------------------------------------------------------------------
    // Arbiter (write slot, for the next read slot)
    // ------------------------------------------------------------------

    // Bypass when the candidate names the record of the operation now in
    // its read cycle, which is still held in the issue registers.
    wire previous_in_bank  = read_valid_q & op_uses_bank_q;
    wire ind_uses_bank     = ~ind_table[2];

    wire event_bypass      = previous_in_bank & (event_record == op_record_q);
    wire timer_bypass      = previous_in_bank & (timer_record == op_record_q);
    wire member_bypass     = previous_in_bank & (member_record == op_record_q);
    wire ind_bypass        = previous_in_bank & ind_uses_bank & (ind_index == op_record_q);

    // Update buffer room
    // Entries still owed: a possible emitter in its read cycle and an
    // update being pushed now, which update_space shows from next cycle.
    wire        emitter_reading = read_valid_q & ~op_class_q[3];
    wire [1:0]  owed_updates    = {1'b0, emitter_reading} + {1'b0, update_valid_q};
    wire        update_room     = update_space > {1'b0, owed_updates};

    // Banks kept free for the scanner. A bypassed operation needs no read
    // but writes the bank three cycles on, where the sweep writes back, so
    // it is held off as well.
    wire event_forced      = scan_force[event_record[0]];
    wire timer_forced      = scan_force[timer_record[0]];
    wire member_forced     = scan_force[member_record[0]];
    wire ind_forced        = scan_force[ind_index[0]] & ind_uses_bank;

    wire issue_window      = ~read_slot & ~init_active & ~reset;

    wire [3:0] request;
    assign request[0] = issue_window & event_valid & update_room & ~event_forced;
    assign request[1] = issue_window & timer_valid & update_room & ~timer_forced;
    assign request[2] = issue_window & member_valid & update_room & ~member_forced;
    assign request[3] = issue_window & ind_valid & ~ind_forced;

    // Round robin from the class after the last winner
    wire [3:0] after_last;
    assign after_last[0] = 1'b0;
    assign after_last[1] = (last_class_q == 2'd0);
    assign after_last[2] = (last_class_q <= 2'd1);
    assign after_last[3] = (last_class_q != 2'd3);

    wire [3:0] request_after = request & after_last;
    wire [3:0] candidates    = (|request_after) ? request_after : request;
    wire [3:0] grant         = candidates & (~candidates + 4'd1);
    wire       grant_any     = |request;

    wire [1:0] grant_class;
    assign grant_class[0] = grant[1] | grant[3];
    assign grant_class[1] = grant[2] | grant[3];

    assign event_ready  = grant[0];
    assign timer_ready  = grant[1];
    assign member_ready = grant[2];
    assign ind_ready    = grant[3];

    // Winner's fields
    wire [8:0] grant_record = ({9{grant[0]}} & event_record)
                            | ({9{grant[1]}} & timer_record)
                            | ({9{grant[2]}} & member_record)
                            | ({9{grant[3]}} & ind_index);

    wire grant_bypass       = (grant[0] & event_bypass)
                            | (grant[1] & timer_bypass)
                            | (grant[2] & member_bypass)
                            | (grant[3] & ind_bypass);

    wire grant_uses_bank    = ~grant[3] | ind_uses_bank;
    wire grant_takes_bank   = grant_any & grant_uses_bank;
    wire grant_reads_bank   = grant_takes_bank & ~grant_bypass;

    always @(posedge clk) begin
        if (reset) begin
            last_class_q <= 2'd0;
            op_read_q    <= 2'b00;
            op_bank_q    <= 2'b00;
        end else begin
            if (grant_any) begin
                last_class_q <= grant_class;
            end

            op_read_q[0] <= grant_reads_bank & ~grant_record[0];
            op_read_q[1] <= grant_reads_bank & grant_record[0];
            op_bank_q[0] <= grant_takes_bank & ~grant_record[0];
            op_bank_q[1] <= grant_takes_bank & grant_record[0];
        end
    end

    // Issue registers
    wire issue_clk;

    ccr_clock_gate u_issue_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (grant_any),
        .test_enable (test_enable),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        op_class_q     <= grant;
        op_record_q    <= grant_record;
        op_uses_bank_q <= grant_uses_bank;
        op_bypass_q    <= grant_bypass;
        op_cnp_q       <= event_cnp;
        op_increment_q <= event_bytes[31:6];
        op_qp_q        <= grant[2] ? member_qp : event_qp;
        op_slot_q      <= 8'd1 << (grant[2] ? member_slot : event_slot);
        op_leave_q     <= member_leave;
        op_weight_q    <= member_weight;
        op_write_q     <= ind_write;
        op_table_q     <= ind_table;
    end

    // ------------------------------------------------------------------
    // Stage valids and bank selects
    // ------------------------------------------------------------------

    // A bank kept free for the scanner in an issue slot is swept alone in
    // the read slot that follows.
    always @(posedge clk) begin
        if (reset) begin
            scan_forced_q <= 2'b00;
        end else begin
            scan_forced_q <= scan_force;
        end
    end

    wire [1:0] sweep_alone = scan_forced_q & ~{scan_forced_q[0], scan_forced_q[1]};

    always @(posedge clk) begin
        if (reset) begin
            issue_valid_q   <= 1'b0;
            read_valid_q    <= 1'b0;
            finish_valid_q  <= 1'b0;
            write_valid_q   <= 1'b0;
            scan_taken_q    <= 2'b00;
        end else begin
            issue_valid_q   <= grant_any;
            read_valid_q    <= issue_valid_q;
            finish_valid_q  <= read_valid_q;
            write_valid_q   <= finish_valid_q;
            scan_taken_q[0] <= read_slot & ~init_active & ~op_bank_q[0] & ~sweep_alone[1];
            scan_taken_q[1] <= read_slot & ~init_active & ~op_bank_q[1] & ~sweep_alone[0];
        end
    end

    // The read cycle's three selects steer 256 bits, the record word and
    // the member word. Each is registered in eight copies, one for each
    // 32-bit field of the two words, so that no copy drives more than 32
    // multiplexer inputs and the record loop needs no buffer tree on them.
    // Synthesis keeps the copies apart (the flow marks every select_copy
    // register keep).
    wire [7:0] select_bank0;
    wire [7:0] select_bank1;
    wire [7:0] select_bypass;

    genvar field;
    generate
        for (field = 0; field < 8; field = field + 1) begin : select_copy
            reg bank0_q;
            reg bank1_q;
            reg bypass_q;

            always @(posedge clk) begin
                if (reset) begin
                    bank0_q  <= 1'b0;
                    bank1_q  <= 1'b0;
                    bypass_q <= 1'b0;
                end else begin
                    bank0_q  <= op_read_q[0];
                    bank1_q  <= op_read_q[1];
                    bypass_q <= issue_valid_q & op_bypass_q;
                end
            end

            assign select_bank0[field]  = bank0_q;
            assign select_bank1[field]  = bank1_q;
            assign select_bypass[field] = bypass_q;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Issue cycle: parameter snapshot
    // ------------------------------------------------------------------

    wire param_clk;

    ccr_clock_gate u_param_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (issue_valid_q),
        .test_enable (test_enable),
        .gated_clk   (param_clk)
    );

    always @(posedge param_clk) begin
        param_now_q          <= now_tick;
        param_lap_q          <= now_lap;
        param_rate_limit_q   <= {1'b0, now_tick} - {1'b0, rate_period};
        param_rate_timer_q   <= |rate_period;
        param_alpha_limit_q  <= {1'b0, now_tick} - {1'b0, alpha_period};
        param_alpha_timer_q  <= |alpha_period;
        param_byte_limit_q   <= byte_threshold - op_increment_q[23:0];
        param_byte_passed_q  <= op_increment_q > {2'b00, byte_threshold};
        param_byte_counter_q <= |byte_threshold;
        param_g_shift_q      <= g_shift;
        param_fast_stages_q  <= fast_stages;
        param_alpha_init_q   <= alpha_init;
        param_line_rate_q    <= line_rate;
        param_min_rate_q     <= min_rate;
        param_rate_ai_q      <= rate_ai;
        param_rate_hai_q     <= rate_hai;
        param_ai_limit_q     <= {1'b0, line_rate} - {1'b0, rate_ai};
        param_hai_limit_q    <= {1'b0, line_rate} - {1'b0, rate_hai};
    end

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    wire       write_now      = write_valid_q & finish_uses_bank_q;
    wire       write_bank0    = write_now & ~finish_record_q[0];
    wire       write_bank1    = write_now & finish_record_q[0];
    wire       scan_slot      = read_slot & ~init_active;

    wire [7:0] op_address     = op_record_q[8:1];
    wire [7:0] write_address  = finish_record_q[8:1];
    wire [7:0] member_address = init_active ? init_address : (read_slot ? op_address : write_address);
    wire [7:0] record_address0;
    wire [7:0] record_address1;

    // The sweep reads a bank in a read slot whose operation leaves it alone
    wire [1:0] record_read    = {scan_slot & (op_read_q[1] | (~op_bank_q[1] & ~sweep_alone[0])),
                                 scan_slot & (op_read_q[0] | (~op_bank_q[0] & ~sweep_alone[1]))};
    wire [1:0]   refresh_write;

    assign record_address0 = init_active ? init_address
                           : read_slot ? (op_read_q[0] ? op_address : scan_address0)
                           : refresh_write[0] ? refresh_address_q
                           : write_address;
    assign record_address1 = init_active ? init_address
                           : read_slot ? (op_read_q[1] ? op_address : scan_address1)
                           : refresh_write[1] ? refresh_address_q
                           : write_address;

    wire [127:0] record_clear = record_write_word & {128{~init_active}};
    wire [127:0] member_clear = member_write_q & {128{~init_active}};

    ccr_sram_256x128 u_record_bank0 (
        .clk        (clk),
        .enable     (init_active | record_read[0] | write_bank0 | refresh_write[0]),
        .write      (init_active | write_bank0 | refresh_write[0]),
        .address    (record_address0),
        .write_data (refresh_write[0] ? refresh_word_q : record_clear),
        .read_data  (record_read0)
    );

    ccr_sram_256x128 u_record_bank1 (
        .clk        (clk),
        .enable     (init_active | record_read[1] | write_bank1 | refresh_write[1]),
        .write      (init_active | write_bank1 | refresh_write[1]),
        .address    (record_address1),
        .write_data (refresh_write[1] ? refresh_word_q : record_clear),
        .read_data  (record_read1)
    );

    ccr_sram_256x128 u_member_bank0 (
        .clk        (clk),
        .enable     (init_active | op_read_q[0] | write_bank0),
        .write      (init_active | write_bank0),
        .address    (member_address),
        .write_data (member_clear),
        .read_data  (member_read0)
    );

    ccr_sram_256x128 u_member_bank1 (
        .clk        (clk),
        .enable     (init_active | op_read_q[1] | write_bank1),
        .write      (init_active | write_bank1),
        .address    (member_address),
        .write_data (member_clear),
        .read_data  (member_read1)
    );

    assign scan_taken   = scan_taken_q & ~refresh_lost;
    assign record_data0 = record_read0;
    assign record_data1 = record_read1;

    // ------------------------------------------------------------------
    // Sweep write-back
    // ------------------------------------------------------------------

    // A swept record whose older stamp has fallen REFRESH_LAPS laps behind
    // the lap count is written back with its laps brought up to date, so
    // that no lap distance reaches 16 between two sweeps. The write takes
    // the bank's write slot three cycles after the read, which the
    // operation issued beside the read leaves free. A write of the same
    // record by the operation before it replaces the write-back. When both
    // swept records need it, the banks take the register in turn, so that
    // a burst of write-backs never starves one bank into a forced slot.
    // The other read does not count as a sweep read and is made again.
    localparam [3:0] REFRESH_LAPS = 4'd6;

    wire [3:0]   distance0  = now_lap - record_read0[127:124];
    wire [3:0]   distance1  = now_lap - record_read1[127:124];
    wire         overwrite0 = write_now & ~finish_record_q[0] & (finish_record_q[8:1] == scan_address0);
    wire         overwrite1 = write_now & finish_record_q[0] & (finish_record_q[8:1] == scan_address1);
    wire         needed0    = scan_taken_q[0] & (distance0 >= REFRESH_LAPS) & ~overwrite0;
    wire         needed1    = scan_taken_q[1] & (distance1 >= REFRESH_LAPS) & ~overwrite1;
    wire         needed     = needed0 | needed1;
    wire         tie        = needed0 & needed1;
    wire         pick1      = tie ? refresh_turn_q : needed1;

    assign refresh_lost = {needed1 & ~pick1, needed0 & pick1};

    wire [127:0] swept      = pick1 ? record_read1 : record_read0;
    wire [3:0]   swept_laps = pick1 ? scan_laps1 : scan_laps0;
    wire [28:0]  swept_kept = stamps_kept(now_tick, now_lap,
                                          swept[109:98], swept_laps[0], swept_laps[1], 1'b0,
                                          swept[121:110], swept_laps[2], swept_laps[3], 1'b0);

    wire         refresh_clk;

    always @(posedge clk) begin
        if (reset) begin
            refresh_valid_q <= 1'b0;
        end else if (!read_slot) begin
            refresh_valid_q <= needed;
        end
    end

    // Bank that wins the next tie
    always @(posedge clk) begin
        if (reset) begin
            refresh_turn_q <= 1'b0;
        end else begin
            refresh_turn_q <= refresh_turn_q ^ tie;
        end
    end

    ccr_clock_gate u_refresh_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (needed),
        .test_enable (test_enable),
        .gated_clk   (refresh_clk)
    );

    always @(posedge refresh_clk) begin
        refresh_bank_q    <= pick1;
        refresh_address_q <= pick1 ? scan_address1 : scan_address0;
        refresh_word_q    <= {swept_kept[28:24], swept[122], swept_kept[23:0], swept[97:0]};
    end

    assign refresh_write = {2{refresh_valid_q & ~read_slot}} & {refresh_bank_q, ~refresh_bank_q};

    // ------------------------------------------------------------------
    // Read cycle: words after bypass
    // ------------------------------------------------------------------

    // Copies 0 to 3 steer the record word, 4 to 7 the member word, each
    // one 32-bit field.
    function [127:0] spread;
        input [3:0] copies;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1)
                spread[bit_index] = copies[bit_index / 32];
        end
    endfunction

    wire [127:0] record_in = (spread(select_bank0[3:0]) & record_read0)
                           | (spread(select_bank1[3:0]) & record_read1)
                           | (spread(select_bypass[3:0]) & record_write_word);

    wire [127:0] members_in = (spread(select_bank0[7:4]) & member_read0)
                            | (spread(select_bank1[7:4]) & member_read1)
                            | (spread(select_bypass[7:4]) & member_write_q);

    wire [23:0] rate        = record_in[23:0];
    wire [23:0] target      = record_in[47:24];
    wire [15:0] alpha       = record_in[63:48];
    wire [23:0] bytes       = record_in[87:64];
    wire [4:0]  time_stage  = record_in[92:88];
    wire [4:0]  byte_stage  = record_in[97:93];
    wire [11:0] rate_stamp  = record_in[109:98];
    wire [11:0] alpha_stamp = record_in[121:110];
    wire        active      = record_in[122];
    wire [3:0]  stamp_lap   = record_in[127:124];
    wire        lap_split   = record_in[123];

    wire        rate_one_lap;
    wire        rate_two_laps;
    wire        alpha_one_lap;
    wire        alpha_two_laps;

    ccr_stamp_age u_rate_age (
        .stamp       (rate_stamp),
        .other_stamp (alpha_stamp),
        .stamp_lap   (stamp_lap),
        .lap_split   (lap_split),
        .now_lap     (param_lap_q),
        .one_lap     (rate_one_lap),
        .two_laps    (rate_two_laps)
    );

    ccr_stamp_age u_alpha_age (
        .stamp       (alpha_stamp),
        .other_stamp (rate_stamp),
        .stamp_lap   (stamp_lap),
        .lap_split   (lap_split),
        .now_lap     (param_lap_q),
        .one_lap     (alpha_one_lap),
        .two_laps    (alpha_two_laps)
    );

    // ------------------------------------------------------------------
    // Read cycle: member list
    // ------------------------------------------------------------------

    wire [7:0] valid_slots;

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : valid_bit
            assign valid_slots[slot] = members_in[16*slot+15];
        end
    endgenerate

    wire [7:0]  qp_match;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : match
            assign qp_match[slot] = members_in[16*slot +: 11] == op_qp_q;
        end
    endgenerate

    // The slot arrives one-hot, so every slot compares its QP at once.
    wire        slot_holds_qp  = |(op_slot_q & valid_slots & qp_match);
    wire        list_full      = &valid_slots;
    wire        list_empty     = ~|valid_slots;
    wire [7:0]  free_onehot    = ~valid_slots & (valid_slots + 8'd1);
    wire        others_remain  = |(valid_slots & ~op_slot_q);

    // ------------------------------------------------------------------
    // Read cycle: outcome of the operation
    // ------------------------------------------------------------------

    wire is_event        = op_class_q[0];
    wire is_timer        = op_class_q[1];
    wire is_member       = op_class_q[2];
    wire is_indirect     = op_class_q[3];
    wire is_join         = is_member & ~op_leave_q;
    wire is_leave        = is_member & op_leave_q;

    // The slot check settles late, so the outcome is formed as if the
    // slot holds the QP, and an event or leave that finds it otherwise
    // is dropped at the registers.
    wire slot_refused    = (is_event | is_leave) & ~slot_holds_qp;
    wire event_assumed   = is_event & active;
    wire stale           = is_event & ~(slot_holds_qp & active);
    wire cnp_assumed     = event_assumed & op_cnp_q;
    wire byte_assumed    = event_assumed & ~op_cnp_q;
    wire join_accepted   = is_join & ~list_full;
    wire join_initial    = join_accepted & list_empty;
    wire leave_accepted  = is_leave & slot_holds_qp;
    wire record_write    = is_indirect & op_write_q & (op_table_q == 3'd0);
    wire stats_write     = is_indirect & op_write_q & (op_table_q == 3'd2);

    wire steps_apply     = active & (is_timer | byte_assumed | (join_accepted & ~list_empty) | is_leave);

    // Timers
    wire alpha_step      = steps_apply & param_alpha_timer_q & timer_expired(param_alpha_limit_q, alpha_stamp, param_now_q, alpha_one_lap, alpha_two_laps);
    wire rate_step       = steps_apply & param_rate_timer_q & timer_expired(param_rate_limit_q, rate_stamp, param_now_q, rate_one_lap, rate_two_laps);

    // Byte counter
    // The threshold test compares the old count with threshold minus
    // increment from the issue cycle, which equals the test on the
    // saturated sum because the threshold fits 24 bits.
    wire [26:0] byte_sum     = {3'b000, bytes} + {1'b0, op_increment_q};
    wire [23:0] byte_total   = (|byte_sum[26:24]) ? 24'hFFFFFF : byte_sum[23:0];
    wire        byte_reached = param_byte_passed_q | (bytes >= param_byte_limit_q);
    wire        byte_cross   = byte_assumed & param_byte_counter_q & byte_reached;

    wire        increase     = rate_step | byte_cross;

    // Stage counters and increase kind
    // Both outcomes of each step are compared with FAST_STAGES ahead of
    // the step itself, which arrives late.
    wire [4:0] time_stage_next = rate_step ? stage_up(time_stage) : time_stage;
    wire [4:0] byte_stage_next = byte_cross ? stage_up(byte_stage) : byte_stage;
    wire       time_high_kept  = time_stage >= param_fast_stages_q;
    wire       time_high_up    = stage_up(time_stage) >= param_fast_stages_q;
    wire       byte_high_kept  = byte_stage >= param_fast_stages_q;
    wire       byte_high_up    = stage_up(byte_stage) >= param_fast_stages_q;
    wire       time_high       = rate_step ? time_high_up : time_high_kept;
    wire       byte_high       = byte_cross ? byte_high_up : byte_high_kept;

    // Target candidates, limited to the line rate
    // Bit 24 of a limit is set when the step alone exceeds the line rate.
    wire        ai_over        = param_ai_limit_q[24] | (target > param_ai_limit_q[23:0]);
    wire        hai_over       = param_hai_limit_q[24] | (target > param_hai_limit_q[23:0]);
    wire [23:0] ai_target      = ai_over ? param_line_rate_q : target + param_rate_ai_q;
    wire [23:0] hai_target     = hai_over ? param_line_rate_q : target + param_rate_hai_q;

    // Alpha
    wire [15:0] alpha_raise    = alpha + (~alpha >> param_g_shift_q);
    wire [15:0] alpha_decay    = alpha - (alpha >> param_g_shift_q);

    // New fields above the rate and target
    wire        restart         = cnp_assumed | join_initial;
    wire        alpha_kept      = ~(cnp_assumed | join_initial | alpha_step);

    // The alpha candidates are merged with AND-OR terms, so synthesis
    // keeps both shifters instead of sharing one behind the late selects.
    wire [15:0] alpha_next      = ({16{cnp_assumed}} & alpha_raise)
                                | ({16{join_initial}} & param_alpha_init_q)
                                | ({16{alpha_step}} & alpha_decay)
                                | ({16{alpha_kept}} & alpha);

    wire [23:0] bytes_next      = byte_assumed ? (byte_cross ? 24'd0 : byte_total) : (restart ? 24'd0 : bytes);
    wire [4:0]  time_stage_new  = restart ? 5'd0 : time_stage_next;
    wire [4:0]  byte_stage_new  = restart ? 5'd0 : byte_stage_next;
    wire        active_next     = join_accepted | (active & ~(is_leave & ~others_remain));

    // Stamps with their laps, renewed as the steps say, and as they stand
    // for an operation that is dropped at the registers
    wire [28:0] stamps_new      = stamps_kept(param_now_q, param_lap_q,
                                              rate_stamp, rate_one_lap, rate_two_laps, restart | rate_step,
                                              alpha_stamp, alpha_one_lap, alpha_two_laps, restart | alpha_step);
    wire [28:0] stamps_same     = stamps_kept(param_now_q, param_lap_q,
                                              rate_stamp, rate_one_lap, rate_two_laps, 1'b0,
                                              alpha_stamp, alpha_one_lap, alpha_two_laps, 1'b0);

    wire [79:0] changed_upper   = {stamps_new[28:24], active_next, stamps_new[23:0],
                                   byte_stage_new, time_stage_new, bytes_next, alpha_next};

    wire [79:0] upper_next      = record_write ? ind_write_data[127:48]
                                : slot_refused ? {stamps_same[28:24], record_in[122], stamps_same[23:0], record_in[97:48]}
                                : changed_upper;

    // New member list
    wire [127:0] member_next;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : slot_next
            wire joins_here  = join_accepted & free_onehot[slot];
            wire leaves_here = leave_accepted & op_slot_q[slot];

            assign member_next[16*slot +: 16] = joins_here  ? {1'b1, op_weight_q, op_qp_q}
                                              : leaves_here ? 16'd0
                                              : members_in[16*slot +: 16];
        end
    endgenerate

    // Slot reported to the membership manager
    wire [7:1] done_onehot = is_join ? free_onehot[7:1] : op_slot_q[7:1];

    wire [2:0] done_slot;
    assign done_slot[0] = done_onehot[1] | done_onehot[3] | done_onehot[5] | done_onehot[7];
    assign done_slot[1] = done_onehot[2] | done_onehot[3] | done_onehot[6] | done_onehot[7];
    assign done_slot[2] = done_onehot[4] | done_onehot[5] | done_onehot[6] | done_onehot[7];

    wire members_remain = join_accepted | (is_leave ? others_remain : ~list_empty);
    wire emit_assumed   = (cnp_assumed | increase | join_accepted | is_leave) & members_remain;

    // Indirect answer
    wire [127:0] counter_word = {accepted_events, rejected_commands, reserved_events, unmapped_events};
    // A record read returns the word as this operation writes it back,
    // with its stamps' laps up to date
    wire [127:0] answer       = op_table_q[2] ? counter_word
                              : op_table_q[1] ? {64'd0, stats_read_data}
                              : op_table_q[0] ? members_in
                              : {stamps_same[28:24], record_in[122], stamps_same[23:0], record_in[97:0]};

    // Rate cut product: rate x (2^17 - alpha) + 2^17 - 1, so bits 40:17
    // are rate - ((rate x alpha) >> 17) without a subtraction after it.
    wire [81:0] cut_pair;

    ccr_mul #(
        .A_WIDTH    (24),
        .B_WIDTH    (17),
        .P_WIDTH    (41),
        .OFFSET     (41'h1FFFF),
        .CARRY_SAVE (1)
    ) u_cut_mul (
        .clk          (clk),
        .multiplicand (rate),
        .multiplier   ({1'b1, ~alpha}),
        .addend       ({17'd0, rate}),
        .product      (cut_pair)
    );

    // Finish registers
    wire finish_clk;

    ccr_clock_gate u_finish_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (read_valid_q),
        .test_enable (test_enable),
        .gated_clk   (finish_clk)
    );

    always @(posedge finish_clk) begin
        finish_record_q        <= op_record_q;
        finish_uses_bank_q     <= op_uses_bank_q;
        finish_rate_q          <= rate;
        finish_target_q        <= target;
        finish_ai_target_q     <= ai_target;
        finish_hai_target_q    <= hai_target;
        finish_hyper_q         <= time_high & byte_high;
        finish_additive_q      <= time_high ^ byte_high;
        finish_cnp_q           <= cnp_assumed & ~slot_refused;
        finish_increase_q      <= increase & ~slot_refused;
        finish_join_initial_q  <= join_initial;
        finish_record_write_q  <= record_write;
        finish_emit_q          <= emit_assumed & ~slot_refused;
        finish_byte_event_q    <= byte_assumed & ~slot_refused;
        finish_stale_q         <= stale;
        finish_replace_q       <= stats_write;
        finish_member_q        <= is_member;
        finish_accepted_q      <= join_accepted | leave_accepted;
        finish_slot_q          <= done_slot;
        record_high_q          <= upper_next;
        member_write_q         <= member_next;
    end

    // Indirect answer register
    wire answer_clk;

    ccr_clock_gate u_answer_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (read_valid_q & is_indirect),
        .test_enable (test_enable),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk) begin
        read_answer_q <= answer;
    end

    always @(posedge clk) begin
        if (reset) begin
            ind_done_q <= 1'b0;
        end else begin
            ind_done_q <= read_valid_q & is_indirect;
        end
    end

    assign ind_done      = ind_done_q;
    assign ind_read_data = read_answer_q;

    // ------------------------------------------------------------------
    // Finish cycle: new rate and target
    // ------------------------------------------------------------------

    wire [23:0] target_choice  = finish_hyper_q ? finish_hai_target_q
                               : finish_additive_q ? finish_ai_target_q
                               : finish_target_q;

    wire [24:0] rate_sum       = {1'b0, finish_rate_q} + {1'b0, target_choice};

    // The clamp bounds are tested on rate + target against twice the
    // bounds, in carry-save form beside the sum rather than after it.
    wire [26:0] sum_a          = {3'b000, finish_rate_q};
    wire [26:0] sum_b          = {3'b000, target_choice};
    wire [26:0] low_bound      = ~{2'b00, param_min_rate_q, 1'b0};
    wire [26:0] high_bound     = ~{2'b00, param_line_rate_q, 1'b1};
    wire [26:0] low_sum        = sum_a ^ sum_b ^ low_bound;
    wire [25:0] low_carry      = (sum_a[25:0] & sum_b[25:0]) | (sum_a[25:0] & low_bound[25:0]) | (sum_b[25:0] & low_bound[25:0]);
    wire [26:0] high_sum       = sum_a ^ sum_b ^ high_bound;
    wire [25:0] high_carry     = (sum_a[25:0] & sum_b[25:0]) | (sum_a[25:0] & high_bound[25:0]) | (sum_b[25:0] & high_bound[25:0]);
    wire [26:0] low_margin     = low_sum + {low_carry, 1'b1};
    wire [26:0] high_margin    = high_sum + {high_carry, 1'b0};
    wire        below_min      = low_margin[26];
    wire        above_line     = ~high_margin[26];

    wire [23:0] increased_rate = below_min ? param_min_rate_q : (above_line ? param_line_rate_q : rate_sum[24:1]);

    // The cut is tested against the bounds shifted up by 17 bits, with
    // each test folded into its own add of the carry-save pair.
    wire [41:0] cut_sum        = {1'b0, cut_pair[40:0]};
    wire [41:0] cut_carry      = {1'b0, cut_pair[81:41]};
    wire [41:0] cut_low_bound  = ~{1'b0, param_min_rate_q, 17'd0};
    wire [41:0] cut_high_bound = ~{1'b0, param_line_rate_q, 17'h1FFFF};
    wire [41:0] cut_low_sum    = cut_sum ^ cut_carry ^ cut_low_bound;
    wire [40:0] cut_low_carry  = (cut_sum[40:0] & cut_carry[40:0]) | (cut_sum[40:0] & cut_low_bound[40:0]) | (cut_carry[40:0] & cut_low_bound[40:0]);
    wire [41:0] cut_high_sum   = cut_sum ^ cut_carry ^ cut_high_bound;
    wire [40:0] cut_high_carry = (cut_sum[40:0] & cut_carry[40:0]) | (cut_sum[40:0] & cut_high_bound[40:0]) | (cut_carry[40:0] & cut_high_bound[40:0]);
    wire [41:0] cut_low_margin = cut_low_sum + {cut_low_carry, 1'b1};
    wire [41:0] cut_high_margin = cut_high_sum + {cut_high_carry, 1'b0};
    wire [40:0] cut_product    = cut_pair[40:0] + cut_pair[81:41];

    wire [23:0] cut_rate       = cut_low_margin[41] ? param_min_rate_q
                               : (~cut_high_margin[41] ? param_line_rate_q : cut_product[40:17]);

    wire [23:0] rate_next      = finish_record_write_q ? ind_write_data[23:0]
                               : finish_cnp_q ? cut_rate
                               : finish_increase_q ? increased_rate
                               : finish_join_initial_q ? param_line_rate_q
                               : finish_rate_q;

    wire [23:0] target_next    = finish_record_write_q ? ind_write_data[47:24]
                               : finish_cnp_q ? finish_rate_q
                               : finish_increase_q ? target_choice
                               : finish_join_initial_q ? param_line_rate_q
                               : finish_target_q;

    wire word_clk;

    ccr_clock_gate u_word_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (finish_valid_q),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        record_low_q <= {target_next, rate_next};
    end

    always @(posedge clk) begin
        if (reset) begin
            update_valid_q <= 1'b0;
            stats_update_q <= 1'b0;
            member_done_q  <= 1'b0;
        end else begin
            update_valid_q <= finish_valid_q & finish_emit_q;
            stats_update_q <= finish_valid_q & finish_uses_bank_q;
            member_done_q  <= finish_valid_q & finish_member_q;
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    assign stats_issue        = issue_valid_q & op_uses_bank_q;
    assign stats_record       = op_record_q;
    assign stats_bypass       = issue_valid_q & op_bypass_q;
    assign stats_update       = stats_update_q;
    assign stats_cnp          = finish_cnp_q;
    assign stats_increase     = finish_increase_q;
    assign stats_byte_event   = finish_byte_event_q;
    assign stats_stale_drop   = finish_stale_q;
    assign stats_replace      = finish_replace_q;
    assign stats_replace_data = ind_write_data[63:0];

    assign member_done        = member_done_q;
    assign member_accepted    = finish_accepted_q;
    assign member_done_slot   = finish_slot_q;

    assign update_valid       = update_valid_q;
    assign update_rate        = record_low_q[23:0];
    assign update_members     = member_write_q;

endmodule
