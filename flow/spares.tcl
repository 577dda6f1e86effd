# ------------------------------------------------------------------
# spares.tcl    Spare-cell islands for metal-only changes
# ------------------------------------------------------------------

source flow/openroad_setup.tcl
load_design $::env(RESULTS_DIR)/3_1_place_gp.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# ------------------------------------------------------------------
# Island plan
# ------------------------------------------------------------------

source flow/spare_plan.tcl

# Search window around an island's centre. A strip is narrow and full of
# locked rank flops, so its islands search further up and down.
set window [dict create channel [to_dbu 8.0] strip [to_dbu 20.0]]

set regions [spare_regions $block]
set islands [spare_islands $block]

# ------------------------------------------------------------------
# Occupied sites
# ------------------------------------------------------------------

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]

set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

# Fixed cells (taps, rank flops, port buffers, corridor repeaters) and
# every blockage, soft ones too, since those keep macro pin wiring free
set occupied [dict create]
proc occupy {y low high} {
    dict lappend ::occupied $y [list $low $high]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        occupy $y [$box xMin] [$box xMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y $row_ys {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            occupy $y [$box xMin] [$box xMax]
        }
    }
}

# Free stretches of [low, high) on row y
proc free_stretches {y low high} {
    set taken {}
    if {[dict exists $::occupied $y]} {
        set taken [lsort -integer -index 0 [dict get $::occupied $y]]
    }
    set stretches {}
    set start $low
    foreach interval $taken {
        lassign $interval a b
        if {$b <= $start || $a >= $high} {
            continue
        }
        if {$a > $start} {
            lappend stretches [list $start $a]
        }
        set start [expr {max($start, $b)}]
    }
    if {$start < $high} {
        lappend stretches [list $start $high]
    }
    return $stretches
}

# Free legal site nearest the centre (x, y) for a cell of the given
# width, within the window and the region. Returns x, y and orientation.
proc nearest_site {width centre_x centre_y reach left right} {
    set best {}
    foreach y $::row_ys {
        set dy [expr {abs($y + $::row_height / 2 - $centre_y)}]
        if {$dy > $reach || ([llength $best] && $dy >= [lindex $best 0])} {
            continue
        }
        foreach segment [dict get $::rows $y] {
            lassign $segment row_left row_right orientation
            set low  [expr {max($row_left, $left, $centre_x - $reach)}]
            set high [expr {min($row_right, $right, $centre_x + $reach)}]
            foreach stretch [free_stretches $y $low $high] {
                lassign $stretch a b
                set first [expr {$row_left + (($a - $row_left + $::site_width - 1) / $::site_width) * $::site_width}]
                set last  [expr {$row_left + (($b - $width - $row_left) / $::site_width) * $::site_width}]
                if {$last < $first} {
                    continue
                }
                set wanted [expr {$centre_x - $width / 2}]
                set x [expr {$row_left + round(double($wanted - $row_left) / $::site_width) * $::site_width}]
                set x [expr {min(max($x, $first), $last)}]
                set cost [expr {abs($x + $width / 2 - $centre_x) + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $orientation]
                }
            }
        }
    }
    if {![llength $best]} {
        error "spares: no free site for a cell of width $width near ($centre_x, $centre_y)"
    }
    return [lrange $best 1 end]
}

# ------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------

# Spare inputs are tied to the level that turns off the series stack of
# the first stage, for the least leakage: high on NOR, OR and OAI gates,
# low on the rest. Flops get D, SI and SE low.
proc tie_level {master} {
    return [expr {[regexp {^(NOR|OR|OAI)} $master] ? "high" : "low"}]
}

proc kind_name {master} {
    set base [string tolower [regsub {_ASAP7_75t_R$} $master ""]]
    return [regsub {x1$} $base ""]
}

set clock_net [[$block findBTerm core_clk] getNet]
set tie_masters [dict create high [$db findMaster TIEHIx1_ASAP7_75t_R] low [$db findMaster TIELOx1_ASAP7_75t_R]]
set tie_pins    [dict create high H low L]

set before [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        dict set before [$inst getName] [$inst getLocation]
    }
}

