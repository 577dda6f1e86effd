# ------------------------------------------------------------------
# spare_plan.tcl    Spare islands by region and their cell mix
# ------------------------------------------------------------------

# Cells of one island by master and count. A channel island holds enough
# for a small compare, a mux ahead of a register or a short counter, and
# neighbouring islands are combined for more. A strip island serves the
# pass-through bits: a gate or mux ahead of a rank flop, or a new flop.
set spare_mix [dict create]
dict set spare_mix channel {
    SDFHx1_ASAP7_75t_R  4
    INVx1_ASAP7_75t_R   3
    INVx2_ASAP7_75t_R   1
    BUFx2_ASAP7_75t_R   2
    NAND2x1_ASAP7_75t_R 4
    NOR2x1_ASAP7_75t_R  3
    AOI21x1_ASAP7_75t_R 2
    OAI21x1_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 2
    OAI22x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R  1
    XNOR2x1_ASAP7_75t_R 3
    AND4x1_ASAP7_75t_R  2
    OR4x1_ASAP7_75t_R   1
    TIEHIx1_ASAP7_75t_R 1
    TIELOx1_ASAP7_75t_R 1
}
dict set spare_mix strip {
    SDFHx1_ASAP7_75t_R  2
    INVx1_ASAP7_75t_R   2
    BUFx2_ASAP7_75t_R   1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  1
    AOI22x1_ASAP7_75t_R 2
    OAI22x1_ASAP7_75t_R 1
    XNOR2x1_ASAP7_75t_R 1
    AND4x1_ASAP7_75t_R  1
    TIEHIx1_ASAP7_75t_R 1
    TIELOx1_ASAP7_75t_R 1
}

# Islands across each region as fractions of its width, and their count
# up the core height
set spare_layout {
    west_strip {0.5}        4
    channel_1  {0.25 0.75}  6
    channel_2  {0.5}        6
    east_strip {0.5}        4
}

# Strips and channels between the macro columns, found as floorplan.tcl
# places them. A column is a stack of two or more macros at one x, so the
# two register files at the north end of channel 1 belong to no column.
proc spare_regions {block} {
    set core [$block getCoreArea]
    set stacks [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict lappend stacks [[$inst getBBox] xMin] $inst
        }
    }
    set columns {}
    foreach x [lsort -integer [dict keys $stacks]] {
        set members [dict get $stacks $x]
        if {[llength $members] < 2} {
            continue
        }
        set first [lindex $members 0]
        set halo  [[$first getHalo] xMin]
        lappend columns [list [expr {$x - $halo}] [expr {[[$first getBBox] xMax] + $halo}]]
    }
    if {[llength $columns] != 3} {
        error "spare_plan: [llength $columns] macro columns found, three expected"
    }
    lassign $columns west centre east
    return [dict create \
        west_strip [list [$core xMin] [lindex $west 0]] \
        channel_1  [list [lindex $west 1] [lindex $centre 0]] \
        channel_2  [list [lindex $centre 1] [lindex $east 0]] \
        east_strip [list [lindex $east 1] [$core xMax]]]
}

# Every island as label, region, kind, planned centre x and y (DBU)
proc spare_islands {block} {
    set core    [$block getCoreArea]
    set regions [spare_regions $block]
    set islands {}
    set index 0
    foreach {region fractions count} $::spare_layout {
        lassign [dict get $regions $region] left right
        set kind [expr {[string match *strip $region] ? "strip" : "channel"}]
        for {set step 0} {$step < $count} {incr step} {
            set y [expr {round([$core yMin] + ($step + 0.5) * [$core dy] / double($count))}]
            foreach fraction $fractions {
                set x [expr {round($left + $fraction * ($right - $left))}]
                lappend islands [list [format i%02d $index] $region $kind $x $y]
                incr index
            }
        }
    }
    return $islands
}

# Tie cells of the revision register, one for each bit, found by master
# and name. They are not spares. A trial on a netlist without them sets
# REVISION_TIE_PATTERN to pick eight other tie cells.
set revision_pattern {*g_revision_bit*u_tie*u_cell*}
if {[info exists ::env(REVISION_TIE_PATTERN)]} {
    set revision_pattern $::env(REVISION_TIE_PATTERN)
}
set revision_count 8

proc revision_ties {block} {
    set ties [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] && [string match $::revision_pattern $name]
                && ![string match spare_* $name]} {
            dict set ties $name $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $ties]] {dict get $ties $name}]
}
