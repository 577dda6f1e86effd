# ------------------------------------------------------------------
# spare_report.tcl    Spare islands, their use and their reach
# ------------------------------------------------------------------

source flow/spare_plan.tcl

# Reach of the weakest x1 spare gate at SS, derived in the floorplan
# document (section Spare cells, reach)
set distance_limit 55.0
set free_radius    10.0

set failures 0

proc result {passed item detail} {
    if {$passed} {
        puts [format "spare_report: PASS  %-18s %s" $item $detail]
    } else {
        puts [format "spare_report: FAIL  %-18s %s" $item $detail]
        incr ::failures
    }
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Spare cells by island
# ------------------------------------------------------------------

set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(i[0-9]+)_} [plain_name $inst] -> label]} {
        dict lappend members $label $inst
    }
}

# A spare is left when its inputs hang on a tie cell of its own island,
# its output is open and a gate or tie is dont_touch. A flop takes D, SI
# and SE from the island's tie-low cell and its clock from a net.
proc tie_driver {net label} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set name [plain_name [$iterm getInst]]
            if {[regexp "^spare_${label}_tie(hi|lo)\$" $name -> level]} {
                return $level
            }
        }
    }
    return ""
}

proc driver_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

# State of one spare, left or used, with its faults and warnings.
# A spare is used once a pin other than a flop's clock is on a net other
# than its island's tie nets. The clock pins are on the tree from the
# start. A used spare may keep an input tied on purpose (a NAND2 with one
# input high is an inverter), so that only warns. An open input or a
# second driver on its output net is a fault.
proc spare_state {inst label} {
    set master [[$inst getMaster] getName]
    set flop [string match SDF* $master]
    set tie  [string match TIE* $master]

    # Pins by connection
    set signals {}
    set tied    {}
    set open    {}
    set output  ""
    set faults  {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$flop && $pin eq "CLK"} {
                if {$net eq "NULL"} {
                    lappend faults "CLK open"
                }
            } elseif {$net eq "NULL"} {
                lappend open $pin
            } elseif {[set level [tie_driver $net $label]] eq ""} {
                lappend signals $pin
            } else {
                lappend tied $pin $level
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && !$tie} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                set output "$pin drives [plain_name $net]"
                set drivers [driver_count $net]
                if {$drivers > 1} {
                    lappend faults "$pin on a net of $drivers drivers"
                }
            }
        }
    }

    # Used
    if {[llength $signals] || $output ne ""} {
        foreach pin $open {
            lappend faults "$pin open"
        }
        set warnings {}
        set still_tied {}
        foreach {pin level} $tied {
            if {!$flop || $pin eq "D"} {
                lappend still_tied "$pin tied [expr {$level eq "hi" ? "high" : "low"}]"
            }
        }
        if {$output eq ""} {
            lappend warnings "inputs on signal nets, output drives nothing"
        } elseif {[llength $still_tied]} {
            lappend warnings "$output with [join $still_tied {, }]"
        }
        return [list used $faults $warnings]
    }

    # Left
    if {!$flop && ![$inst isDoNotTouch]} {
        lappend faults "not dont_touch"
    }
    if {!$tie} {
        foreach pin $open {
            lappend faults "$pin not tied"
        }
        if {$flop} {
            foreach {pin level} $tied {
                if {$level ne "lo"} {
                    lappend faults "$pin not tied low"
                }
            }
        }
    }
    return [list left $faults {}]
}

