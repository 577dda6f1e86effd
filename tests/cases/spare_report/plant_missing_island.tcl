# ------------------------------------------------------------------
# plant_missing_island.tcl    Placed design with one spare island removed
# ------------------------------------------------------------------

# Every cell of island i07 (channel 1) and its tie nets are removed, each
# released from dont_touch first. The spare report must find the island
# missing.
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]

set nets {}
foreach net [$block getNets] {
    if {[string match spare_i07_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_i07_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}
if {!$removed} {
    error "plant_missing_island: no cell of island i07"
}
puts "plant_missing_island: $removed cells of island i07 removed"

write_db $::env(PLANT_TO)
