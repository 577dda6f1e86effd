# ------------------------------------------------------------------
# audit_cells.tcl    Approved cells and threshold mix of a database
# ------------------------------------------------------------------

set odb_path    $::env(AUDIT_ODB)
set report_path $::env(AUDIT_REPORT)
set lib_dir     [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
set clock_ports [expr {[info exists ::env(AUDIT_CLOCKS)] ? $::env(AUDIT_CLOCKS) : "core_clk fabric_clk"}]
set slvt_limit  25.0
set macros      {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

read_db $odb_path
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set channel [open $lib_dir/approved_cells.txt r]
set approved [dict create]
foreach cell [split [string trim [read $channel]] "\n"] {
    dict set approved $cell 1
}
close $channel

proc flavour {cell} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> suffix]} {
        return [dict get {R RVT L LVT SL SLVT} $suffix]
    }
    return ""
}

proc clocked {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------

# Walk from each clock port through buffers, inverters and clock gates to the
# clock pins of flops, latches and macros. Every cell with a pin on a net of
# that walk sits on a clock net.
set clock_nets  [dict create]
set clock_cells [dict create]
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "audit_cells: clock port $port is missing or unconnected"
    }
    lappend pending [$bterm getNet]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        dict set clock_cells [$inst getName] [$master getName]
        if {![$iterm isInputSignal] || [$master getType] eq "BLOCK"} {
            continue
        }
        set gate [string match ICG* [$master getName]]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && !$gate} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# ------------------------------------------------------------------
# Pass-through corridor
# ------------------------------------------------------------------

# The corridor runs from the bus_in ports to the D pins of the first rank,
# from the first rank to the D pins of the second, and from the second rank
# to the bus_out ports. Each of its nets is found by walking back through
# combinational cells to the flop or port that drives the bit. A net that
# only feeds scan inputs is left out, since walks start at D pins and ports.
set corridor_nets  [dict create]
set corridor_ends  0
set corridor_stray {}

proc walk_back {start source segment} {
    set pending [list $start]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $::corridor_nets [$net getName]]} {
            continue
        }
        dict set ::corridor_nets [$net getName] $segment
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr ::corridor_ends
                if {![string match $source [$bterm getName]]} {
                    lappend ::corridor_stray "port [$bterm getName]"
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK" || [clocked $master]} {
                incr ::corridor_ends
                if {![string match $source [$inst getName]]} {
                    lappend ::corridor_stray "[$inst getName] ([$master getName])"
                }
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
}

set rank_count 0
foreach {rank source segment} {rank1 bus_in_* "bus_in to rank 1" rank2 u_passthru.rank1_q* "rank 1 to rank 2"} {
    foreach inst [$block getInsts] {
        if {![string match u_passthru.${rank}_q* [$inst getName]] || ![clocked [$inst getMaster]]} {
            continue
        }
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            error "audit_cells: pass-through flop [$inst getName] has no connected D pin"
        }
        incr rank_count
        walk_back [$data getNet] $source $segment
    }
}
foreach bterm [$block getBTerms] {
    if {[string match bus_out_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        walk_back [$bterm getNet] u_passthru.rank2_q* "rank 2 to bus_out"
    }
}

# A cell takes the segment of the net that it drives, or of a net that it loads
set corridor_cells [dict create]
dict for {name segment} $corridor_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] || ![dict exists $corridor_cells $inst]} {
            dict set corridor_cells $inst $segment
        }
    }
}

# ------------------------------------------------------------------
# Classes and threshold mix
# ------------------------------------------------------------------

# Hold buffers are found by name. The resizer's hold repair calls every
# buffer that it adds hold<N>, and no other step of the flow uses that name.
set classes {flop "Flops and latches" clock_tree "Clock-tree cells" clock_gate "Clock gates (ICG)"
             hold "Hold buffers" other "Other logic"}
set apart   {tap "Taps" tie "Tie cells" fill "Fill and decap"}