# Pins of a spare and their nets
proc pin_nets {inst} {
    set pairs {}
    foreach iterm [$inst getITerms] {
        if {!([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            continue
        }
        set net [$iterm getNet]
        lappend pairs "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [plain_name $net]}]"
    }
    return [join [lsort $pairs] " "]
}

set regions [spare_regions $block]
proc region_of {x} {
    dict for {region span} $::regions {
        lassign $span left right
        if {$x >= $left && $x <= $right} {
            return $region
        }
    }
    return "other"
}

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# Fill cells count as free, since a change may take their place
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
}

proc free_sites {x y radius} {
    set count 0
    foreach row $::rows {
        lassign $row row_y left right
        if {abs($row_y - $y) > $radius} {
            continue
        }
        set low  [expr {max($left, $x - $radius)}]
        set high [expr {min($right, $x + $radius)}]
        if {$high <= $low} {
            continue
        }
        set free [expr {$high - $low}]
        if {[dict exists $::occupied $row_y]} {
            foreach interval [dict get $::occupied $row_y] {
                lassign $interval a b
                set overlap [expr {min($b, $high) - max($a, $low)}]
                if {$overlap > 0} {
                    set free [expr {$free - $overlap}]
                }
            }
        }
        incr count [expr {max(0, $free / $::site_width)}]
    }
    return $count
}

# ------------------------------------------------------------------
# Island table
# ------------------------------------------------------------------

set short_names {SDFHx1 sdfh INVx1 inv INVx2 inv2 BUFx2 buf NAND2x1 nand2 NOR2x1 nor2 AOI21x1 aoi21
                 OAI21x1 oai21 AOI22x1 aoi22 OAI22x1 oai22 XOR2x1 xor2 XNOR2x1 xnor2 AND4x1 and4 OR4x1 or4
                 TIEHIx1 tiehi TIELOx1 tielo}
set columns [dict values $short_names]

set header [format "%-6s %-11s %8s %8s %6s" island region x_um y_um radius]
foreach column $columns {
    append header [format " %5s" $column]
}
append header [format " %6s  %s" free status]
puts "spare_report: islands, free sites within $free_radius um of each centre in x and y"
puts "spare_report: $header"

set centres {}
set island_centres [dict create]
set incomplete {}
set left_counts [dict create]
set used_spares {}
set used_faults {}
set warnings    {}
set planned [spare_islands $block]
set planned_labels {}
foreach island $planned {
    lassign $island label region kind
    lappend planned_labels $label
    set expected [dict get $spare_mix $kind]
    set found [dict create]
    set left  [dict create]
    set faults {}
    set insts [expr {[dict exists $members $label] ? [dict get $members $label] : {}}]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set base [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] ""]
        lassign [spare_state $inst $label] state inst_faults inst_warnings
        set name [plain_name $inst]
        if {$state eq "used"} {
            dict incr found $base
            lappend used_spares [list $name $label $base [pin_nets $inst]]
            foreach fault $inst_faults {
                lappend used_faults "$name $fault"
            }
            foreach warning $inst_warnings {
                lappend warnings [list $name $warning]
            }
        } elseif {[llength $inst_faults]} {
            lappend faults "$name [join $inst_faults {, }]"
        } else {
            dict incr found $base
            dict incr left $base
        }
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }

    set missing {}
    foreach {name count} $expected {
        set base [regsub {_ASAP7_75t_R$} $name ""]
        set have [expr {[dict exists $found $base] ? [dict get $found $base] : 0}]
        if {$have < $count} {
            lappend missing "$base [expr {$count - $have}]"
        }
    }

    dict set left_counts $label $left

    if {![llength $insts]} {
        set row [format "%-6s %-11s %8s %8s %6s" $label $region - - -]
        foreach column $columns {
            append row [format " %5s" -]
        }
        puts "spare_report: $row  missing"
        lappend incomplete "$label missing"
        continue
    }

    set centre_x [expr {round($sum_x / [llength $insts])}]
    set centre_y [expr {round($sum_y / [llength $insts])}]
    dict set island_centres $label [list $centre_x $centre_y]
    set radius 0
    foreach inst $insts {
        lassign [centre $inst] x y
        set radius [expr {max($radius, abs($x - $centre_x) + abs($y - $centre_y))}]
    }

    # Only an island with a gate or flop left serves a later change
    set usable 0
    dict for {base count} $left {
        if {![string match TIE* $base]} {
            incr usable $count
        }
    }
    if {$usable} {
        lappend centres [list $label $centre_x $centre_y]
    }

    set row [format "%-6s %-11s %8.2f %8.2f %6.2f" $label [region_of $centre_x] \
                 [microns $centre_x] [microns $centre_y] [microns $radius]]
    foreach {base column} $short_names {
        append row [format " %5d" [expr {[dict exists $found $base] ? [dict get $found $base] : 0}]]
    }
    set status [expr {[llength $missing] || [llength $faults] ? "incomplete" : "complete"}]
    append row [format " %6d  %s" [free_sites $centre_x $centre_y [expr {round($free_radius * $dbu)}]] $status]
    puts "spare_report: $row"
    if {$status ne "complete"} {
        lappend incomplete "$label short of [join $missing {, }] [lrange $faults 0 1]"
    }
}

