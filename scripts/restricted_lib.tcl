# ------------------------------------------------------------------
# restricted_lib.tcl    Approved-cell libraries from the ASAP7 kit
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding iso8859-1
    set text [read $channel]
    close $channel
    return $text
}

proc brace_balance {line} {
    set opened [expr {[string length $line] - [string length [string map {"\{" ""} $line]]}]
    set closed [expr {[string length $line] - [string length [string map {"\}" ""} $line]]}]
    return [expr {$opened - $closed}]
}

# A list of segments {kind name lines}: kind is "cell" for a top-level cell group and
# "other" for the header, templates and the closing brace.
proc split_liberty {text} {
    set segments {}
    set other {}
    set cell_lines {}
    set cell_name ""
    set depth 0
    foreach line [split $text "\n"] {
        if {$cell_name eq "" && $depth == 1
                && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            if {[llength $other]} {
                lappend segments [list other "" $other]
                set other {}
            }
            set cell_name $name
        }
        incr depth [brace_balance $line]
        if {$cell_name ne ""} {
            lappend cell_lines $line
            if {$depth == 1} {
                lappend segments [list cell $cell_name $cell_lines]
                set cell_name ""
                set cell_lines {}
            }
        } else {
            lappend other $line
        }
    }
    if {$cell_name ne "" || $depth != 0} {
        error "unbalanced braces at the end of the Liberty text"
    }
    if {[llength $other]} {
        lappend segments [list other "" $other]
    }
    return $segments
}

# Pins, functions and sequential groups of one cell, read from its own Liberty text.
proc cell_facts {lines} {
    set facts [dict create inputs {} outputs {} functions {} sequential none \
                   clocked_on "" asynchronous 0 icg 0]
    set depth 0
    set pin ""
    set group ""
    foreach line $lines {
        if {$depth == 1} {
            set pin ""
            set group ""
            if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set pin $name
            } elseif {[regexp {^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(} $line -> kind]} {
                set group $kind
                if {[dict get $facts sequential] eq "none" || $kind ne "statetable"} {
                    dict set facts sequential $kind
                }
            } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
                dict set facts icg 1
            }
        } elseif {$depth == 2 && $pin ne ""} {
            if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
                if {$direction eq "input"} {
                    dict lappend facts inputs $pin
                } elseif {$direction eq "output"} {
                    dict lappend facts outputs $pin
                }
            } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
                dict set facts functions $pin $function
            }
        } elseif {$depth == 2 && $group in {ff latch}} {
            if {[regexp {^\s*(clocked_on|enable)\s*:\s*"([^"]*)"} $line -> key value]} {
                dict set facts clocked_on $value
            } elseif {[regexp {^\s*(clear|preset)\s*:} $line]} {
                dict set facts asynchronous 1
            }
        }
        incr depth [brace_balance $line]
    }
    return $facts
}

proc read_cells {path} {
    set cells [dict create]
    foreach segment [split_liberty [read_text $path]] {
        lassign $segment kind name lines
        if {$kind eq "cell"} {
            dict set cells $name [cell_facts $lines]
        }
    }
    return $cells
}

# ------------------------------------------------------------------
# Name rules
# ------------------------------------------------------------------

# Drive strength and threshold flavour from the kit's naming, e.g. NAND2xp33_ASAP7_75t_SL
proc name_parts {cell} {
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_(R|L|SL)$} \
              $cell -> base drive suffix flavour]} {
        error "cell name $cell does not follow the kit's naming"
    }
    set value [string map {p .} $drive]
    if {[string index $value 0] eq "."} {
        set value "0$value"
    }
    return [list $base $value [dict get {R RVT L LVT SL SLVT} $flavour]]
}

