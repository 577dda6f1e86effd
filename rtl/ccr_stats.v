// ------------------------------------------------------------------
// ccr_stats.v    Per-record counters with read-modify-write
// ------------------------------------------------------------------

module ccr_stats (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        init_active,
    input  wire [7:0]  init_address,

    input  wire        stats_issue,
    input  wire [8:0]  stats_record,
    input  wire        stats_bypass,
    output wire [63:0] stats_read_data,

    input  wire        stats_update,
    input  wire        stats_cnp,
    input  wire        stats_increase,
    input  wire        stats_byte_event,
    input  wire        stats_stale_drop,
    input  wire        stats_replace,
    input  wire [63:0] stats_replace_data
);

    function [15:0] count_up;
        input [15:0] count;
        input        event_seen;
        begin
            count_up = (event_seen && count != 16'hFFFF) ? count + 16'd1 : count;
        end
    endfunction

    reg         read_valid_q;
    reg         select_bank0_q;
    reg         select_bank1_q;
    reg         select_bypass_q;
    reg  [8:0]  issue_record_q;
    reg  [8:0]  write_record_q;
    reg  [63:0] old_q;

    wire [63:0] read_data0;
    wire [63:0] read_data1;

    // ------------------------------------------------------------------
    // New word, written three cycles after the read
    // ------------------------------------------------------------------

    wire [63:0] counted = {count_up(old_q[63:48], stats_stale_drop),
                           count_up(old_q[47:32], stats_byte_event),
                           count_up(old_q[31:16], stats_increase),
                           count_up(old_q[15:0],  stats_cnp)};

    wire [63:0] new_word = stats_replace ? stats_replace_data : counted;

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    // Reads come only in read slots and updates only in write slots.
    wire        read_bank  = stats_issue & ~stats_bypass;
    wire        enable0    = init_active | (read_bank & ~stats_record[0]) | (stats_update & ~write_record_q[0]);
    wire        enable1    = init_active | (read_bank & stats_record[0]) | (stats_update & write_record_q[0]);
    wire        write      = init_active | stats_update;
    wire [7:0]  access     = stats_issue ? stats_record[8:1] : write_record_q[8:1];
    wire [7:0]  address    = init_active ? init_address : access;
    wire [63:0] write_data = new_word & {64{~init_active}};

    ccr_sram_256x64 u_bank0 (
        .clk        (clk),
        .enable     (enable0),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data0)
    );

    ccr_sram_256x64 u_bank1 (
        .clk        (clk),
        .enable     (enable1),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data1)
    );

    // ------------------------------------------------------------------
    // Read data after bypass
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            read_valid_q    <= 1'b0;
            select_bank0_q  <= 1'b0;
            select_bank1_q  <= 1'b0;
            select_bypass_q <= 1'b0;
        end else begin
            read_valid_q    <= stats_issue;
            select_bank0_q  <= read_bank & ~stats_record[0];
            select_bank1_q  <= read_bank & stats_record[0];
            select_bypass_q <= stats_issue & stats_bypass;
        end
    end

    // The bypass takes the word that the previous operation writes in
    // this same cycle.
    wire [63:0] word_in = ({64{select_bank0_q}} & read_data0)
                        | ({64{select_bank1_q}} & read_data1)
                        | ({64{select_bypass_q}} & new_word);

    assign stats_read_data = word_in;

    // ------------------------------------------------------------------
    // Held word and write address
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        issue_record_q <= stats_record;

        if (read_valid_q) begin
            write_record_q <= issue_record_q;
        end
    end

    wire hold_clk;

    ccr_clock_gate u_hold_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (read_valid_q),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        old_q <= word_in;
    end

endmodule
