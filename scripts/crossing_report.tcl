# ------------------------------------------------------------------
# crossing_report.tcl    Nets across column C, by crossing place
# ------------------------------------------------------------------

# Reads the routing guides of a database after global routing. A net
# crosses column C where one of its guides on a horizontal layer spans
# the column's middle line. The corridor nets are counted apart, since
# the global-route stage gives them straight guides of their own.
set library_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]

proc read_list {path} {
    set channel [open $path r]
    set items [split [string trim [read $channel]] "\n"]
    close $channel
    return $items
}

define_corners SS
foreach liberty [read_list $library_dir/liberty_SS.txt] {
    read_liberty -corner SS $liberty
}
read_db $::env(CROSSING_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Column C and its gaps
# ------------------------------------------------------------------

# The macros stand in three columns, stacks of macros with one x origin.
# The register files stand alone. Column C is the middle column by x.
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
}
set column_keys [lsort -integer [lmap {x insts} $columns {
    if {[llength $insts] < 2} continue
    set x
}]]
if {[llength $column_keys] != 3} {
    puts "crossing_report: FAIL, [llength $column_keys] macro columns found, not 3"
    exit 1
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [dict get $columns [lindex $column_keys 1]]]
set column_low  [[[lindex $macros 0] getBBox] xMin]
set column_high [[[lindex $macros 0] getBBox] xMax]
set middle      [expr {($column_low + $column_high) / 2}]

# Places along the column from south to north: the south end, each macro
# and each gap between two macros, and the north end. The ends reach the
# die's edges.
set die    [$block getDieArea]
set places {}
set bottom [$die yMin]
foreach inst $macros {
    set box  [$inst getBBox]
    set name [regsub {\.u_macro$} [$inst getName] {}]
    if {[llength $places] == 0} {
        lappend places [list "south end" $bottom [$box yMin]]
    } else {
        lappend places [list "gap $previous / $name" $bottom [$box yMin]]
    }
    lappend places [list "over $name" [$box yMin] [$box yMax]]
    set bottom   [$box yMax]
    set previous $name
}
lappend places [list "north end" $bottom [$die yMax]]

proc place_of {y} {
    foreach place $::places {
        lassign $place name low high
        if {$y >= $low && $y < $high} {
            return $name
        }
    }
    return "north end"
}

# ------------------------------------------------------------------
# Crossings of every net
# ------------------------------------------------------------------

set corridor [dict create]
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![string match spare_* [$net getName]]} {
        dict set corridor [$net getName] 1
    }
}

# Guide length counts each box's long side less one tile, as the router
# counts a segment between tile centres. Via boxes count nothing.
set tile [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]

set crossers [dict create]
set by_place [dict create]
set corridor_crossers 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set west 0
    set east 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        lappend xs $x
        lappend ys $y
        if {$x < $column_low} {
            incr west
        } elseif {$x > $column_high} {
            incr east
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend xs $x
        lappend ys $y
        if {$x < $column_low} {
            incr west
        } elseif {$x > $column_high} {
            incr east
        }
    }
    if {$west == 0 || $east == 0} {
        continue
    }
    if {[dict exists $corridor [$net getName]]} {
        incr corridor_crossers
        continue
    }
    set length 0
    set crossings {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set long [expr {max([$box dx], [$box dy]) - $tile}]
        if {[$guide getLayer] eq [$guide getViaLayer] && $long > 0} {
            incr length $long
        }
        if {[[$guide getLayer] getDirection] eq "HORIZONTAL" && [$box xMin] < $middle && [$box xMax] > $middle} {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict set crossings [place_of $y] [list [$guide getLayer] $y]
        }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    dict set crossers [$net getName] [list $net $crossings $length $span $ys]
    if {[dict size $crossings] == 0} {
        dict lappend by_place "no guide across" [$net getName]
    }
    foreach place [dict keys $crossings] {
        dict lappend by_place $place [$net getName]
    }
}

