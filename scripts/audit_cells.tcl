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
set block [ord::get_db_block]

set channel [open $lib_dir/approved_cells.txt r]
set approved [dict create]
foreach cell [split [string trim [read $channel]] "\n"] {
    dict set approved $cell 1
}
close $channel

# ------------------------------------------------------------------
# Cell list and threshold mix
# ------------------------------------------------------------------

set off_list  {}
set logic     0
set physical  0
set macro_count 0
set vt_count  [dict create RVT 0 LVT 0 SLVT 0]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {$type eq "BLOCK"} {
        if {$name in $macros} {
            incr macro_count
        } else {
            lappend off_list "[$inst getName] ($name, not one of the planned macros)"
        }
        continue
    }

    # Taps, fill and decap carry no logic and are allowed in every flavour
    if {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }

    incr logic
    if {![dict exists $approved $name]} {
        lappend off_list "[$inst getName] ($name)"
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr vt_count [dict get {R RVT L LVT SL SLVT} $flavour]
    }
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

set slvt_on_clock {}
dict for {inst master} $clock_cells {
    if {[string match *_ASAP7_75t_SL $master]} {
        lappend slvt_on_clock "$inst ($master)"
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set slvt_pct [expr {$logic ? 100.0 * [dict get $vt_count SLVT] / $logic : 0.0}]
set failures {}
if {[llength $off_list]} {
    lappend failures "[llength $off_list] cells off the approved list"
}
if {$slvt_pct > $slvt_limit} {
    lappend failures [format "SLVT at %.1f%% of logic cells, above %.0f%%" $slvt_pct $slvt_limit]
}
if {[llength $slvt_on_clock]} {
    lappend failures "[llength $slvt_on_clock] SLVT cells on clock nets"
}

set lines {}
lappend lines "Cell audit of $odb_path"
lappend lines ""
lappend lines [format "%-34s %8d" "Logic cells" $logic]
lappend lines [format "%-34s %8d" "Macros" $macro_count]
lappend lines [format "%-34s %8d" "Taps, fill and decap" $physical]
lappend lines [format "%-34s %8d" "Cells off the approved list" [llength $off_list]]
foreach vt {RVT LVT SLVT} {
    set number [dict get $vt_count $vt]
    lappend lines [format "%-34s %8d %6.1f%%" "$vt logic cells" $number [expr {$logic ? 100.0 * $number / $logic : 0.0}]]
}
lappend lines [format "%-34s %8d" "Clock nets" [dict size $clock_nets]]
lappend lines [format "%-34s %8d" "Cells on clock nets" [dict size $clock_cells]]
lappend lines [format "%-34s %8d" "SLVT cells on clock nets" [llength $slvt_on_clock]]
lappend lines ""
foreach {title items} [list "Off the approved list" $off_list "SLVT on a clock net" $slvt_on_clock] {
    foreach item [lrange $items 0 49] {
        lappend lines "$title: $item"
    }
    if {[llength $items] > 50} {
        lappend lines "$title: [expr {[llength $items] - 50}] more"
    }
}
if {[llength $failures]} {
    lappend lines "AUDIT FAIL: [join $failures {; }]"
} else {
    lappend lines "AUDIT PASS"
}

set channel [open $report_path w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {[llength $failures]} {
    exit 1
}
