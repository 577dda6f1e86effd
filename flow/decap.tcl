# ------------------------------------------------------------------
# decap.tcl    Decoupling cells ahead of detailed routing
# ------------------------------------------------------------------

source flow/openroad_setup.tcl
load_design $::env(RESULTS_DIR)/5_grt.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------
# Cells and reach
# ------------------------------------------------------------------

# The kit's decap cells have a layout and LEF but no Liberty, so they are
# placed by their LEF alone and carry no timing or capacitance model.
set decap_cells {}
foreach size {10 6 4 2 1} {
    set master [$db findMaster DECAPx${size}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "decap: DECAPx${size}_ASAP7_75t_R is not in the libraries"
    }
    lappend decap_cells $master
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Reach beyond a cell's own edges, in sites and rows
set cell_reach_sites  20
set cell_reach_rows   1
set macro_reach_sites 56

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# Sites taken by any cell, by row height, as site column intervals
set taken [dict create]
proc take {y first last} {
    dict lappend ::taken $y [list $first $last]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        take $y [expr {[$box xMin] / $site_width}] [expr {([$box xMax] + $site_width - 1) / $site_width - 1}]
    }
}

# Placement blockages and macro halos are never used, hard or soft.
set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    lappend keepouts [odb::new_Rect [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach keepout $keepouts {
    set first [expr {[$keepout xMin] / $site_width}]
    set last  [expr {([$keepout xMax] + $site_width - 1) / $site_width - 1}]
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y + $row_height > [$keepout yMin] && $y < [$keepout yMax]} {
            take $y $first $last
        }
    }
}

# Row segments by height, each as first and last site column and orientation
set segments [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set first [expr {$x / $site_width}]
    dict lappend segments $y [list $first [expr {$first + [$row getSiteCount] - 1}] [$row getOrient]]
}

