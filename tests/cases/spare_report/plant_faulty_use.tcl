# ------------------------------------------------------------------
# plant_faulty_use.tcl    Placed design with two faulty spare uses
# ------------------------------------------------------------------

# Three spares of island i07 are put in use, each released from
# dont_touch first, as are the tie nets they leave. The XNOR2 drives a
# new net into the inverter but has input A open. The NAND2 drives the
# net of input port evt_valid, a second driver. The spare report must
# fail on both and still find every island complete.
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]

proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

set xnor     [$block findInst spare_i07_xnor2_1]
set inverter [$block findInst spare_i07_inv_1]
set nand     [$block findInst spare_i07_nand2_1]
set port     [$block findBTerm evt_valid]
if {$xnor eq "NULL" || $inverter eq "NULL" || $nand eq "NULL" || $port eq "NULL"} {
    error "plant_faulty_use: a spare of island i07 or port evt_valid not found"
}
foreach inst [list $xnor $inverter $nand] {
    release $inst
}

# Input open
set compare [odb::dbNet_create $block plant_compare]
[$xnor findITerm A] disconnect
[$xnor findITerm Y] connect $compare
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $compare

# Second driver
[$nand findITerm Y] connect [$port getNet]

puts "plant_faulty_use: spare_i07_xnor2_1 A open, spare_i07_nand2_1 Y on [[$port getNet] getName]"

write_db $::env(PLANT_TO)
