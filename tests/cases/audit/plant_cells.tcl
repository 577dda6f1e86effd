# ------------------------------------------------------------------
# plant_cells.tcl    Netlist database with planted audit faults
# ------------------------------------------------------------------

set lib_dir $::env(LIB_DIR)
set out_dir $::env(AUDIT_CASE_DIR)

proc read_list {path} {
    set channel [open $path r]
    set items [split [string trim [read $channel]] "\n"]
    close $channel
    return $items
}

foreach lef [read_list $lib_dir/lef.txt] {
    read_lef $lef
}
foreach liberty [read_list $lib_dir/liberty_SS.txt] {
    read_liberty $liberty
}
read_verilog $::env(AUDIT_NETLIST)
link_design samtsel_ccr
write_db $out_dir/audit_clean.odb

# ------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set clock [[$block findBTerm core_clk] getNet]

# Low drive and more than the approved inputs
odb::dbInst_create $block [$db findMaster NAND3xp33_ASAP7_75t_R] planted_low_drive

# SLVT flop on the core clock
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_SL] planted_slvt_flop]
[$flop findITerm CLK] connect $clock

# Approved SLVT buffer, but on the core clock
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] planted_clock_buffer]
[$buffer findITerm A] connect $clock

write_db $out_dir/audit_planted.odb