set unplanned [lsort [lmap label [dict keys $members] {
    if {$label in $planned_labels} continue
    set label
}]]

set total 0
set flops 0
dict for {label insts} $members {
    incr total [llength $insts]
    foreach inst $insts {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
}

# ------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------

puts "spare_report: used spares, [llength $used_spares]"
if {[llength $used_spares]} {
    puts [format "spare_report: %-22s %-6s %-8s %s" spare island master nets]
}
foreach spare $used_spares {
    lassign $spare name label base nets
    puts [format "spare_report: %-22s %-6s %-8s %s" $name $label $base $nets]
}
foreach warning $warnings {
    lassign $warning name detail
    puts [format "spare_report: WARN  %-18s %s" $name $detail]
}

# ------------------------------------------------------------------
# Spares left
# ------------------------------------------------------------------

set header [format "%-6s" island]
foreach column $columns {
    append header [format " %5s" $column]
}
append header [format " %5s %5s" left used]
puts "spare_report: spares left by island and type"
puts "spare_report: $header"

set used_by_type [dict create]
foreach spare $used_spares {
    dict incr used_by_type [lindex $spare 2]
}
set used_by_island [dict create]
foreach spare $used_spares {
    dict incr used_by_island [lindex $spare 1]
}

set left_by_type [dict create]
set left_total 0
foreach label $planned_labels {
    set left [dict get $left_counts $label]
    set row [format "%-6s" $label]
    set sum 0
    foreach {base column} $short_names {
        set count [expr {[dict exists $left $base] ? [dict get $left $base] : 0}]
        append row [format " %5d" $count]
        dict incr left_by_type $base $count
        incr sum $count
    }
    set used [expr {[dict exists $used_by_island $label] ? [dict get $used_by_island $label] : 0}]
    append row [format " %5d %5d" $sum $used]
    puts "spare_report: $row"
    incr left_total $sum
}

set header [format "%-6s" state]
foreach column $columns {
    append header [format " %5s" $column]
}
append header [format " %5s" all]
puts "spare_report: spares by type"
puts "spare_report: $header"
foreach {state counts} [list used $used_by_type left $left_by_type] {
    set row [format "%-6s" $state]
    set sum 0
    foreach {base column} $short_names {
        set count [expr {[dict exists $counts $base] ? [dict get $counts $base] : 0}]
        append row [format " %5d" $count]
        incr sum $count
    }
    append row [format " %5d" $sum]
    puts "spare_report: $row"
}

# ------------------------------------------------------------------
# Distance to the nearest island
# ------------------------------------------------------------------

# Placed logic cells: no macro, tap, fill, tie or spare
set logic 0
set farthest {0 "" 0 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master getType] ne "CORE" || [string match TIE* [$master getName]]
            || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match spare_* [plain_name $inst]]} {
        continue
    }
    incr logic
    lassign [centre $inst] x y
    set nearest ""
    foreach island $centres {
        lassign $island label island_x island_y
        set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne "" && $nearest > [lindex $farthest 0]} {
        set farthest [list $nearest [plain_name $inst] $x $y]
    }
}

# ------------------------------------------------------------------
# Revision ties
# ------------------------------------------------------------------

# Each revision tie stands within 10 um of its island's centre, so that a
# later revision can move the bit's net to the island's spare tie of the
# other value with a short M2 to M3 wire
set revision_limit 10.0

# Layers of a net's routing, from its wire
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return unrouted
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        lappend layers [[$decoder getLayer] getName]
    }
    return [join [lsort -dictionary -unique $layers] ,]
}