set count [dict create]
set area  [dict create]
foreach class [concat [dict keys $classes] [dict keys $apart]] {
    foreach vt {RVT LVT SLVT} {
        dict set count $class $vt 0
        dict set area  $class $vt 0.0
    }
}

set macro_count 0
set unplanned_macros {}
set class_of    [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    set type   [$master getType]
    set name   [$inst getName]
    if {$type eq "BLOCK"} {
        incr macro_count
        if {$cell ni $macros} {
            lappend unplanned_macros "$name ($cell)"
        }
        continue
    }

    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set class tap
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $cell]} {
        set class tie
    } elseif {$type eq "CORE_SPACER"} {
        set class fill
    } elseif {[string match ICG* $cell]} {
        set class clock_gate
    } elseif {[clocked $master]} {
        set class flop
    } elseif {[dict exists $clock_cells $name] && [regexp {^(BUF|INV|CKINV)} $cell]} {
        set class clock_tree
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set class hold
    } else {
        set class other
    }
    dict set class_of $name $class

    # A cell without a flavour in its name is off the approved list, and is
    # reported there rather than in the mix.
    set vt [flavour $cell]
    if {$vt eq ""} {
        continue
    }
    dict set count $class $vt [expr {[dict get $count $class $vt] + 1}]
    dict set area $class $vt [expr {[dict get $area $class $vt] \
        + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

proc class_total {table classes flavours} {
    set sum 0
    foreach class $classes {
        foreach vt $flavours {
            set sum [expr {$sum + [dict get $table $class $vt]}]
        }
    }
    return $sum
}

set totals [dict create]
foreach class [concat [dict keys $classes] [dict keys $apart]] {
    dict set totals $class [list [class_total $count $class {RVT LVT SLVT}] [class_total $area $class {RVT LVT SLVT}]]
}
set logic_classes [dict keys $classes]
set logic [class_total $count $logic_classes {RVT LVT SLVT}]
set slvt_count [class_total $count $logic_classes SLVT]
set slvt_pct   [expr {$logic ? 100.0 * $slvt_count / $logic : 0.0}]

# ------------------------------------------------------------------
# Cell-list rules
# ------------------------------------------------------------------

# Each rule is applied again from the cell name and the pins of its LEF
# view, so that a fault of the approved list shows up beside the list check.
set rules {
    list       "On the approved list"
    drive      "Drive x1 or more"
    inputs     "At most six inputs"
    barred_slvt "No SLVT flop, latch or clock cell"
    clock_net  "No SLVT cell on a clock net"
    macro      "Macro of a planned type"
}
set applies {
    list       "Logic and tie cells"
    drive      "Logic and tie cells"
    inputs     "Logic and tie cells"
    barred_slvt "Flops, latches and clock cells"
    clock_net  "Cells on clock nets"
    macro      "Macros"
}
set checked [dict create]
set off     [dict create]
foreach rule [dict keys $rules] {
    dict set checked $rule 0
    dict set off $rule {}
}
dict set checked macro $macro_count
dict set off macro $unplanned_macros

dict for {name class} $class_of {
    if {$class in {tap fill}} {
        continue
    }
    set master [[$block findInst $name] getMaster]
    set cell   [$master getName]
    set item   "$name ($cell)"

    dict incr checked list
    if {![dict exists $approved $cell]} {
        dict lappend off list $item
    }

    if {[regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)[A-Za-z]*_ASAP7_75t_(?:R|L|SL)$} $cell -> base drive]} {
        set drive [string map {p .} $drive]
        if {[string index $drive 0] eq "."} {
            set drive "0$drive"
        }
        dict incr checked drive
        if {$drive < 1.0 && $base ni {INV NAND2 NOR2}} {
            dict lappend off drive $item
        }
    }

    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr inputs
        }
    }
    dict incr checked inputs
    if {$inputs > 6} {
        dict lappend off inputs $item
    }

    set slvt [expr {[flavour $cell] eq "SLVT"}]
    if {$class in {flop clock_gate clock_tree} || [string match CK* $cell]} {
        dict incr checked barred_slvt
        if {$slvt} {
            dict lappend off barred_slvt $item
        }
    }
}

