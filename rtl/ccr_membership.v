// ------------------------------------------------------------------
// ccr_membership.v    Membership command buffer and sequencing
// ------------------------------------------------------------------

module ccr_membership (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        read_slot,
    input  wire        open,
    input  wire        mbr_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] mbr_data,
    // verilator lint_on UNUSEDSIGNAL
    output reg         mbr_ready,
    output wire        command_read,
    output wire        command_write,
    output reg  [8:0]  command_index,
    output wire [63:0] command_write_data,
    input  wire [63:0] command_read_data,
    output wire        member_valid,
    input  wire        member_ready,
    output wire        member_leave,
    output reg  [8:0]  member_record,
    output reg  [2:0]  member_slot,
    output wire [10:0] member_qp,
    output wire [3:0]  member_weight,
    input  wire        member_done,
    input  wire        member_accepted,
    input  wire [2:0]  member_done_slot,
    input  wire        qpread_valid,
    output wire        qpread_ready,
    input  wire [8:0]  qpread_index,
    output wire        qpread_done,
    output wire [63:0] qpread_data,
    output reg  [31:0] rejected_commands
);

    // ------------------------------------------------------------------
    // Input register and command buffer
    // ------------------------------------------------------------------

    // Only the fields that the manager uses are kept: op, record,
    // weight and QP, 26 bits.
    reg        input_valid_q;
    reg [25:0] input_command_q;

    always @(posedge clk) begin
        if (reset)
            input_valid_q <= 1'b0;
        else
            input_valid_q <= mbr_valid & mbr_ready;
    end

    always @(posedge clk) begin
        input_command_q <= {mbr_data[31:17], mbr_data[10:0]};
    end

    reg  [5:0]  write_pointer_q;
    reg  [5:0]  read_pointer_q;
    reg  [6:0]  buffer_count_q;
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0] buffer_read_data;
    // verilator lint_on UNUSEDSIGNAL
    wire        fetch;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer_q <= 6'd0;
            read_pointer_q  <= 6'd0;
            buffer_count_q  <= 7'd0;
        end else begin
            if (input_valid_q)
                write_pointer_q <= write_pointer_q + 6'd1;
            if (fetch)
                read_pointer_q <= read_pointer_q + 6'd1;
            buffer_count_q <= buffer_count_q + {6'd0, input_valid_q} - {6'd0, fetch};
        end
    end

    ccr_rf_64x64 u_command_buffer (
        .clk           (clk),
        .write         (input_valid_q),
        .write_address (write_pointer_q),
        .write_data    ({38'd0, input_command_q}),
        .read          (fetch),
        .read_address  (read_pointer_q),
        .read_data     (buffer_read_data)
    );

    // Port ready
    // Two more commands can be in flight towards the buffer when ready
    // is decided, so it falls with two entries still free.
    always @(posedge clk) begin
        if (reset)
            mbr_ready <= 1'b0;
        else
            mbr_ready <= open & (buffer_count_q < 7'd62);
    end

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    localparam [3:0] IDLE    = 4'd0;
    localparam [3:0] FETCH   = 4'd1;
    localparam [3:0] READ    = 4'd2;
    localparam [3:0] CAPTURE = 4'd3;
    localparam [3:0] CHECK   = 4'd4;
    localparam [3:0] OFFER   = 4'd5;
    localparam [3:0] WAIT    = 4'd6;
    localparam [3:0] WRITE   = 4'd7;
    localparam [3:0] REPLY   = 4'd8;

    reg [3:0]  state_q;
    reg        qpread_q;
    reg [1:0]  op_q;
    reg [8:0]  record_q;
    reg [3:0]  weight_q;
    reg [10:0] qp_q;
    reg [63:0] word_q;

    // Entry of the command's QP in the word read
    // verilator lint_off UNUSEDSIGNAL
    wire [15:0] entry       = word_q[16 * qp_q[1:0] +: 16];
    // verilator lint_on UNUSEDSIGNAL
    wire        entry_valid = entry[15];
    wire        join_bad    = ~op_q[0] & ((weight_q == 4'd0) | entry_valid);
    // A leave must name the record that the QP map holds for its QP
    wire        leave_bad   = op_q[0] & (~entry_valid | (entry[14:6] != record_q));
    wire        reject      = op_q[1] | join_bad | leave_bad;

    wire start_read  = (state_q == IDLE) & open & qpread_valid;
    wire accepted    = (state_q == WAIT) & member_done & member_accepted;
    wire refused     = (state_q == WAIT) & member_done & ~member_accepted;
    wire check_fails = (state_q == CHECK) & reject;

    assign fetch         = (state_q == IDLE) & open & ~qpread_valid & (buffer_count_q != 7'd0);
    assign qpread_ready  = (state_q == IDLE) & open;
    assign command_read  = (state_q == READ) & ~read_slot;
    assign command_write = (state_q == WRITE) & ~read_slot;
    assign member_valid  = (state_q == OFFER);
    assign qpread_done   = (state_q == REPLY);

    // State
    always @(posedge clk) begin
        if (reset) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE:
                    if (start_read)
                        state_q <= READ;
                    else if (fetch)
                        state_q <= FETCH;
                FETCH:
                    state_q <= READ;
                READ:
                    if (~read_slot)
                        state_q <= CAPTURE;
                CAPTURE:
                    if (qpread_q)
                        state_q <= REPLY;
                    else
                        state_q <= CHECK;
                CHECK:
                    if (reject)
                        state_q <= IDLE;
                    else
                        state_q <= OFFER;
                OFFER:
                    if (member_ready)
                        state_q <= WAIT;
                WAIT:
                    if (member_done)
                        state_q <= member_accepted ? WRITE : IDLE;
                WRITE:
                    if (~read_slot)
                        state_q <= IDLE;
                // Reply and unused codes
                default:
                    state_q <= IDLE;
            endcase
        end
    end

    // Command fields
    always @(posedge clk) begin
        if (start_read)
            qpread_q <= 1'b1;
        else if (state_q == FETCH)
            qpread_q <= 1'b0;
    end

    always @(posedge clk) begin
        if (state_q == FETCH) begin
            op_q     <= buffer_read_data[25:24];
            record_q <= buffer_read_data[23:15];
            weight_q <= buffer_read_data[14:11];
            qp_q     <= buffer_read_data[10:0];
        end
    end

    // QP-map word index
    always @(posedge clk) begin
        if (start_read)
            command_index <= qpread_index;
        else if (state_q == FETCH)
            command_index <= buffer_read_data[10:2];
    end

    // QP-map word
    // The word is taken in the read slot after the read and then edited in
    // place when the engine accepts, so the write-back rewrites exactly one
    // entry.
    wire [15:0] new_entry = op_q[0] ? 16'd0 : {1'b1, member_record, member_done_slot, 3'b000};
    wire        word_load = (state_q == CAPTURE) | accepted;
    wire        word_clk;

    ccr_clock_gate #(.RESET_OPEN(1)) u_word_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (word_load),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    // Entry edit
    // Each entry is chosen by a fixed field select, not by an indexed select
    // on the left side. Yosys turns that into a select with a negative base,
    // which Verilator reads as base 0, so the edit would miss entries 1 to 3.
    wire [3:0]  entry_onehot = 4'b0001 << qp_q[1:0];
    wire [63:0] edited_word;

    genvar position;

    generate
        for (position = 0; position < 4; position = position + 1) begin : entry_edit
            assign edited_word[16*position +: 16] = entry_onehot[position] ? new_entry : word_q[16*position +: 16];
        end
    endgenerate

    always @(posedge word_clk) begin
        if (state_q == CAPTURE)
            word_q <= command_read_data;
        else
            word_q <= edited_word;
    end

    assign command_write_data = word_q;
    assign qpread_data        = word_q;

    // Engine operation
    // The slot matters to the engine only for a leave.
    always @(posedge clk) begin
        if (state_q == CHECK) begin
            member_record <= op_q[0] ? entry[14:6] : record_q;
            member_slot   <= entry[5:3];
        end
    end

    assign member_leave  = op_q[0];
    assign member_qp     = qp_q;
    assign member_weight = weight_q;

    // ------------------------------------------------------------------
    // Rejection counter
    // ------------------------------------------------------------------

    wire rejected = check_fails | refused;
    wire rejected_clk;

    ccr_clock_gate #(.RESET_OPEN(1)) u_rejected_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (rejected),
        .test_enable (test_enable),
        .gated_clk   (rejected_clk)
    );

    always @(posedge rejected_clk) begin
        if (reset)
            rejected_commands <= 32'd0;
        else
            rejected_commands <= rejected_commands + 32'd1;
    end

endmodule
