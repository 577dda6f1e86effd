# ------------------------------------------------------------------
# clock_report.tcl    Clock skew, insertion delay and tree slew
# ------------------------------------------------------------------

# One mode and one corner a session, as sign-off times them. Exits
# non-zero when a pin of a clock tree is over the SDC's clock-path slew.

set mode        $::env(CLOCK_MODE)
set corner      $::env(CLOCK_CORNER)
set library_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc read_list {path} {
    set channel [open $path r]
    set items [split [string trim [read $channel]] "\n"]
    close $channel
    return $items
}

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

define_corners $corner
foreach liberty [read_list $library_dir/liberty_$corner.txt] {
    read_liberty -corner $corner $liberty
}
read_db $::env(CLOCK_ODB)
source $platform_dir/setRC.tcl

# Clock-path slew limits are taken from the SDC as it sets them.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value   [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
        set objects [lrange [lsearch -all -inline -not -regexp $args {^-}] 1 end]
        lappend ::clock_slew_limits [list $value [join $objects]]
    }
    sdc_set_max_transition {*}$args
}

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}

# Parasitics: a given SPEF, else extraction of the routed wires, else
# an estimate from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {$routed} {
    # Extraction alone annotates nothing for the timer, so the result goes
    # through a SPEF file.
    set spef [file rootname $::env(CLOCK_REPORT)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires as M5"
}

# ------------------------------------------------------------------
# Sinks and port registers
# ------------------------------------------------------------------

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

proc macro_pin {pin} {
    return [expr {[get_property [$pin instance] ref_name] in $::macro_masters}]
}

proc gate_pin {pin} {
    return [string match ICG* [get_property [$pin instance] ref_name]]
}

set register_pins {}
set macro_pins    {}
foreach pin [all_registers -clock_pins] {
    if {[macro_pin $pin]} {
        lappend macro_pins $pin
    } elseif {![gate_pin $pin]} {
        lappend register_pins $pin
    }
}

# Registers that an input reaches or that reach an output, clocks,
# resets and held test inputs aside
set port_instances {}
set quiet_inputs {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode}
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $quiet_inputs} continue
    set port
}]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_instances [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
        dict set port_instances [get_full_name [$pin instance]] 1
    }
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

