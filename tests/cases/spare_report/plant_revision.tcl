# ------------------------------------------------------------------
# plant_revision.tcl    Placed design with two revision ties displaced
# ------------------------------------------------------------------

# The first revision tie moves 12 um north of its island and the second
# is removed, each released from dont_touch first. The spare report must
# fail on both and still find every island complete and no spare used.
source flow/spare_plan.tcl
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cells [revision_ties $block]
if {[llength $cells] < 2} {
    error "plant_revision: [llength $cells] revision ties match $revision_pattern"
}
lassign $cells moved removed

$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation $x [expr {$y + 12 * $dbu}]
puts "plant_revision: [$moved getName] moved 12 um north"

$removed setDoNotTouch 0
puts "plant_revision: [$removed getName] removed"
odb::dbInst_destroy $removed

write_db $::env(PLANT_TO)