# Layer of an output pin and the number of its preferred access points
proc pin_access {iterm} {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return "[join [lsort -unique $layers] ,]/[llength [$iterm getPrefAccessPoints]]"
}

set revision_cells [revision_ties $block]
set revision_faults {}
set revision_largest 0.0
puts "spare_report: revision ties matching $revision_pattern, [llength $revision_cells] found"
puts [format "spare_report: %-44s %-6s %-6s %8s %-18s %8s %-10s %-12s %s" \
          cell value island distance other_tie distance pin/access net_layers net]
foreach inst $revision_cells {
    set name  [plain_name $inst]
    set value [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "high" : "low"}]
    lassign [centre $inst] x y

    set island ""
    dict for {label centre} $island_centres {
        lassign $centre island_x island_y
        set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
        if {$island eq "" || $distance < $nearest} {
            set island  $label
            set nearest $distance
        }
    }
    if {$island eq ""} {
        lappend revision_faults "$name no island"
        continue
    }
    set nearest [microns $nearest]
    set revision_largest [expr {max($revision_largest, $nearest)}]
    if {$nearest > $revision_limit} {
        lappend revision_faults [format "%s %.1f um from %s" $name $nearest $island]
    }

    set other_name [expr {$value eq "high" ? "spare_${island}_tielo" : "spare_${island}_tiehi"}]
    set other [$block findInst $other_name]
    if {$other eq "NULL"} {
        lappend revision_faults "$name without $other_name"
        set other_distance -
    } else {
        lassign [centre $other] other_x other_y
        set other_distance [format %.2f [microns [expr {abs($x - $other_x) + abs($y - $other_y)}]]]
    }

    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    set net_name [expr {$net eq "NULL" ? "-" : "[plain_name $net] ([expr {[llength [$net getITerms]] - 1}] loads)"}]
    set layers   [expr {$net eq "NULL" ? "-" : [wire_layers $net]}]
    puts [format "spare_report: %-44s %-6s %-6s %8.2f %-18s %8s %-10s %-12s %s" \
              $name $value $island $nearest $other_name $other_distance [pin_access $output] $layers $net_name]
}
if {[llength $revision_cells] != $revision_count} {
    lappend revision_faults "[llength $revision_cells] of $revision_count found"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

puts [format "spare_report: %d spare cells (%d flops) in %d islands, %.2f%% of %d placed logic cells" \
          $total $flops [dict size $members] [expr {100.0 * $total / max($logic, 1)}] $logic]
puts [format "spare_report: %d spares used, %d left, %d islands with a gate or flop left" \
          [llength $used_spares] $left_total [llength $centres]]
result [expr {[llength $incomplete] == 0 && [llength $unplanned] == 0}] islands \
    [expr {[llength $incomplete] || [llength $unplanned]
           ? "[llength $incomplete] of [llength $planned] incomplete: [lrange $incomplete 0 2] [expr {[llength $unplanned] ? "unplanned $unplanned" : ""}]"
           : "[llength $planned] of [llength $planned] complete"}]
result [expr {[llength $used_faults] == 0}] used \
    [expr {[llength $used_faults]
           ? "[llength $used_faults] faults in [llength $used_spares] used spares: [join [lrange $used_faults 0 3] {, }]"
           : "[llength $used_spares] used, none with an input open or a second driver"}]
lassign $farthest distance name x y
result [expr {[llength $centres] > 0 && [microns $distance] <= $distance_limit}] distance \
    [format "largest %.1f um against %.1f um, from %s at (%.1f, %.1f)" \
         [microns $distance] $distance_limit $name [microns $x] [microns $y]]

result [expr {[llength $revision_faults] == 0}] revision \
    [expr {[llength $revision_faults]
           ? "[llength $revision_faults] faults: [join [lrange $revision_faults 0 3] {, }]"
           : [format "%d of %d found, largest %.1f um from an island against %.1f um" \
                  [llength $revision_cells] $revision_count $revision_largest $revision_limit]}]

if {$failures} {
    puts "spare_report: FAIL, $failures checks missed"
    exit 1
}
puts "spare_report: PASS"