set report [open $::env(CLOCK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

say "clock_report: mode $mode, corner $corner, parasitics $parasitics"
say [format "%-10s %6s %9s %9s %9s %8s %8s %6s %9s %9s" clock sinks "early ps" "late ps" "mean ps" \
         "skew ps" "window" ports "port ps" "macro ps"]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set window [expr {max(0.05 * [get_property $clock period], 30.0)}]

    # A register pin without an arrival is counted and left out. With the
    # clock gates' open arc unconditional in the restricted libraries, the
    # shift mode has none.
    set arrivals {}
    set lates {}
    set unreached 0
    foreach pin $register_pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set clocks [lmap found [get_property $pin clocks] {get_name $found}]
        if {![sta::is_clock $pin] || $name ni $clocks} {
            continue
        }
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
            incr unreached
            continue
        }
        dict set arrivals [get_full_name $pin] [expr {($late + $early) / 2.0}]
        lappend lates $late
        lappend earlies $early
    }
    if {![dict size $arrivals]} {
        say [format "%-10s no propagated register clock pins" $name]
        continue
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]

    # Port registers by group: the pass-through ranks, then the first
    # level of the instance name
    set worst_port 0.0
    set worst_port_pin ""
    set ports 0
    set over 0
    set port_offsets {}
    set groups [dict create]
    dict for {pin arrival} $arrivals {
        if {![dict exists $port_instances [file dirname $pin]]} {
            continue
        }
        incr ports
        lappend port_offsets [list [expr {$arrival - $mean}] $pin]
        if {![regexp {^(u_passthru\.rank[12])} $pin -> group]} {
            regexp {^([^.]+)} $pin -> group
        }
        dict lappend groups $group [expr {$arrival - $mean}]
        set offset [expr {abs($arrival - $mean)}]
        if {$offset > $window} {
            incr over
        }
        if {$offset > $worst_port} {
            set worst_port $offset
            set worst_port_pin $pin
        }
    }

    set worst_macro 0.0
    set macro_lines {}
    foreach pin $macro_pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
            continue
        }
        set offset [expr {($late + $early) / 2.0 - $mean}]
        lappend macro_lines [format "  macro %-44s %+7.1f ps from the mean" [get_full_name $pin] $offset]
        if {abs($offset) > abs($worst_macro)} {
            set worst_macro $offset
        }
    }

    say [format "%-10s %6d %9.1f %9.1f %9.1f %8.1f %8.1f %6d %9.1f %9.1f" $name [dict size $arrivals] \
             [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] $mean $skew $window \
             $ports $worst_port $worst_macro]
    if {$ports} {
        say "  worst port register $worst_port_pin, $over of $ports outside the window"
        foreach group [lsort [dict keys $groups]] {
            set offsets [dict get $groups $group]
            say [format "  port group %-24s %5d registers, %+6.1f to %+6.1f ps from the mean" $group \
                     [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
        set sorted [lsort -real -index 0 $port_offsets]
        foreach item [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
            say [format "  port register %+6.1f ps  %s" {*}$item]
        }
    }
    if {$unreached} {
        say "  $unreached clock pins without an arrival in this mode"
    }
    foreach line $macro_lines {
        say $line
    }
    unset earlies
}

# ------------------------------------------------------------------
# Slew on the trees
# ------------------------------------------------------------------

# Every pin of every clock net, from the clock ports through buffers and
# clock gates down to the register and macro clock pins
set tree_pins {}
set queue {}
foreach clock [all_clocks] {
    lappend queue {*}[$clock sources]
}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue driver]
    if {[$driver is_top_level_port]} {
        set net [[$driver term] net]
    } else {
        set net [$driver net]
    }
    if {$net eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set key [get_full_name $pin]
        if {[dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        lappend tree_pins $pin
        if {[$pin is_driver]} {
            continue
        }
        foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction==output"] {
            if {[sta::is_clock $output]} {
                lappend queue $output
            }
        }
    }
}

set worst_tree 0.0
set worst_tree_pin ""
set worst_sink 0.0
set worst_sink_pin ""
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        continue
    }
    if {$slew > $worst_tree} {
        set worst_tree $slew
        set worst_tree_pin [get_full_name $pin]
    }
    if {[lsearch -exact $register_pins $pin] >= 0 && $slew > $worst_sink} {
        set worst_sink $slew
        set worst_sink_pin [get_full_name $pin]
    }
}
say [format "tree pins %d, worst slew %.1f ps at %s" [llength $tree_pins] $worst_tree $worst_tree_pin]
say [format "register clock pins %d, worst slew %.1f ps at %s" [llength $register_pins] $worst_sink $worst_sink_pin]

# Five worst clock pins of registers and macros
set sink_slews {}
foreach pin [concat $register_pins $macro_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
        lappend sink_slews [list $slew [get_full_name $pin]]
    }
}
foreach item [lrange [lsort -real -decreasing -index 0 $sink_slews] 0 4] {
    say [format "  clock pin slew %6.1f ps  %s" {*}$item]
}

# ------------------------------------------------------------------
# Clock-path slew limit
# ------------------------------------------------------------------

set misses 0
if {![llength $clock_slew_limits]} {
    say "no clock-path slew limit in the SDC"
}
foreach entry $clock_slew_limits {
    lassign $entry limit objects
    set limited [lmap clock [get_clocks $objects] {get_name $clock}]
    set over {}
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} {
            continue
        }
        set clocks [lmap found [get_property $pin clocks] {get_name $found}]
        foreach clock $clocks {
            if {$clock in $limited} {
                lappend over [list $slew [get_full_name $pin]]
                break
            }
        }
    }
    if {[llength $over]} {
        incr misses [llength $over]
        say [format "FAIL clock-path slew over %.1f ps on %s: %d pins" $limit $limited [llength $over]]
        foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
            say [format "  %8.1f ps  %s" {*}$item]
        }
    } else {
        say [format "PASS clock-path slew within %.1f ps on %s" $limit $limited]
    }
}

close $report
if {$misses} {
    exit 1
}