# Reasons for leaving a cell out, judged from its name alone. An approved cell has none.
proc removal_reasons {cell} {
    lassign [name_parts $cell] base drive vt
    set reasons {}

    if {$drive < 1.0 && $base ni {INV NAND2 NOR2}} {
        lappend reasons "drive x$drive below x1"
    }

    if {[regexp {^(AO|AOI|OA|OAI)([0-9]+)$} $base -> kind digits]} {
        set inputs [tcl::mathop::+ {*}[split $digits ""]]
        if {$inputs > 6} {
            lappend reasons "complex gate with $inputs inputs"
        }
    }

    if {$vt eq "SLVT" && [regexp {^(DFF|SDF|DHL|DLL|ICG|CKINV)} $base]} {
        lappend reasons "SLVT flop, latch or clock cell"
    }

    # Every scan flop in the kit has only QN, so a Q-output flop could never be
    # swapped for one without an inverter on each bit.
    if {$base in {DFFHQ DFFLQ}} {
        lappend reasons "flop with no scan twin"
    }
    return $reasons
}

# ------------------------------------------------------------------
# Check from the Liberty contents
# ------------------------------------------------------------------

proc evaluate {function values} {
    set expression [string map {* && + ||} $function]
    foreach {pin value} $values {
        set expression [regsub -all "\\m$pin\\M" $expression $value]
    }
    return [expr $expression]
}

# Single-input inverter or two-input NAND or NOR, by truth table.
proc low_drive_exempt {facts} {
    set inputs [dict get $facts inputs]
    set outputs [dict get $facts outputs]
    if {[llength $outputs] != 1 || [dict get $facts sequential] ne "none"} {
        return 0
    }
    set function [dict get [dict get $facts functions] [lindex $outputs 0]]
    if {[llength $inputs] == 1} {
        set pin [lindex $inputs 0]
        return [expr {[evaluate $function [list $pin 0]] == 1 && [evaluate $function [list $pin 1]] == 0}]
    }
    if {[llength $inputs] != 2} {
        return 0
    }
    lassign $inputs a b
    set table {}
    foreach x {0 1} {
        foreach y {0 1} {
            lappend table [expr {[evaluate $function [list $a $x $b $y]] ? 1 : 0}]
        }
    }
    return [expr {$table in {{1 1 1 0} {1 0 0 0}}}]
}

# Rules that one cell breaks. scan_outputs holds the clock expression and the
# output pins of every scan flop in the library.
proc broken_rules {cell facts scan_outputs placeable} {
    lassign [name_parts $cell] base drive vt
    set broken {}
    set inputs [dict get $facts inputs]
    set sequential [dict get $facts sequential]
    set clock_cell [expr {[dict get $facts icg] || [string match CK* $base]}]

    if {$drive < 1.0 && ![low_drive_exempt $facts]} {
        lappend broken "drive x$drive below x1"
    }
    if {[llength $inputs] > 6} {
        lappend broken "[llength $inputs] inputs"
    }
    if {$vt eq "SLVT" && ($sequential ne "none" || $clock_cell)} {
        lappend broken "SLVT sequential or clock cell"
    }

    # A flop with an asynchronous clear or preset may stay for reset synchronizers,
    # which are never put on a scan chain.
    set scan [expr {"SE" in $inputs && "SI" in $inputs}]
    if {$sequential eq "ff" && !$scan && ![dict get $facts asynchronous]} {
        set key [list [dict get $facts clocked_on] [lsort [dict get $facts outputs]]]
        if {$key ni $scan_outputs} {
            lappend broken "flop with no scan twin"
        }
    }
    if {!$placeable} {
        lappend broken "no layout in the kit's LEF and GDS"
    }
    return $broken
}

proc scan_keys {cells} {
    set keys {}
    dict for {cell facts} $cells {
        set inputs [dict get $facts inputs]
        if {[dict get $facts sequential] eq "ff" && "SE" in $inputs && "SI" in $inputs} {
            lappend keys [list [dict get $facts clocked_on] [lsort [dict get $facts outputs]]]
        }
    }
    return $keys
}

