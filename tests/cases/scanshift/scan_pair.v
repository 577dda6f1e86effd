// ------------------------------------------------------------------
// scan_pair.v    Two stitched scan chains and a spare flop
// ------------------------------------------------------------------

module scan_pair (
    core_clk,
    fabric_clk,
    core_rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    data_in,
    data_out
);

    input        core_clk;
    input        fabric_clk;
    input        core_rst_n;
    input        scan_en;
    input        test_mode;
    input  [1:0] scan_in;
    output [1:0] scan_out;
    input  [3:0] data_in;
    output [1:0] data_out;

    wire       core_clk_buffered;
    wire       fabric_gated_clk;
    wire       fabric_enable;
    wire       tie_high;
    wire       reset_stage;
    wire       spare_tie_low;
    wire [3:0] core_qn;
    wire [3:1] core_si;
    wire [3:1] core_d;
    wire [2:0] fabric_qn;
    wire       fabric_si;
    wire [2:1] fabric_d;

    // Clocks
    BUFx4_ASAP7_75t_R u_core_clock_buffer (
        .A (core_clk),
        .Y (core_clk_buffered)
    );

    OR2x2_ASAP7_75t_R u_fabric_enable (
        .A (data_in[3]),
        .B (test_mode),
        .Y (fabric_enable)
    );

    ICGx1_ASAP7_75t_R u_fabric_gate (
        .CLK  (fabric_clk),
        .ENA  (fabric_enable),
        .SE   (scan_en),
        .GCLK (fabric_gated_clk)
    );

    // Chain 0 on core_clk, with a hold buffer and an inverter in its links
    SDFHx1_ASAP7_75t_R core_flop0 (
        .CLK (core_clk_buffered),
        .D   (data_in[0]),
        .SE  (scan_en),
        .SI  (scan_in[0]),
        .QN  (core_qn[0])
    );

    BUFx2_ASAP7_75t_R core_hold1 (
        .A (core_qn[0]),
        .Y (core_si[1])
    );

    NAND2x1_ASAP7_75t_R core_logic1 (
        .A (core_qn[0]),
        .B (data_in[1]),
        .Y (core_d[1])
    );

    SDFHx1_ASAP7_75t_R core_flop1 (
        .CLK (core_clk_buffered),
        .D   (core_d[1]),
        .SE  (scan_en),
        .SI  (core_si[1]),
        .QN  (core_qn[1])
    );

    XOR2x2_ASAP7_75t_R core_logic2 (
        .A (core_qn[1]),
        .B (core_qn[0]),
        .Y (core_d[2])
    );

    SDFHx2_ASAP7_75t_L core_flop2 (
        .CLK (core_clk),
        .D   (core_d[2]),
        .SE  (scan_en),
        .SI  (core_qn[1]),
        .QN  (core_qn[2])
    );

    INVx1_ASAP7_75t_R core_link3 (
        .A (core_qn[2]),
        .Y (core_si[3])
    );

    NOR2x1_ASAP7_75t_R core_logic3 (
        .A (core_qn[2]),
        .B (data_in[2]),
        .Y (core_d[3])
    );

    SDFHx1_ASAP7_75t_R core_flop3 (
        .CLK (core_clk_buffered),
        .D   (core_d[3]),
        .SE  (scan_en),
        .SI  (core_si[3]),
        .QN  (core_qn[3])
    );

    BUFx2_ASAP7_75t_R core_scan_out (
        .A (core_qn[3]),
        .Y (scan_out[0])
    );

    INVx1_ASAP7_75t_R core_data_out (
        .A (core_qn[3]),
        .Y (data_out[0])
    );

    // Chain 1 on fabric_clk behind a clock gate
    BUFx2_ASAP7_75t_R fabric_scan_in (
        .A (scan_in[1]),
        .Y (fabric_si)
    );

    SDFHx1_ASAP7_75t_R fabric_flop0 (
        .CLK (fabric_gated_clk),
        .D   (data_in[2]),
        .SE  (scan_en),
        .SI  (fabric_si),
        .QN  (fabric_qn[0])
    );

    INVx1_ASAP7_75t_R fabric_logic1 (
        .A (fabric_qn[0]),
        .Y (fabric_d[1])
    );

    SDFHx1_ASAP7_75t_R fabric_flop1 (
        .CLK (fabric_gated_clk),
        .D   (fabric_d[1]),
        .SE  (scan_en),
        .SI  (fabric_qn[0]),
        .QN  (fabric_qn[1])
    );

    AND2x2_ASAP7_75t_R fabric_logic2 (
        .A (fabric_qn[1]),
        .B (reset_stage),
        .Y (fabric_d[2])
    );

    SDFHx1_ASAP7_75t_R fabric_flop2 (
        .CLK (fabric_gated_clk),
        .D   (fabric_d[2]),
        .SE  (scan_en),
        .SI  (fabric_qn[1]),
        .QN  (scan_out[1])
    );

    BUFx2_ASAP7_75t_R fabric_data_out (
        .A (scan_out[1]),
        .Y (data_out[1])
    );

    // Spare flop, kept off the chains with D, SI and SE tied low
    TIELOx1_ASAP7_75t_R spare_i00_tielo (
        .L (spare_tie_low)
    );

    SDFHx1_ASAP7_75t_R spare_i00_sdfh_1 (
        .CLK (core_clk),
        .D   (spare_tie_low),
        .SE  (spare_tie_low),
        .SI  (spare_tie_low),
        .QN  ()
    );

    // Reset stage, kept off the chains
    TIEHIx1_ASAP7_75t_R u_tie_high (
        .H (tie_high)
    );

    DFFASRHQNx1_ASAP7_75t_R u_reset_stage (
        .CLK    (core_clk),
        .D      (tie_high),
        .RESETN (core_rst_n),
        .SETN   (tie_high),
        .QN     (reset_stage)
    );

endmodule