dict for {name cell} $clock_cells {
    dict incr checked clock_net
    if {[flavour $cell] eq "SLVT"} {
        dict lappend off clock_net "$name ($cell)"
    }
}

set slvt_corridor {}
dict for {name segment} $corridor_cells {
    set cell [[[$block findInst $name] getMaster] getName]
    if {[flavour $cell] eq "SLVT"} {
        lappend slvt_corridor [list $name $cell $segment]
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set failure_text {
    list       {"cell off the approved list" "cells off the approved list"}
    drive      {"cell below x1" "cells below x1"}
    inputs     {"gate with more than six inputs" "gates with more than six inputs"}
    barred_slvt {"SLVT flop, latch or clock cell" "SLVT flops, latches or clock cells"}
    clock_net  {"SLVT cell on a clock net" "SLVT cells on clock nets"}
    macro      {"macro of an unplanned type" "macros of an unplanned type"}
}
set failures {}
dict for {rule items} $off {
    set number [llength $items]
    if {$number} {
        lappend failures "$number [lindex [dict get $failure_text $rule] [expr {$number > 1}]]"
    }
}
if {$slvt_pct > $slvt_limit} {
    lappend failures [format "SLVT at %.1f%% of logic cells, above %.0f%%" $slvt_pct $slvt_limit]
}

# ------------------------------------------------------------------
# Text report
# ------------------------------------------------------------------

proc listed {lines title items} {
    foreach item [lrange $items 0 49] {
        lappend lines "$title: $item"
    }
    if {[llength $items] > 50} {
        lappend lines "$title: [expr {[llength $items] - 50}] more"
    }
    return $lines
}

set lines {}
lappend lines "Cell audit of $odb_path"
lappend lines ""
lappend lines [format "%-34s %8d" "Logic cells" $logic]
lappend lines [format "%-34s %8d" "Macros" $macro_count]
foreach {class title} $apart {
    lappend lines [format "%-34s %8d" $title [lindex [dict get $totals $class] 0]]
}
lappend lines [format "%-34s %8d" "Cells off the approved list" [llength [dict get $off list]]]
foreach vt {RVT LVT SLVT} {
    set number [class_total $count $logic_classes $vt]
    lappend lines [format "%-34s %8d %6.1f%%" "$vt logic cells" $number [expr {$logic ? 100.0 * $number / $logic : 0.0}]]
}
lappend lines [format "%-34s %8d" "Clock nets" [dict size $clock_nets]]
lappend lines [format "%-34s %8d" "Cells on clock nets" [dict size $clock_cells]]
lappend lines [format "%-34s %8d" "SLVT cells on clock nets" [llength [dict get $off clock_net]]]
lappend lines [format "%-34s %8d" "Corridor nets" [dict size $corridor_nets]]
lappend lines [format "%-34s %8d" "Cells on corridor nets" [dict size $corridor_cells]]
lappend lines [format "%-34s %8d" "SLVT cells on corridor nets" [llength $slvt_corridor]]
lappend lines ""
lappend lines [format "%-34s %8s %8s %8s %10s" "Class" RVT LVT SLVT "Area um2"]
foreach {class title} [concat $classes $apart] {
    lappend lines [format "%-34s %8d %8d %8d %10.1f" $title \
        [dict get $count $class RVT] [dict get $count $class LVT] [dict get $count $class SLVT] \
        [lindex [dict get $totals $class] 1]]
}
lappend lines ""
lappend lines [format "%-34s %8s %8s" "Rule" Checked Off]
foreach {rule title} $rules {
    lappend lines [format "%-34s %8d %8d" $rule [dict get $checked $rule] [llength [dict get $off $rule]]]
}
lappend lines ""
foreach rule [dict keys $rules] {
    set lines [listed $lines "Off the list ($rule)" [dict get $off $rule]]
}
set lines [listed $lines "SLVT on a corridor net" [lmap item $slvt_corridor {
    lassign $item name cell segment
    string cat "$name ($cell, $segment)"
}]]
set lines [listed $lines "Corridor walk ended outside the pass-through" $corridor_stray]
if {[llength $failures]} {
    lappend lines "AUDIT FAIL: [join $failures {; }]"
} else {
    lappend lines "AUDIT PASS"
}

set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# ------------------------------------------------------------------
# Datasheet
# ------------------------------------------------------------------

proc grouped {value} {
    while {[regsub {^([0-9]+)([0-9]{3})} $value {\1,\2} value]} {}
    return $value
}

# Simple reStructuredText table. align holds l or r for each column.
proc rst_table {align rows} {
    set widths [lrepeat [llength [lindex $rows 0]] 0]
    foreach row $rows {
        set i 0
        foreach text $row {
            lset widths $i [expr {max([lindex $widths $i], [string length $text])}]
            incr i
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row $rows {
        set cells {}
        foreach text $row width $widths side [split $align ""] {
            lappend cells [format [expr {$side eq "r" ? "%*s" : "%-*s"}] $width $text]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines "\n"]
}

# One paragraph, filled to 92 columns
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 92} {
            lappend lines $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " $word"
        }
    }
    lappend lines $line
    return [join $lines "\n"]
}

proc phrase {items} {
    if {[llength $items] < 2} {
        return [join $items]
    }
    return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

proc percent {part whole} {
    return [format %.1f%% [expr {$whole ? 100.0 * $part / $whole : 0.0}]]
}

if {[info exists ::env(AUDIT_DOC)] && $::env(AUDIT_DOC) ne ""} {
    set run [expr {[info exists ::env(AUDIT_RUN)] && $::env(AUDIT_RUN) ne "" ? $::env(AUDIT_RUN) : "unnamed run"}]
    if {[info exists ::env(AUDIT_COMMIT)] && $::env(AUDIT_COMMIT) ne ""} {
        set commit $::env(AUDIT_COMMIT)
    } elseif {[catch {exec git rev-parse --short HEAD} commit]} {
        error "audit_cells: no AUDIT_COMMIT and no git commit to name"
    }

    set ties [lindex [dict get $totals tie] 0]
    set taps [lindex [dict get $totals tap] 0]
    set fill [lindex [dict get $totals fill] 0]
    set slvt_allowed [expr {int(floor($logic * $slvt_limit / 100.0))}]
    set slvt_over [expr {max(0, $slvt_count - $slvt_allowed)}]

    set doc {}
    lappend doc "=========================================="
    lappend doc "Samtsel-CCR threshold mix and cell audit"
    lappend doc "=========================================="
    lappend doc ""
    lappend doc [paragraph "This report is generated by ``scripts/audit_cells.tcl`` through ``make audit``,\
        from the database ``$odb_path`` of [expr {$run eq "unnamed run" ? "an unnamed run" : "run $run"}] at commit $commit."]
    lappend doc ""

    # Layout
    lappend doc "1. Layout"
    lappend doc "========="
    lappend doc ""
    set summary "The database holds [grouped $logic] logic cells and [grouped $macro_count] macros of\
        ``[$block getName]``, besides [grouped $ties] tie cells, [grouped $taps] taps and [grouped $fill]\
        fill and decap cells. The cells come from the restricted libraries, whose approved list holds\
        [grouped [dict size $approved]] cells in the RVT, LVT and SLVT flavours."
    if {[llength $failures]} {
        append summary " The audit fails, with [phrase $failures]."
    } else {
        append summary " The audit passes. No instance is off the approved list, and SLVT takes\
            [percent $slvt_count $logic] of the logic cells against the limit of [format %.0f $slvt_limit]%."
    }
    lappend doc [paragraph $summary]
    lappend doc ""

    # Threshold mix
    lappend doc "2. Threshold mix"
    lappend doc "================"
    lappend doc ""
    lappend doc [paragraph "Each logic cell falls in one of five classes. Flops and latches are the cells with a\
        clock pin, apart from the clock gates (ICG). Clock-tree cells are the buffers and\
        inverters on the [grouped [dict size $clock_nets]] clock nets, which are found by a walk\
        from [phrase [lmap port $clock_ports {string cat ``$port``}]] through buffers,\
        inverters and clock gates to the clock pins of flops, latches and macros. Hold buffers\
        are the instances named ``hold`` and a number, the name that the hold repair of the\
        resizer (``repair_timing -hold``) gives every buffer that it inserts. All other cells\
        are other logic. The instance counts by flavour are listed below."]
    lappend doc ""
    set rows [list {Class RVT LVT SLVT Total}]
    foreach {class title} $classes {
        lappend rows [list $title {*}[lmap vt {RVT LVT SLVT} {grouped [dict get $count $class $vt]}] \
            [grouped [lindex [dict get $totals $class] 0]]]
    }
    lappend rows [list "All logic" {*}[lmap vt {RVT LVT SLVT} {grouped [class_total $count $logic_classes $vt]}] \
        [grouped $logic]]
    lappend rows [list "Share of logic" {*}[lmap vt {RVT LVT SLVT} {percent [class_total $count $logic_classes $vt] $logic}] \
        100.0%]
    lappend doc [rst_table lrrrr $rows]
    lappend doc ""
    lappend doc [paragraph "The cell area of each class by flavour, in um2, is listed below."]
    lappend doc ""
    set rows [list {Class RVT LVT SLVT Total}]
    foreach {class title} $classes {
        lappend rows [list $title {*}[lmap vt {RVT LVT SLVT} {grouped [format %.1f [dict get $area $class $vt]]}] \
            [grouped [format %.1f [lindex [dict get $totals $class] 1]]]]
    }
    set logic_area [lmap vt {RVT LVT SLVT} {class_total $area $logic_classes $vt}]
    lappend rows [list "All logic" {*}[lmap value $logic_area {grouped [format %.1f $value]}] \
        [grouped [format %.1f [tcl::mathop::+ {*}$logic_area]]]]
    lappend doc [rst_table lrrrr $rows]
    lappend doc ""
    lappend doc [paragraph "Taps, tie cells and fill are listed apart below. Tie cells are checked against the\
        approved list like logic cells. Taps and fill are outside the list and are accepted in\
        every flavour, because the fill of each gap in a row takes the threshold implant of its\
        neighbours."]
    lappend doc ""
    set rows [list {Cells RVT LVT SLVT Total "Area (um2)"}]
    foreach {class title} $apart {
        lappend rows [list $title {*}[lmap vt {RVT LVT SLVT} {grouped [dict get $count $class $vt]}] \
            [grouped [lindex [dict get $totals $class] 0]] [grouped [format %.1f [lindex [dict get $totals $class] 1]]]]
    }
    lappend doc [rst_table lrrrrr $rows]
    lappend doc ""

    # SLVT cells
    lappend doc "3. SLVT cells"
    lappend doc "============="
    lappend doc ""
    lappend doc [paragraph "SLVT takes [grouped $slvt_count] of the [grouped $logic] logic cells\
        ([percent $slvt_count $logic]), against the limit of [format %.0f $slvt_limit]% of\
        instances. The share is taken over the logic cells alone, so taps, tie cells, fill and\
        macros do not dilute it. The places where SLVT is barred, and the corridor of the\
        pass-through, are listed below."]
    lappend doc ""
    set flops [lindex [dict get $totals flop] 0]
    set gates [lindex [dict get $totals clock_gate] 0]
    set rows [list {Place Cells "SLVT cells" Allowed}]
    lappend rows [list "Flops and latches" [grouped $flops] [grouped [dict get $count flop SLVT]] None]
    lappend rows [list "Clock gates" [grouped $gates] [grouped [dict get $count clock_gate SLVT]] None]
    lappend rows [list "Clock-tree cells" [grouped [lindex [dict get $totals clock_tree] 0]] \
        [grouped [dict get $count clock_tree SLVT]] None]
    lappend rows [list "Cells with a pin on a clock net" [grouped [dict size $clock_cells]] \
        [grouped [llength [dict get $off clock_net]]] None]
    lappend rows [list "Cells with a pin on a corridor net" [grouped [dict size $corridor_cells]] \
        [grouped [llength $slvt_corridor]] "Within the share"]
    lappend rows [list "All logic cells" [grouped $logic] [grouped $slvt_count] "At most [grouped $slvt_allowed]"]
    lappend doc [rst_table lrrl $rows]
    lappend doc ""
    set corridor_text "The corridor holds the nets of the [grouped [expr {$rank_count / 2}]]-bit pass-through.\
        They run from the ``bus_in`` ports to the first rank (``u_passthru.rank1_q``), from the\
        first rank to the second (``u_passthru.rank2_q``), and from the second rank to the\
        ``bus_out`` ports. They are found by a walk back from the D pin of each of the\
        [grouped $rank_count] rank flops, and from each ``bus_out`` port, through combinational\
        cells to the flop or port that drives the bit. The walk found [grouped [dict size $corridor_nets]] nets."
    if {[llength $corridor_stray]} {
        append corridor_text " Of its [grouped $corridor_ends] ends, [grouped [llength $corridor_stray]] lie\
            outside the pass-through, and the text report lists them."
    } else {
        append corridor_text " Every one of its [grouped $corridor_ends] ends is the expected port or rank flop."
    }
    lappend doc [paragraph $corridor_text]
    lappend doc ""
    if {[llength $slvt_corridor] && [llength $slvt_corridor] <= 20} {
        lappend doc [paragraph "The SLVT cells on the corridor are listed below."]
        lappend doc ""
        set rows [list {Instance Cell Segment}]
        foreach item [lsort -index 0 $slvt_corridor] {
            lassign $item name cell segment
            lappend rows [list "``$name``" "``$cell``" $segment]
        }
        lappend doc [rst_table lll $rows]
        lappend doc ""
    }

    # Cell-list rules
    lappend doc "4. Cell-list rules"
    lappend doc "=================="
    lappend doc ""
    lappend doc [paragraph "The approved list (``$lib_dir/approved_cells.txt``) is written by\
        ``scripts/restricted_lib.tcl`` from the installed kit when the libraries are built.\
        Besides the rules of the specification, it leaves out flops without a scan twin and\
        cells without a layout in the kit. The audit looks up every cell in the list, and then\
        applies each rule again from the cell name and the pins of its LEF view. The rule on\
        clock nets is stricter than the ban on SLVT clock cells, since it also covers the\
        flops, macros and any other cell with a pin on a clock net. The instances that each\
        rule applies to, the number checked and the number found off the list are given below."]
    lappend doc ""
    set rows [list {Rule "Applies to" Checked "Off the list"}]
    foreach {rule title} $rules {
        lappend rows [list $title [dict get $applies $rule] [grouped [dict get $checked $rule]] \
            [grouped [llength [dict get $off $rule]]]]
    }
    lappend rows [list "SLVT at most [format %.0f $slvt_limit]%" "Logic cells" [grouped $logic] \
        [grouped $slvt_over]]
    lappend doc [rst_table llrr $rows]
    lappend doc ""
    lappend doc [paragraph "Inverters and two-input NAND and NOR gates are exempt from the drive rule.\
        Clock cells are the clock gates and clock-tree cells, and any cell whose name starts\
        with CK. The drive rule is checked on the cells whose names follow the kit's naming, and\
        a cell named otherwise is off the approved list. For the share rule, the number off the\
        list is the count of SLVT cells above [format %.0f $slvt_limit]% of the logic cells."]
    lappend doc ""

    # Regeneration
    lappend doc "5. Regeneration"
    lappend doc "==============="
    lappend doc ""
    lappend doc [paragraph "The report is written again on a new build by ``make audit AUDIT_RUN=<run>``. The\
        commit is that of the checkout unless ``AUDIT_COMMIT`` names another. The text report\
        of the same audit (``$report_path``) names the instances found off the list and the SLVT\
        cells on the corridor, up to 50 of each kind."]

    set channel [open $::env(AUDIT_DOC) w]
    puts $channel [join $doc "\n"]
    close $channel
}

if {[llength $failures]} {
    exit 1
}
