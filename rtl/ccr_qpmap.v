// ------------------------------------------------------------------
// ccr_qpmap.v    QP map banks with lookup and command ports
// ------------------------------------------------------------------

module ccr_qpmap (
    input  wire        clk,
    input  wire        init_active,
    input  wire [7:0]  init_address,
    input  wire        lookup_valid,
    input  wire [10:0] lookup_qp,
    output wire [15:0] lookup_entry,
    input  wire        command_read,
    input  wire        command_write,
    input  wire [8:0]  command_index,
    input  wire [63:0] command_write_data,
    output wire [63:0] command_read_data
);

    wire [63:0] read_data0;
    wire [63:0] read_data1;
    reg  [2:0]  lookup_select_q;
    reg         command_bank_q;

    // Bank requests
    // Lookups come only in read slots and commands only in write slots,
    // so the lookup takes the address whenever it is present.
    wire        command_access = command_read | command_write;
    wire        enable0        = init_active | (lookup_valid & ~lookup_qp[2]) | (command_access & ~command_index[0]);
    wire        enable1        = init_active | (lookup_valid & lookup_qp[2]) | (command_access & command_index[0]);
    wire        write          = init_active | command_write;
    wire [7:0]  access_address = lookup_valid ? lookup_qp[10:3] : command_index[8:1];
    wire [7:0]  address        = init_active ? init_address : access_address;
    wire [63:0] write_data     = command_write_data & {64{~init_active}};

    // Banks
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

    // Read selects
    always @(posedge clk) begin
        lookup_select_q <= lookup_qp[2:0];
        command_bank_q  <= command_index[0];
    end

    // Lookup entry
    wire [63:0] lookup_word = lookup_select_q[2] ? read_data1 : read_data0;

    assign lookup_entry = lookup_word[16 * lookup_select_q[1:0] +: 16];

    // Command word
    assign command_read_data = command_bank_q ? read_data1 : read_data0;

endmodule
