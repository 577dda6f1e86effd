// ------------------------------------------------------------------
// ccr_evt_intake.v    Event input, buffer and QP-map lookup
// ------------------------------------------------------------------

module ccr_evt_intake (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        read_slot,
    input  wire        open,
    input  wire        evt_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0] evt_data,
    // verilator lint_on UNUSEDSIGNAL
    output reg         evt_ready,
    output wire        lookup_valid,
    output wire [10:0] lookup_qp,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0] lookup_entry,
    // verilator lint_on UNUSEDSIGNAL
    output wire        event_valid,
    input  wire        event_ready,
    output wire        event_cnp,
    output wire [31:0] event_bytes,
    output wire [10:0] event_qp,
    output wire [8:0]  event_record,
    output wire [2:0]  event_slot,
    output reg  [31:0] unmapped_events,
    output reg  [31:0] reserved_events,
    output reg  [31:0] accepted_events
);

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    // The port bits go straight into flops that load every cycle, so the
    // input delay of the event link ends at a flop and nowhere else.
    reg        input_valid_q;
    reg [1:0]  input_type_q;
    reg [10:0] input_qp_q;
    reg [31:0] input_bytes_q;

    always @(posedge clk) begin
        if (reset)
            input_valid_q <= 1'b0;
        else
            input_valid_q <= evt_valid & evt_ready;
    end

    always @(posedge clk) begin
        input_type_q  <= evt_data[63:62];
        input_qp_q    <= evt_data[42:32];
        input_bytes_q <= evt_data[31:0];
    end

    wire input_event    = input_valid_q & ~input_type_q[1];
    wire input_reserved = input_valid_q & input_type_q[1];
    wire input_cnp      = ~input_type_q[0];

    // ------------------------------------------------------------------
    // Event buffer
    // ------------------------------------------------------------------

    reg  [5:0]  write_pointer_q;
    reg  [5:0]  read_pointer_q;
    reg  [6:0]  buffer_count_q;
    reg         buffer_data_valid_q;
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0] buffer_read_data;
    // verilator lint_on UNUSEDSIGNAL

    reg         head_valid_q;
    reg         head_cnp_q;
    reg  [10:0] head_qp_q;
    reg  [31:0] head_bytes_q;

    reg  [1:0]  queue_valid_q;

    // Lookup and head control
    // Age order is head, buffer read in flight, buffer, input register.
    // A buffer read is issued only when the head will be empty in the
    // next cycle, so the read data is taken in the cycle it arrives.
    wire buffer_empty      = (buffer_count_q == 7'd0) & ~buffer_data_valid_q;
    wire lookup_go         = read_slot & ~queue_valid_q[1];
    wire lookup_from_input = lookup_go & ~head_valid_q & buffer_empty & input_event;
    wire head_free         = ~head_valid_q | lookup_go;
    wire head_from_input   = head_free & buffer_empty & input_event & ~lookup_from_input;
    wire head_load         = buffer_data_valid_q | head_from_input;
    wire input_to_buffer   = input_event & ~lookup_from_input & ~head_from_input;
    wire buffer_read       = (buffer_count_q != 7'd0) & ~buffer_data_valid_q & head_free;

    assign lookup_valid = lookup_go & (head_valid_q | lookup_from_input);
    assign lookup_qp    = head_valid_q ? head_qp_q : input_qp_q;

    // Buffer pointers
    always @(posedge clk) begin
        if (reset) begin
            write_pointer_q     <= 6'd0;
            read_pointer_q      <= 6'd0;
            buffer_count_q      <= 7'd0;
            buffer_data_valid_q <= 1'b0;
        end else begin
            if (input_to_buffer)
                write_pointer_q <= write_pointer_q + 6'd1;
            if (buffer_read)
                read_pointer_q <= read_pointer_q + 6'd1;
            buffer_count_q      <= buffer_count_q + {6'd0, input_to_buffer} - {6'd0, buffer_read};
            buffer_data_valid_q <= buffer_read;
        end
    end

    ccr_rf_64x64 u_event_buffer (
        .clk           (clk),
        .write         (input_to_buffer),
        .write_address (write_pointer_q),
        .write_data    ({20'd0, input_cnp, input_qp_q, input_bytes_q}),
        .read          (buffer_read),
        .read_address  (read_pointer_q),
        .read_data     (buffer_read_data)
    );

    // Port ready
    // Two more events can be in flight towards the buffer when ready is
    // decided, so it falls with two entries still free.
    always @(posedge clk) begin
        if (reset)
            evt_ready <= 1'b0;
        else
            evt_ready <= open & (buffer_count_q < 7'd62);
    end

    // Head register
    wire head_clk;

    ccr_clock_gate #(.RESET_OPEN(1)) u_head_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (buffer_data_valid_q) begin
            head_cnp_q   <= buffer_read_data[43];
            head_qp_q    <= buffer_read_data[42:32];
            head_bytes_q <= buffer_read_data[31:0];
        end else begin
            head_cnp_q   <= input_cnp;
            head_qp_q    <= input_qp_q;
            head_bytes_q <= input_bytes_q;
        end
    end

    always @(posedge clk) begin
        if (reset)
            head_valid_q <= 1'b0;
        else
            head_valid_q <= head_load | (head_valid_q & ~lookup_go);
    end

    // ------------------------------------------------------------------
    // Lookup stage
    // ------------------------------------------------------------------

    reg        lookup_pending_q;
    reg        lookup_cnp_q;
    reg [10:0] lookup_qp_q;
    reg [31:0] lookup_bytes_q;
    wire       lookup_clk;

    ccr_clock_gate #(.RESET_OPEN(1)) u_lookup_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (lookup_valid),
        .test_enable (test_enable),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        lookup_cnp_q   <= head_valid_q ? head_cnp_q : input_cnp;
        lookup_qp_q    <= lookup_qp;
        lookup_bytes_q <= head_valid_q ? head_bytes_q : input_bytes_q;
    end

    always @(posedge clk) begin
        if (reset)
            lookup_pending_q <= 1'b0;
        else
            lookup_pending_q <= lookup_valid;
    end

    // Entry check
    wire mapped   = lookup_pending_q & lookup_entry[15];
    wire unmapped = lookup_pending_q & ~lookup_entry[15];

    // ------------------------------------------------------------------
    // Engine queue
    // ------------------------------------------------------------------

    // Two entries, head in entry 0. A lookup starts only while entry 1 is
    // free, and lookups are two cycles apart, so a push always fits.
    wire [55:0] new_entry = {lookup_cnp_q, lookup_bytes_q, lookup_qp_q, lookup_entry[14:6], lookup_entry[5:3]};
    wire        pop       = queue_valid_q[0] & event_ready;
    wire        load0     = (queue_valid_q[1] & pop) | (mapped & (~queue_valid_q[0] | pop));
    wire        load1     = mapped & queue_valid_q[0] & ~pop;

    reg  [55:0] entry0_q;
    reg  [55:0] entry1_q;
    wire        entry0_clk;
    wire        entry1_clk;

    ccr_clock_gate #(.RESET_OPEN(1)) u_entry0_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (load0),
        .test_enable (test_enable),
        .gated_clk   (entry0_clk)
    );

    ccr_clock_gate #(.RESET_OPEN(1)) u_entry1_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (load1),
        .test_enable (test_enable),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        if (queue_valid_q[1])
            entry0_q <= entry1_q;
        else
            entry0_q <= new_entry;
    end

    always @(posedge entry1_clk) begin
        entry1_q <= new_entry;
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_valid_q <= 2'b00;
        end else begin
            queue_valid_q[0] <= queue_valid_q[1] | mapped | (queue_valid_q[0] & ~pop);
            queue_valid_q[1] <= ~pop & (queue_valid_q[1] | (mapped & queue_valid_q[0]));
        end
    end

    assign event_valid  = queue_valid_q[0];
    assign event_cnp    = entry0_q[55];
    assign event_bytes  = entry0_q[54:23];
    assign event_qp     = entry0_q[22:12];
    assign event_record = entry0_q[11:3];
    assign event_slot   = entry0_q[2:0];

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    wire accepted_clk;
    wire reserved_clk;
    wire unmapped_clk;

    ccr_clock_gate #(.RESET_OPEN(1)) u_accepted_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (input_valid_q),
        .test_enable (test_enable),
        .gated_clk   (accepted_clk)
    );

    ccr_clock_gate #(.RESET_OPEN(1)) u_reserved_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (input_reserved),
        .test_enable (test_enable),
        .gated_clk   (reserved_clk)
    );

    ccr_clock_gate #(.RESET_OPEN(1)) u_unmapped_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (unmapped),
        .test_enable (test_enable),
        .gated_clk   (unmapped_clk)
    );

    always @(posedge accepted_clk) begin
        if (reset)
            accepted_events <= 32'd0;
        else
            accepted_events <= accepted_events + 32'd1;
    end

    always @(posedge reserved_clk) begin
        if (reset)
            reserved_events <= 32'd0;
        else
            reserved_events <= reserved_events + 32'd1;
    end

    always @(posedge unmapped_clk) begin
        if (reset)
            unmapped_events <= 32'd0;
        else
            unmapped_events <= unmapped_events + 32'd1;
    end

endmodule
