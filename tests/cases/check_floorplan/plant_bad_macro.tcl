# ------------------------------------------------------------------
# plant_bad_macro.tcl    Placed design with one misplaced macro
# ------------------------------------------------------------------

# The records bank of column C is moved 3 um west over the placed cells of
# channel 1, 0.01 um off its pin tracks, and turned to R180. The floorplan
# check must reject it on orientation, column order, pin tracks and keep-out.
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[regexp {^u_engine[./]u_record_bank1[./]u_macro$} [string map {\\ ""} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation [expr {$x - 3 * $dbu}] [expr {$y + $dbu / 100}]
        puts "plant_bad_macro: moved and turned [$inst getName]"
    }
}

write_db $::env(PLANT_TO)
