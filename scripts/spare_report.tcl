# ------------------------------------------------------------------
# spare_report.tcl    Spare islands, their contents and their reach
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

# A spare is ready when its inputs hang on a tie cell of its own island,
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

proc spare_fault {inst label} {
    set master [[$inst getMaster] getName]
    set flop [string match SDF* $master]
    if {!$flop && ![$inst isDoNotTouch]} {
        return "not dont_touch"
    }
    if {[string match TIE* $master]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$flop && $pin eq "CLK"} {
                if {[$iterm getNet] eq "NULL"} {
                    return "CLK open"
                }
            } elseif {[tie_driver [$iterm getNet] $label] eq "" || ($flop && [tie_driver [$iterm getNet] $label] ne "lo")} {
                return "$pin not tied"
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return "$pin in use"
            }
        }
    }
    return ""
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
set incomplete {}
set planned [spare_islands $block]
set planned_labels {}
foreach island $planned {
    lassign $island label region kind
    lappend planned_labels $label
    set expected [dict get $spare_mix $kind]
    set found [dict create]
    set faults {}
    set insts [expr {[dict exists $members $label] ? [dict get $members $label] : {}}]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set base [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] ""]
        set fault [spare_fault $inst $label]
        if {$fault eq ""} {
            dict incr found $base
        } else {
            lappend faults "[plain_name $inst] $fault"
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
    set radius 0
    foreach inst $insts {
        lassign [centre $inst] x y
        set radius [expr {max($radius, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    lappend centres [list $label $centre_x $centre_y]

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
# Verdict
# ------------------------------------------------------------------

puts [format "spare_report: %d spare cells (%d flops) in %d islands, %.2f%% of %d placed logic cells" \
          $total $flops [llength $centres] [expr {100.0 * $total / max($logic, 1)}] $logic]
result [expr {[llength $incomplete] == 0 && [llength $unplanned] == 0}] islands \
    [expr {[llength $incomplete] || [llength $unplanned]
           ? "[llength $incomplete] of [llength $planned] incomplete: [lrange $incomplete 0 2] [expr {[llength $unplanned] ? "unplanned $unplanned" : ""}]"
           : "[llength $planned] of [llength $planned] complete"}]
lassign $farthest distance name x y
result [expr {[llength $centres] > 0 && [microns $distance] <= $distance_limit}] distance \
    [format "largest %.1f um against %.1f um, from %s at (%.1f, %.1f)" \
         [microns $distance] $distance_limit $name [microns $x] [microns $y]]

if {$failures} {
    puts "spare_report: FAIL, $failures checks missed"
    exit 1
}
puts "spare_report: PASS"