# ------------------------------------------------------------------
# Reset nets
# ------------------------------------------------------------------

# Every net in the fanout of the reset ports through any timing arc,
# in both modes, which test_mode would otherwise cut
set reset_nets [dict create]
foreach port {core_rst_n fabric_rst_n} {
    foreach pin [get_fanout -from [get_ports $port] -flat -trace_arcs all] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set reset_nets [[$iterm getNet] getName] $port
        }
    }
    dict set reset_nets $port $port
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# Detoured as in the floorplan document, section 4.1: guides longer than
# 1.25 times the pins' half perimeter plus 10 um
proc detoured {length span} {
    return [expr {$length > 1.25 * $span + 10 * $::dbu}]
}

set lines {}
lappend lines [format "crossing_report: %s, column C at x %.2f to %.2f um, middle line %.2f um" \
                   [file tail $::env(CROSSING_ODB)] [microns $column_low] [microns $column_high] [microns $middle]]
lappend lines [format "crossing_report: %d ordinary nets with pins on both sides, %d corridor nets apart" \
                   [dict size $crossers] $corridor_crossers]
foreach place [concat [lmap place $places {lindex $place 0}] {{no guide across}}] {
    if {![dict exists $by_place $place]} {
        set names {}
    } else {
        set names [dict get $by_place $place]
    }
    set long [llength [lmap name $names {
        lassign [dict get $crossers $name] net crossings length span
        if {![detoured $length $span]} continue
        set name
    }]]

    set range ""
    foreach entry $places {
        if {[lindex $entry 0] eq $place} {
            set range [format " (y %.2f to %.2f um)" [microns [lindex $entry 1]] [microns [lindex $entry 2]]]
        }
    }
    lappend lines [format "crossing_report: %-52s %5d nets, %4d detoured%s" $place [llength $names] $long $range]
}

# A net rounds an end when it crosses there with no pin in that end's own
# rows. A net with a pin there crosses there on its way.
set round [dict create]
foreach place {"south end" "north end"} {
    if {![dict exists $by_place $place]} {
        continue
    }
    set rows [lsearch -inline -index 0 $places $place]
    foreach name [dict get $by_place $place] {
        lassign [dict get $crossers $name] net crossings length span ys
        set inside [lmap y $ys {
            if {$y < [lindex $rows 1] || $y > [lindex $rows 2]} continue
            set y
        }]
        if {[llength $inside] == 0} {
            dict set round $name [format "%s (%s, guides %.1f um, pins' half perimeter %.1f um)" \
                                      $name $place [microns $length] [microns $span]]
        }
    }
}
lappend lines "crossing_report: [dict size $round] nets round an end of column C"
foreach entry [dict values $round] {
    lappend lines "crossing_report: round an end: $entry"
}

set reset_crossers 0
set reset_round    0
foreach name [lsort [dict keys $crossers]] {
    if {![dict exists $reset_nets $name]} {
        continue
    }
    incr reset_crossers
    if {[dict exists $round $name]} {
        incr reset_round
    }
    lassign [dict get $crossers $name] net crossings length span
    set route [join [lmap {place entry} $crossings {
        format "%s on %s at y %.2f um" $place [[lindex $entry 0] getName] [microns [lindex $entry 1]]
    }] ", "]
    lappend lines [format "crossing_report: reset net %s (from %s), guides %.1f um, pins' half perimeter %.1f um, %s" \
                       $name [dict get $reset_nets $name] [microns $length] [microns $span] $route]
}
lappend lines "crossing_report: [dict size $reset_nets] reset nets, $reset_crossers across column C, $reset_round round an end"

foreach line $lines {
    puts $line
}
if {[info exists ::env(CROSSING_REPORT)]} {
    set channel [open $::env(CROSSING_REPORT) w]
    puts $channel [join $lines "\n"]
    close $channel
}