# Free runs of sites within one row segment between two columns
proc free_runs {y first last} {
    set runs {}
    if {![dict exists $::segments $y]} {
        return $runs
    }
    set busy [lsort -integer -index 0 [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
    foreach segment [dict get $::segments $y] {
        lassign $segment segment_first segment_last orient
        set low  [expr {max($first, $segment_first)}]
        set high [expr {min($last, $segment_last)}]
        set next $low
        foreach interval $busy {
            lassign $interval busy_first busy_last
            if {$busy_last < $next || $busy_first > $high} {
                continue
            }
            if {$busy_first > $next} {
                lappend runs [list $next [expr {$busy_first - 1}] $orient]
            }
            set next [expr {max($next, $busy_last + 1)}]
        }
        if {$next <= $high} {
            lappend runs [list $next $high $orient]
        }
    }
    return $runs
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each free run is filled from its west end with the widest cells that fit.
# A run narrower than the smallest cell is left to the filler.
set placed [dict create]
set area   [dict create]
proc fill_runs {region y first last} {
    foreach run [free_runs $y $first $last] {
        lassign $run column last_column orient
        foreach master $::decap_cells {
            set width [expr {[$master getWidth] / $::site_width}]
            while {$column + $width - 1 <= $last_column} {
                set name decap_${region}_[dict get $::placed $region]
                set inst [odb::dbInst_create $::block $master $name]
                $inst setOrient $orient
                $inst setLocation [expr {$column * $::site_width}] $y
                $inst setPlacementStatus FIRM
                take $y $column [expr {$column + $width - 1}]
                dict incr ::placed $region
                dict set ::area $region [expr {[dict get $::area $region] \
                    + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
                incr column $width
            }
        }
    }
}

# Sites within reach of one cell, in its own row and the rows beside it
proc fill_around {region inst} {
    set box   [$inst getBBox]
    set first [expr {[$box xMin] / $::site_width - $::cell_reach_sites}]
    set last  [expr {[$box xMax] / $::site_width - 1 + $::cell_reach_sites}]
    set low   [expr {[$box yMin] - $::cell_reach_rows * $::row_height}]
    set high  [expr {[$box yMax] + $::cell_reach_rows * $::row_height}]
    for {set y $low} {$y < $high} {incr y $::row_height} {
        fill_runs $region $y $first $last
    }
}

foreach region {clock rank macro} {
    dict set placed $region 0
    dict set area $region 0.0
}

# ------------------------------------------------------------------
# Clock tree and clock gates
# ------------------------------------------------------------------

# Every buffer, inverter and clock gate that drives a clock net
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            dict set clock_cells [$inst getName] $inst
        }
    }
}
dict for {name inst} $clock_cells {
    fill_around clock $inst
}

# ------------------------------------------------------------------
# Pass-through ranks
# ------------------------------------------------------------------

# The rank flops are the locked flops of the edge strips.
proc clocked {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set rank_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "LOCKED" || [$master getType] ne "CORE" || ![clocked $master]} {
        continue
    }
    fill_around rank $inst
    incr rank_flops
}

# ------------------------------------------------------------------
# Macro supply pins
# ------------------------------------------------------------------

# The macros' VDD and VSS pins are M4 stripes across their full width, so
# they end on both long edges. Decap goes on the edge that carries the
# signal pins, beside the cells that switch with the macro's buses. The
# other edges of the outer columns face the pass-through strips.
foreach inst $macros {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set pin_x 0
    set pins  0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        incr pin_x $x
        incr pins
    }
    if {$pins == 0} {
        error "decap: [$inst getName] has no connected signal pins"
    }
    if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
        set last  [expr {([$box xMin] - [$halo xMin]) / $site_width - 1}]
        set first [expr {$last - $macro_reach_sites + 1}]
    } else {
        set first [expr {([$box xMax] + [$halo xMax] + $site_width - 1) / $site_width}]
        set last  [expr {$first + $macro_reach_sites - 1}]
    }
    set low  [expr {([$box yMin] - [$halo yMin]) / $row_height * $row_height}]
    set high [expr {[$box yMax] + [$halo yMax]}]
    for {set y $low} {$y < $high} {incr y $row_height} {
        fill_runs macro $y $first $last
    }
}

# ------------------------------------------------------------------
# Supplies and checks
# ------------------------------------------------------------------

connect_supplies
check_placement -verbose

# No decap may stand in a halo or a placement blockage.
set inside 0
foreach inst [$block getInsts] {
    if {![string match decap_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
            [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
            incr inside
        }
    }
}
if {$inside} {
    error "decap: $inside decap cells inside a macro halo or a placement blockage"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set titles {clock "Clock tree and gates" rank "Pass-through ranks" macro "Macro supply pins"}
set lines {}
lappend lines "Decap cells (DECAPx1 to x10, RVT) placed ahead of detailed routing"
lappend lines "Reach: $cell_reach_sites sites and $cell_reach_rows row beside each clock cell and rank flop,\
    $macro_reach_sites sites from each macro halo on its pin edge"
lappend lines "Anchors: [dict size $clock_cells] clock cells, $rank_flops rank flops, [llength $macros] macros"
lappend lines ""
lappend lines [format "%-24s %8s %12s" Region Cells "Area (um2)"]
set total_count 0
set total_area  0.0
dict for {region title} $titles {
    lappend lines [format "%-24s %8d %12.2f" $title [dict get $placed $region] [dict get $area $region]]
    incr total_count [dict get $placed $region]
    set total_area [expr {$total_area + [dict get $area $region]}]
}
lappend lines [format "%-24s %8d %12.2f" Total $total_count $total_area]
lappend lines ""
lappend lines "Not analysed: decap capacitance (the kit has no Liberty or capacitance for these cells)\
    and dynamic supply drop (OpenROAD's analyze_power_grid is static)."
set channel [open $reports/5_decap.txt w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
    puts "decap: $line"
}

write_db $::env(RESULTS_DIR)/5_decap.odb
