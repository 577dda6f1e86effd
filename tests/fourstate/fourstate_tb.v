// ------------------------------------------------------------------
// fourstate_tb.v    Unknown control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam real CORE_HALF      = 0.588;
    localparam real FABRIC_HALF    = 1.25;
    localparam real FABRIC_OFFSET  = 0.37;
    localparam real POWER_UP_NS    = 2.0;
    localparam real ALONE_RESET_NS = 1.0;
    localparam real RESET_NS       = 40.0;
    localparam real DRIVE_NS       = 0.1;
    localparam real SAMPLE_NS      = 0.05;
    localparam real ASSERT_SKEW_NS = 0.29;
    localparam real WATCHDOG_NS    = 100000.0;

    localparam RELEASE_EDGES  = 2;
    localparam OPEN_LIMIT     = 2000;
    localparam TRAFFIC_CYCLES = 1500;
    localparam QUIET_CYCLES   = 20;
    localparam REPORT_LIMIT   = 20;
    localparam QP_COUNT       = 64;
    localparam RECORD_COUNT   = 16;

    localparam [11:0] ADDR_ID       = 12'h000;
    localparam [11:0] ADDR_REVISION = 12'h008;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    reg           core_clk;
    reg           fabric_clk;
    reg           core_rst_n;
    reg           fabric_rst_n;

    reg  [1023:0] bus_in_data;
    reg  [63:0]   bus_in_side;
    wire [1023:0] bus_out_data;
    wire [63:0]   bus_out_side;

    reg           evt_valid;
    wire          evt_ready;
    reg  [63:0]   evt_data;

    reg           mbr_valid;
    wire          mbr_ready;
    reg  [31:0]   mbr_data;

    reg           ahb_hsel;
    reg  [11:0]   ahb_haddr;
    reg  [1:0]    ahb_htrans;
    reg           ahb_hwrite;
    reg  [2:0]    ahb_hsize;
    reg  [31:0]   ahb_hwdata;
    wire          ahb_hready;
    wire          ahb_hreadyout;
    wire [31:0]   ahb_hrdata;
    wire          ahb_hresp;

    wire          rate_valid;
    reg           rate_ready;
    wire [3:0]    rate_lane_valid;
    wire [43:0]   rate_qp;
    wire [95:0]   rate_value;

    reg           scan_en;
    reg           test_mode;
    reg  [8:0]    scan_in;
    wire [8:0]    scan_out;

    // ------------------------------------------------------------------
    // HREADY wiring
    // ------------------------------------------------------------------

    // Alone on its bus the slave gets its own HREADYOUT back. Otherwise a
    // bus multiplexor reset with the bus passes HREADYOUT while the slave
    // holds the data phase and drives HREADY high at every other time.
    reg [8*12-1:0] wiring_name;
    reg            wiring_alone;
    reg            slave_data_phase;

    always @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n)
            slave_data_phase <= 1'b0;
        else if (ahb_hready)
            slave_data_phase <= ahb_hsel & ahb_htrans[1];
    end

    assign ahb_hready = (wiring_alone || slave_data_phase) ? ahb_hreadyout : 1'b1;

    samtsel_ccr dut (
        .core_clk        (core_clk),
        .fabric_clk      (fabric_clk),
        .core_rst_n      (core_rst_n),
        .fabric_rst_n    (fabric_rst_n),
        .bus_in_data     (bus_in_data),
        .bus_in_side     (bus_in_side),
        .bus_out_data    (bus_out_data),
        .bus_out_side    (bus_out_side),
        .evt_valid       (evt_valid),
        .evt_ready       (evt_ready),
        .evt_data        (evt_data),
        .mbr_valid       (mbr_valid),
        .mbr_ready       (mbr_ready),
        .mbr_data        (mbr_data),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .rate_valid      (rate_valid),
        .rate_ready      (rate_ready),
        .rate_lane_valid (rate_lane_valid),
        .rate_qp         (rate_qp),
        .rate_value      (rate_value),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    reg clocks_on;

    initial begin
        wait (clocks_on === 1'b1);
        core_clk = 1'b0;
        forever begin
            #(CORE_HALF);
            core_clk = ~core_clk;
        end
    end

    initial begin
        wait (clocks_on === 1'b1);
        #(FABRIC_OFFSET);
        fabric_clk = 1'b0;
        forever begin
            #(FABRIC_HALF);
            fabric_clk = ~fabric_clk;
        end
    end

    // ------------------------------------------------------------------
    // Unknown check
    // ------------------------------------------------------------------

    // Checking starts at the edge at which each reset synchronizer
    // releases after power-up and never stops, mid-traffic resets included.
    reg     core_live;
    reg     fabric_live;
    integer core_release_edges;
    integer fabric_release_edges;
    integer core_samples;
    integer fabric_samples;
    integer unknown_count;

    initial begin
        core_live            = 1'b0;
        fabric_live          = 1'b0;
        core_release_edges   = 0;
        fabric_release_edges = 0;
        core_samples         = 0;
        fabric_samples       = 0;
        unknown_count        = 0;
    end

    always @(posedge core_clk) begin
        if (!core_live && core_rst_n === 1'b1) begin
            core_release_edges = core_release_edges + 1;
            if (core_release_edges == RELEASE_EDGES)
                core_live = 1'b1;
        end
    end

    always @(posedge fabric_clk) begin
        if (!fabric_live && fabric_rst_n === 1'b1) begin
            fabric_release_edges = fabric_release_edges + 1;
            if (fabric_release_edges == RELEASE_EDGES)
                fabric_live = 1'b1;
        end
    end

    task report_unknown;
        input [8*16-1:0] name;
        input [8:0]      value;
        begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= REPORT_LIMIT)
                $display("FOURSTATE UNKNOWN %0s = %b at %0.3f ns", name, value, $realtime);
        end
    endtask

    always @(core_clk) begin
        #(SAMPLE_NS);
        if (core_live) begin
            core_samples = core_samples + 1;
            if (^evt_ready === 1'bx)
                report_unknown("evt_ready", evt_ready);
            if (^mbr_ready === 1'bx)
                report_unknown("mbr_ready", mbr_ready);
            if (^rate_valid === 1'bx)
                report_unknown("rate_valid", rate_valid);
            if (^rate_lane_valid === 1'bx)
                report_unknown("rate_lane_valid", rate_lane_valid);
            if (^scan_out[7:0] === 1'bx)
                report_unknown("scan_out[7:0]", scan_out[7:0]);
        end
    end

    always @(fabric_clk) begin
        #(SAMPLE_NS);
        if (fabric_live) begin
            fabric_samples = fabric_samples + 1;
            if (^ahb_hreadyout === 1'bx)
                report_unknown("ahb_hreadyout", ahb_hreadyout);
            if (^ahb_hresp === 1'bx)
                report_unknown("ahb_hresp", ahb_hresp);
            if (^scan_out[8] === 1'bx)
                report_unknown("scan_out[8]", scan_out[8]);
        end
    end

    // OKAY on the idle bus between the power-up reset and the first transfer
    reg     idle_check;
    integer idle_samples;
    integer idle_wrong;

    initial begin
        idle_check   = 1'b0;
        idle_samples = 0;
        idle_wrong   = 0;
    end

    always @(fabric_clk) begin
        #(SAMPLE_NS);
        if (idle_check) begin
            idle_samples = idle_samples + 1;
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                idle_wrong = idle_wrong + 1;
                if (idle_wrong == 1)
                    $display("FOURSTATE FAULT idle bus gives ahb_hreadyout %b, ahb_hresp %b at %0.3f ns", ahb_hreadyout,
                             ahb_hresp, $realtime);
            end
        end
    end

    // Every OKAY read returns known data, checked in mid-cycle of the
    // last cycle of its data phase
    reg        read_phase;
    reg        read_identity;
    reg [11:0] read_addr;
    reg        identity_bus;
    integer    read_count;
    integer    identity_count;

    initial begin
        read_phase     = 1'b0;
        read_identity  = 1'b0;
        read_addr      = 12'd0;
        identity_bus   = 1'b0;
        read_count     = 0;
        identity_count = 0;
    end

    always @(posedge fabric_clk) begin
        if (fabric_rst_n !== 1'b1) begin
            read_phase    = 1'b0;
            read_identity = 1'b0;
        end else if (ahb_hready === 1'b1) begin
            read_phase    = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0;
            read_identity = read_phase && identity_bus;
            read_addr     = ahb_haddr;
        end
    end

    always @(negedge fabric_clk) begin
        if (fabric_live && read_phase && ahb_hready === 1'b1 && ahb_hresp === 1'b0) begin
            read_count = read_count + 1;
            if (^ahb_hrdata === 1'bx) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= REPORT_LIMIT)
                    $display("FOURSTATE UNKNOWN ahb_hrdata = %b reading %h at %0.3f ns", ahb_hrdata, read_addr,
                             $realtime);
            end
            if (read_identity) begin
                identity_count = identity_count + 1;
                $display("FOURSTATE read of %h gives %h", read_addr, ahb_hrdata);
            end
            read_phase = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------

    reg     traffic_on;
    reg     rate_hold;
    integer seed;

    integer event_count;
    integer command_count;
    integer beat_count;
    integer ahb_count;
    integer error_count;
    integer fault_count;

    initial begin
        traffic_on    = 1'b0;
        rate_hold     = 1'b1;
        event_count   = 0;
        command_count = 0;
        beat_count    = 0;
        ahb_count     = 0;
        error_count   = 0;
        fault_count   = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
    end

    // Handshake outputs seen in mid-cycle. A transfer at the next rising
    // edge needs them high there and the reset pin still high, since only
    // an asynchronous reset assertion can change them in between.
    reg evt_ready_seen;
    reg mbr_ready_seen;
    reg rate_valid_seen;
    reg hready_seen;
    reg hresp_seen;

    always @(negedge core_clk) begin
        evt_ready_seen  = evt_ready;
        mbr_ready_seen  = mbr_ready;
        rate_valid_seen = rate_valid;
    end

    always @(negedge fabric_clk) begin
        hready_seen = ahb_hready;
        hresp_seen  = ahb_hresp;
    end

    // Events, commands and the rate sink
    reg [31:0] draw;
    reg        event_taken;
    reg        command_taken;

    always @(posedge core_clk) begin
        event_taken   = evt_valid === 1'b1 && evt_ready_seen === 1'b1 && core_rst_n === 1'b1;
        command_taken = mbr_valid === 1'b1 && mbr_ready_seen === 1'b1 && core_rst_n === 1'b1;
        if (event_taken)
            event_count = event_count + 1;
        if (command_taken)
            command_count = command_count + 1;
        if (rate_valid_seen === 1'b1 && rate_ready === 1'b1 && core_rst_n === 1'b1)
            beat_count = beat_count + 1;

        #(DRIVE_NS);

        if (event_taken)
            evt_valid = 1'b0;
        if (command_taken)
            mbr_valid = 1'b0;

        if (traffic_on) begin
            bus_in_data = ~bus_in_data;
            bus_in_side = ~bus_in_side;

            // Valid stays high with its word until the transfer
            draw = $random(seed);
            if (evt_valid !== 1'b1 && draw[1:0] != 2'd0) begin
                evt_valid        = 1'b1;
                evt_data         = 64'd0;
                evt_data[63:62]  = (draw[7:4] < 4'd9) ? 2'd0 : (draw[7:4] < 4'd15) ? 2'd1 : 2'd2;
                evt_data[42:32]  = draw[13:8] % QP_COUNT;
                evt_data[31:0]   = {16'd0, draw[31:16]};
            end

            draw = $random(seed);
            if (mbr_valid !== 1'b1 && draw[3:0] == 4'd0) begin
                mbr_valid        = 1'b1;
                mbr_data         = 32'd0;
                mbr_data[31:30]  = (draw[7:4] < 4'd12) ? 2'd0 : 2'd1;
                mbr_data[29:21]  = draw[15:8] % RECORD_COUNT;
                mbr_data[20:17]  = (draw[19:16] == 4'd0) ? 4'd1 : draw[19:16];
                mbr_data[10:0]   = draw[29:24] % QP_COUNT;
            end

            draw = $random(seed);
            rate_ready = ~rate_hold & (draw[1:0] != 2'd0);
        end else begin
            rate_ready = ~rate_hold;
        end
    end

    // AHB-Lite master
    reg        data_phase_write;
    reg [31:0] next_word;
    reg [31:0] ahb_draw;
    integer    identity_left;

    initial identity_left = 0;

    always @(posedge fabric_clk) begin
        if (hready_seen === 1'b1 && fabric_rst_n === 1'b1) begin
            if (hresp_seen === 1'b1)
                error_count = error_count + 1;
            if (ahb_htrans === 2'b10)
                ahb_count = ahb_count + 1;
        end

        #(DRIVE_NS);

        if (traffic_on && hready_seen === 1'b1 && fabric_rst_n === 1'b1) begin
            // Data phase of the address phase that just ended
            data_phase_write = (ahb_htrans === 2'b10) && (ahb_hwrite === 1'b1);
            ahb_hwdata       = data_phase_write ? next_word : 32'd0;

            // Next address phase
            ahb_draw   = $random(seed);
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_hsize  = 3'd2;
            ahb_hwrite = 1'b0;
            next_word  = $random(seed);
            case (ahb_draw[3:0])
                4'd0, 4'd1, 4'd2: begin
                    ahb_hsel   = 1'b0;
                    ahb_htrans = 2'b00;
                    ahb_haddr  = 12'h000;
                end
                4'd3: ahb_haddr = 12'h000;
                4'd4: ahb_haddr = 12'h004;
                4'd5: begin
                    ahb_haddr  = 12'h010;
                    ahb_hwrite = 1'b1;
                    next_word  = 32'h007A1200 - {20'd0, next_word[11:0]};
                end
                4'd6: begin
                    ahb_haddr  = 12'h028;
                    ahb_hwrite = 1'b1;
                    next_word  = {4'd0, 8'd0, 1'b0, next_word[18:16], 4'd0, 8'd0, 1'b0, next_word[2:0]} + 32'h00030002;
                end
                4'd7: begin
                    ahb_haddr  = 12'h030;
                    ahb_hwrite = 1'b1;
                    next_word  = {30'd0, next_word[1:0]} + 32'd1;
                end
                4'd8: begin
                    ahb_haddr  = 12'h02C;
                    ahb_hwrite = 1'b1;
                    next_word  = {24'd0, next_word[7:0]};
                end
                4'd9: begin
                    ahb_haddr  = {8'h05, ahb_draw[5:4], 2'b00};
                    ahb_hwrite = 1'b1;
                end
                4'd10: begin
                    ahb_haddr  = 12'h040;
                    ahb_hwrite = 1'b1;
                    next_word  = {7'd0, next_word[24:16] % RECORD_COUNT, 12'd0, next_word[3], next_word[2:0] % 3'd5};
                end
                4'd11: ahb_haddr = {8'h05, ahb_draw[5:4], 2'b00};
                4'd12: begin
                    ahb_haddr  = 12'h004;
                    ahb_hwrite = 1'b1;
                    next_word  = 32'h00000018;
                end
                4'd13: begin
                    ahb_haddr = 12'h000;
                    ahb_hsize = 3'd0;
                end
                4'd14: ahb_haddr = 12'h100;
                default: ahb_haddr = 12'h040;
            endcase

            // REVISION and then ID come first after a reset
            identity_bus = 1'b0;
            if (identity_left != 0) begin
                ahb_hsel      = 1'b1;
                ahb_htrans    = 2'b10;
                ahb_hsize     = 3'd2;
                ahb_hwrite    = 1'b0;
                ahb_haddr     = (identity_left == 2) ? ADDR_REVISION : ADDR_ID;
                identity_bus  = 1'b1;
                identity_left = identity_left - 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    task idle_inputs;
        begin
            evt_valid        = 1'b0;
            evt_data         = 64'd0;
            mbr_valid        = 1'b0;
            mbr_data         = 32'd0;
            ahb_hsel         = 1'b0;
            ahb_haddr        = 12'd0;
            ahb_htrans       = 2'b00;
            ahb_hwrite       = 1'b0;
            ahb_hsize        = 3'd2;
            ahb_hwdata       = 32'd0;
            data_phase_write = 1'b0;
            next_word        = 32'd0;
            bus_in_data      = {32{32'hA5C3_0F96}};
            bus_in_side      = {2{32'h5A3C_F069}};
        end
    endtask

    task core_cycles;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                @(posedge core_clk);
        end
    endtask

    task wait_open;
        input [8*24-1:0] name;
        integer n;
        begin
            n = 0;
            while (!(evt_ready_seen === 1'b1 && mbr_ready_seen === 1'b1) && n < OPEN_LIMIT) begin
                @(negedge core_clk);
                n = n + 1;
            end
            if (n >= OPEN_LIMIT) begin
                fault_count = fault_count + 1;
                $display("FOURSTATE FAULT ports not open %0d core cycles after %0s", OPEN_LIMIT, name);
            end else begin
                $display("FOURSTATE ports open %0d core cycles after %0s", n, name);
            end
        end
    endtask

    task idle_report;
        begin
            idle_check = 1'b0;
            $display("FOURSTATE idle bus after power-up reset: %0d fabric samples, %0d not OKAY", idle_samples, idle_wrong);
            if (idle_samples == 0 || idle_wrong != 0)
                fault_count = fault_count + 1;
        end
    endtask

    task wait_beat;
        input [8*24-1:0] name;
        integer n;
        begin
            n = 0;
            while (rate_valid_seen !== 1'b1 && n < OPEN_LIMIT) begin
                @(negedge core_clk);
                n = n + 1;
            end
            if (n >= OPEN_LIMIT) begin
                fault_count = fault_count + 1;
                $display("FOURSTATE FAULT no rate beat held at assertion (%0s)", name);
            end else begin
                $display("FOURSTATE rate beat held at assertion (%0s)", name);
            end
        end
    endtask

    task traffic_phase;
        input [8*24-1:0] name;
        begin
            event_count    = 0;
            command_count  = 0;
            beat_count     = 0;
            ahb_count      = 0;
            error_count    = 0;
            identity_count = 0;
            identity_left  = 2;
            core_cycles(TRAFFIC_CYCLES);
            if (identity_count != 2) begin
                fault_count = fault_count + 1;
                $display("FOURSTATE FAULT phase %0s completed %0d of the reads of REVISION and ID with OKAY", name,
                         identity_count);
            end
            $display("FOURSTATE phase %0s: %0d events, %0d commands, %0d rate beats, %0d AHB transfers, %0d ERROR responses",
                     name, event_count, command_count, beat_count, ahb_count, error_count);
            if (event_count == 0 || command_count == 0 || beat_count == 0 || ahb_count == 0 || error_count == 0) begin
                fault_count = fault_count + 1;
                $display("FOURSTATE FAULT phase %0s carried no traffic on some port", name);
            end
        end
    endtask

    // The rate sink stops well before a core reset, so the beat buffer
    // holds beats behind closed clock gates when the reset arrives.
    task reset_in_traffic;
        input core;
        input fabric;
        input [8*24-1:0] name;
        begin
            if (core) begin
                rate_hold = 1'b1;
                core_cycles(QUIET_CYCLES);
                wait_beat(name);
            end
            #(ASSERT_SKEW_NS);
            if (core)
                core_rst_n = 1'b0;
            if (fabric)
                fabric_rst_n = 1'b0;
            #(RESET_NS);
            if (core)
                core_rst_n = 1'b1;
            if (fabric)
                fabric_rst_n = 1'b1;
            if (core) begin
                wait_open(name);
                core_cycles(QUIET_CYCLES);
                rate_hold = 1'b0;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("wiring=%s", wiring_name))
            wiring_name = "";
        wiring_alone = wiring_name == "alone";
        if (!wiring_alone && wiring_name != "multiplexor") begin
            $display("FOURSTATE FAULT no wiring given, +wiring=alone or +wiring=multiplexor");
            $finish;
        end
        $display("FOURSTATE wiring %0s", wiring_alone ? "alone, ahb_hready from ahb_hreadyout" :
                 "multiplexor, ahb_hready from a bus multiplexor reset with the bus");

        // Alone on its bus the block starts as a system with one master
        // reset with the bus brings it up. Behind the multiplexor every
        // input stays unknown through the first half of the reset.
        if (wiring_alone) begin
            // Running clocks and known inputs, then both resets
            test_mode  = 1'b0;
            scan_en    = 1'b0;
            scan_in    = 9'd0;
            rate_ready = 1'b0;
            idle_inputs;
            clocks_on  = 1'b1;
            #(ALONE_RESET_NS);
            core_rst_n   = 1'b0;
            fabric_rst_n = 1'b0;
            #(RESET_NS);
        end else begin
            // Power-up with every input and both clocks unknown
            #(POWER_UP_NS);
            clocks_on = 1'b1;

            // Both resets with the rate sink stopped
            core_rst_n   = 1'b0;
            fabric_rst_n = 1'b0;
            test_mode    = 1'b0;
            scan_en      = 1'b0;
            rate_ready   = 1'b0;
            #(RESET_NS / 2.0);
            idle_inputs;
            #(RESET_NS / 2.0);
        end
        core_rst_n   = 1'b1;
        fabric_rst_n = 1'b1;
        idle_check   = 1'b1;

        wait_open("power-up reset");
        idle_report;
        traffic_on = 1'b1;
        rate_hold  = 1'b0;
        traffic_phase("after power-up");

        reset_in_traffic(1'b1, 1'b0, "core reset");
        traffic_phase("after core reset");

        reset_in_traffic(1'b0, 1'b1, "fabric reset");
        traffic_phase("after fabric reset");

        reset_in_traffic(1'b1, 1'b1, "both resets");
        traffic_phase("after both resets");

        $display("FOURSTATE END %0d core samples, %0d fabric samples, %0d reads, %0d unknown, %0d traffic faults",
                 core_samples, fabric_samples, read_count, unknown_count, fault_count);
        if (unknown_count == 0 && fault_count == 0 && core_samples > 0 && fabric_samples > 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL");
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("FOURSTATE TIMEOUT at %0.3f ns", $realtime);
        $finish;
    end

endmodule