set counts       [dict create]
set island_cells [dict create]
set held_cells   {}
set held_nets    {}
foreach island $islands {
    lassign $island label region kind centre_x centre_y
    lassign [dict get $regions $region] left right
    set reach [dict get $window $kind]

    # Tie cells
    set members {}
    set tie_nets [dict create]
    foreach level {high low} {
        set suffix [expr {$level eq "high" ? "tiehi" : "tielo"}]
        set tie [odb::dbInst_create $block [dict get $tie_masters $level] spare_${label}_$suffix]
        set net [odb::dbNet_create $block spare_${label}_tie_$level]
        [$tie findITerm [dict get $tie_pins $level]] connect $net
        dict set tie_nets $level $net
        lappend members $tie
    }

    # Gates and flops, inputs tied
    foreach {name count} [dict get $spare_mix $kind] {
        if {[string match TIE* $name]} {
            continue
        }
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        for {set copy 1} {$copy <= $count} {incr copy} {
            set inst [odb::dbInst_create $block $master spare_${label}_[kind_name $name]_$copy]
            if {[string match SDF* $name]} {
                [$inst findITerm CLK] connect $clock_net
                foreach pin {D SI SE} {
                    [$inst findITerm $pin] connect [dict get $tie_nets low]
                }
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect [dict get $tie_nets [tie_level $name]]
                    }
                }
            }
            lappend members $inst
        }
    }

    # Sites, widest cells nearest the centre
    set members [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $members]
    foreach inst $members {
        set master [$inst getMaster]
        set width  [$master getWidth]
        lassign [nearest_site $width $centre_x $centre_y $reach $left $right] x y orientation
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        occupy $y $x [expr {$x + $width}]
        if {![string match SDF* [$master getName]]} {
            lappend held_cells $inst
        }
        dict incr counts [$master getName]
    }
    lappend held_nets {*}[dict values $tie_nets]
    dict set island_cells $label $members
}

# ------------------------------------------------------------------
# Revision ties
# ------------------------------------------------------------------

# Each bit of the revision register has its own tie cell. They stand
# beside the island nearest the centre of their loads, so that a later
# revision in the metal layers moves a bit's net to that island's tie
# of the other value.
set revision_cells [revision_ties $block]
if {[llength $revision_cells] != $revision_count} {
    error "spares: [llength $revision_cells] revision tie cells match $revision_pattern, $revision_count expected"
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the loads
set load_x 0.0
set load_y 0.0
set loads  0
foreach inst $revision_cells {
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        error "spares: revision tie cell [$inst getName] drives no net"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [cell_centre [$iterm getInst]] x y
            set load_x [expr {$load_x + $x}]
            set load_y [expr {$load_y + $y}]
            incr loads
        }
    }
}
if {$loads == 0} {
    error "spares: the revision tie cells drive no load"
}
set load_x [expr {round($load_x / $loads)}]
set load_y [expr {round($load_y / $loads)}]

# Nearest island, by the centre of its placed cells
set revision_island {}
foreach island $islands {
    lassign $island label region kind
    set sum_x 0
    set sum_y 0
    set cells [dict get $island_cells $label]
    foreach inst $cells {
        lassign [cell_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    set distance [expr {abs($centre_x - $load_x) + abs($centre_y - $load_y)}]
    if {![llength $revision_island] || $distance < [lindex $revision_island 0]} {
        set revision_island [list $distance $label $region $kind $centre_x $centre_y]
    }
}
lassign $revision_island distance label region kind centre_x centre_y
lassign [dict get $regions $region] left right
puts [format "spares: revision ties beside island %s, %.1f um from the centre of their %d loads at (%.1f, %.1f)" \
          $label [expr {$distance / double($dbu)}] $loads [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]]

# Free sites next to the island's cells
foreach inst $revision_cells {
    set width [[$inst getMaster] getWidth]
    lassign [nearest_site $width $centre_x $centre_y [dict get $window $kind] $left $right] x y orientation
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    occupy $y $x [expr {$x + $width}]
    lappend held_cells $inst
    dict unset before [$inst getName]
    lassign [cell_centre $inst] x y
    puts [format "spares:   %-44s %-20s (%.2f, %.2f), %.2f um from the island centre" \
              [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
              [expr {$y / double($dbu)}] [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]]
}

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# The islands stand FIRM, so the legalizer moves the cells under them
detailed_placement
check_placement -verbose
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Spare gates, ties, tie nets and revision ties are dont_touch, flops are
# not: a dont_touch flop cannot join the clock tree (ODB-0370). The supply
# connection skips dont_touch cells, so it comes first.
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

set moved 0
set displacement 0.0
set largest 0.0
dict for {name location} $before {
    set inst [$block findInst $name]
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$distance > 0} {
        incr moved
        set displacement [expr {$displacement + $distance}]
        set largest [expr {max($largest, $distance)}]
    }
}

write_db $::env(RESULTS_DIR)/3_2_spares.odb

set gates 0
set flops 0
set ties  0
dict for {name count} $counts {
    if {[string match SDF* $name]} {
        incr flops $count
    } elseif {[string match TIE* $name]} {
        incr ties $count
    } else {
        incr gates $count
    }
}
puts [format "spares: %d islands, %d cells (%d gates, %d flops, %d ties), %d cells moved, %.1f um in all, largest %.2f um" \
          [llength $islands] [expr {$gates + $flops + $ties}] $gates $flops $ties $moved $displacement $largest]