proc layout_names {platform} {
    set names [dict create]
    foreach lef [glob [file join $platform lef asap7sc7p5t_28_{R,L,SL}_1x_*.lef]] {
        foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $lef]] {
            dict set names $name lef
        }
    }
    foreach gds [glob [file join $platform gds asap7sc7p5t_28_{R,L,SL}_*.gds]] {
        set channel [open $gds rb]
        set data [read $channel]
        close $channel
        dict for {name where} $names {
            if {[string first $name $data] >= 0} {
                dict set names $name both
            }
        }
    }
    return $names
}

# Problems found in one restricted Liberty file against the kit file it came from.
proc check_pair {kit_path restricted_path layout} {
    set kit [read_cells $kit_path]
    set kept [read_cells $restricted_path]
    set scan_outputs [scan_keys $kit]
    set problems {}
    dict for {cell facts} $kit {
        set placeable [expr {[dict exists $layout $cell] && [dict get $layout $cell] eq "both"}]
        set broken [broken_rules $cell $facts $scan_outputs $placeable]
        if {[dict exists $kept $cell] && [llength $broken]} {
            lappend problems "$cell is kept but breaks: [join $broken {, }]"
        }
        if {![dict exists $kept $cell] && ![llength $broken]} {
            lappend problems "$cell is removed but breaks no rule"
        }
    }
    dict for {cell facts} $kept {
        if {![dict exists $kit $cell]} {
            lappend problems "$cell is not in the kit file"
        } elseif {$facts ne [dict get $kit $cell]} {
            lappend problems "$cell differs from the kit's"
        }
    }
    return $problems
}

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# The kit gives a clock gate two falling CLK to GCLK arcs, one with the gate
# open and one with it closed, each under a when condition. With the test
# enable held at 1 in shift mode, the timer takes the open-gate arc alone and
# drops the unconditional rising arc, so GCLK carries no rising edge and every
# register behind the gate goes untimed. The open-gate arc therefore loses its
# condition, which leaves the closed-gate arc the only conditional one.
proc unconditional_open_arc {lines} {
    set result {}
    set depth 0
    set pin ""
    set in_timing 0
    set removed 0
    foreach line $lines {
        if {$depth == 1 && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {$depth == 1} {
            set pin ""
        }
        if {$depth == 2 && $pin eq "GCLK" && [regexp {^\s*timing\s*\(} $line]} {
            set in_timing 1
        }
        if {$in_timing && $depth == 3 && [regexp {^\s*when\s*:\s*"([^"]*)"} $line -> condition]
                && [open_gate_condition $condition]} {
            incr removed
            incr depth [brace_balance $line]
            continue
        }
        lappend result $line
        incr depth [brace_balance $line]
        if {$depth <= 2} {
            set in_timing 0
        }
    }
    if {$removed != 1} {
        error "expected one open-gate arc on GCLK, found $removed"
    }
    return $result
}

# True when the gate passes the clock for either enable high
proc open_gate_condition {condition} {
    foreach {enable test} {1 0 0 1 1 1} {
        if {![evaluate $condition [list ENA $enable SE $test]]} {
            return 0
        }
    }
    return [expr {![evaluate $condition {ENA 0 SE 0}]}]
}

proc write_restricted {kit_path out_path} {
    set kept {}
    set removed {}
    set lines {}
    foreach segment [split_liberty [read_text $kit_path]] {
        lassign $segment kind name body
        if {$kind eq "cell"} {
            set reasons [removal_reasons $name]
            if {[llength $reasons]} {
                lappend removed [list $name [join $reasons {, }]]
                continue
            }
            lappend kept $name
            if {[dict get [cell_facts $body] icg]} {
                set body [unconditional_open_arc $body]
            }
        }
        lappend lines {*}$body
    }
    if {[llength $kept]} {
        replace_if_changed $out_path [join $lines "\n"]
    }
    return [list $kept $removed]
}

proc build {platform out} {
    set library [file join $platform lib NLDM]
    set layout [layout_names $platform]
    set problems {}
    set approved [dict create]
    set removed [dict create]

    # The SRAM flavour and the multi-bit DFFHQN*V*X libraries are not taken at all.
    # The first is outside the three approved flavours, and the second has no
    # layout in the kit's GDS and no scan twin.
    foreach corner {SS TT FF} {
        file mkdir [file join $out $corner]
        set liberty {}
        foreach vt {RVT LVT SLVT} {
            foreach {family release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
                set matches [glob -nocomplain [file join $library asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib*]]
                if {[llength $matches] != 1} {
                    error "expected one $family $vt $corner library, found [llength $matches]"
                }
                set kit_path [lindex $matches 0]
                set out_path [file join $out $corner [file rootname [file tail [regsub {\.gz$} $kit_path ""]]].lib]
                lassign [write_restricted $kit_path $out_path] kept gone
                foreach cell $kept {
                    dict set approved $corner $cell 1
                }
                foreach item $gone {
                    dict set removed [lindex $item 0] [lindex $item 1]
                }
                if {[llength $kept]} {
                    lappend liberty $out_path
                    foreach problem [check_pair $kit_path $out_path $layout] {
                        lappend problems "[file tail $out_path]: $problem"
                    }
                } else {
                    # Nothing of the SLVT SEQ library is approved, so no file is written.
                    foreach problem [check_pair $kit_path /dev/null $layout] {
                        lappend problems "[file tail $kit_path]: $problem"
                    }
                }
            }
        }
        dict set approved_lists $corner $liberty
    }

    # Every corner must approve exactly the same cells
    set reference [lsort [dict keys [dict get $approved SS]]]
    foreach corner {TT FF} {
        if {[lsort [dict keys [dict get $approved $corner]]] ne $reference} {
            lappend problems "the approved cells of $corner differ from those of SS"
        }
    }

    # Macros, typical view only
    file mkdir [file join $out macros]
    set macro_libs {}
    set macro_lefs {}
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
        set copy [file join $out macros $macro.lib]
        replace_if_changed $copy [read_text [file join $library $macro.lib]]
        lappend macro_libs $copy
        lappend macro_lefs [file join $platform lef $macro.lef]
    }

    foreach corner {SS TT FF} {
        write_list [file join $out liberty_$corner.txt] [concat [dict get $approved_lists $corner] $macro_libs]
    }
    write_list [file join $out lef.txt] [concat \
        [glob [file join $platform lef asap7_tech_1x_*.lef]] \
        [lsort [glob [file join $platform lef asap7sc7p5t_28_{R,L,SL}_1x_*.lef]]] \
        $macro_lefs]
    write_list [file join $out gds.txt] [lsort [glob [file join $platform gds asap7sc7p5t_28_{R,L,SL}_*.gds]]]
    write_list [file join $out approved_cells.txt] $reference
    set lines {}
    foreach cell [lsort [dict keys $removed]] {
        lappend lines [format "%-28s %s" $cell [dict get $removed $cell]]
    }
    write_list [file join $out removed_cells.txt] $lines

    report $problems "[llength $reference] cells approved, [dict size $removed] removed"
}

proc write_list {path items} {
    replace_if_changed $path "[join $items "\n"]\n"
}

# Flow steps may be reading the libraries while they are rebuilt, so a file is
# only replaced, in one rename, when its content has changed.
proc replace_if_changed {path text} {
    if {[file exists $path] && [read_text $path] eq $text} {
        return
    }
    set channel [open $path.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.new $path
}

proc report {problems summary} {
    foreach problem $problems {
        puts "restricted_lib: FAIL $problem"
    }
    if {[llength $problems]} {
        puts "restricted_lib: [llength $problems] problems"
        exit 1
    }
    puts "restricted_lib: PASS $summary"
}

# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

switch -- [lindex $argv 0] {
    build {
        lassign $argv command platform out
        build $platform $out
    }
    check {
        lassign $argv command platform kit_path restricted_path
        set problems [check_pair $kit_path $restricted_path [layout_names $platform]]
        report $problems "[file tail $restricted_path] obeys the rules"
    }
    default {
        puts stderr "usage: restricted_lib.tcl build PLATFORM_DIR OUT_DIR | check PLATFORM_DIR KIT_LIB RESTRICTED_LIB"
        exit 2
    }
}
