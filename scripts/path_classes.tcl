# ------------------------------------------------------------------
# path_classes.tcl    Placed setup slack by path class
# ------------------------------------------------------------------

# One mode a session (SIGNOFF_MODE), at SS with placement parasitics and
# ideal clocks, as the placement stage reports. Exits non-zero when the
# SDC raises a warning, a class matches no endpoint, an endpoint falls in
# no class or a path report does not repeat its class's worst slack.

source flow/openroad_setup.tcl

set mode          [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set report_prefix $::env(PATH_CLASS_REPORT)_$mode
set loop_units    $::env(PATH_CLASS_LOOP_UNITS)
set splitter_unit $::env(PATH_CLASS_SPLITTER)
set loop_macros   {fakeram_256x128 fakeram_256x64}
set reset_names   {core_rst_n fabric_rst_n}
set ready_name    rate_ready

# Classes in order of precedence. A path belongs to the first that takes it.
set class_names {reset rate_ready ports record_loop splitter macro register}

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

load_design $::env(PATH_CLASS_ODB)

utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-} $sdc_messages]} {
    error "path_classes: the SDC raised warnings"
}

estimate_parasitics -placement

set core_period [get_property [get_clocks core_clk] period]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

proc in_unit {name units} {
    foreach unit $units {
        if {[string match $unit.* $name]} {
            return 1
        }
    }
    return 0
}

# Categories of instances, name to kind: loop_macro, macro, loop_register,
# splitter. Every other register is kind register.
set kind_of [dict create]

set loop_macro_cells {}
set other_macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set name [get_full_name $cell]
    if {[$master getName] in $loop_macros && [in_unit $name $loop_units]} {
        lappend loop_macro_cells $cell
        dict set kind_of $name loop_macro
    } else {
        lappend other_macro_cells $cell
        dict set kind_of $name macro
    }
}

foreach unit $loop_units {
    set held 0
    foreach cell $loop_macro_cells {
        incr held [in_unit [get_full_name $cell] [list $unit]]
    }
    if {!$held} {
        error "path_classes: loop unit $unit holds no [join $loop_macros { or }] macro"
    }
}

# ------------------------------------------------------------------
# Record loop registers
# ------------------------------------------------------------------

# Registers of the loop units, macros aside
set loop_unit_registers [dict create]
set splitter_registers  {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[dict exists $kind_of $name]} {
        continue
    }
    if {[in_unit $name $loop_units]} {
        dict set loop_unit_registers $name $cell
    } elseif {[in_unit $name [list $splitter_unit]]} {
        lappend splitter_registers $cell
        dict set kind_of $name splitter
    }
}

# Loop-unit registers that hold a pin of a list
proc loop_registers_of {pins} {
    set names [dict create]
    foreach pin $pins {
        set name [get_full_name [$pin instance]]
        if {[dict exists $::loop_unit_registers $name]} {
            dict set names $name 1
        }
    }
    return $names
}

# Functional data pins only, so that a stitched scan chain adds no step
proc data_pins {names} {
    set pins {}
    foreach name [dict keys $names] {
        lappend pins {*}[get_pins -quiet $name/D]
    }
    return $pins
}

proc output_pins {names} {
    set pins {}
    foreach name [dict keys $names] {
        lappend pins {*}[get_pins -of_objects [dict get $::loop_unit_registers $name] -filter "direction == output"]
    }
    return $pins
}

proc common {first second} {
    return [dict filter $first script {name value} {dict exists $second $name}]
}

# The loop writes three cycles after its read, so a register of the loop
# stands one or two register steps from the read data and at most two
# before the write. Registers that the read reaches but the write does
# not (indirect answers, membership results) stay out, and so do the
# issue registers, which reach the write but not from the read.
set read_pins  [get_pins -of_objects $loop_macro_cells -filter "direction == output"]
set write_pins [get_pins -of_objects $loop_macro_cells -filter "direction == input"]

set read_first  [loop_registers_of [get_fanout -from $read_pins -endpoints_only -flat]]
set write_last  [loop_registers_of [get_fanin -to $write_pins -startpoints_only -flat]]
set read_second [loop_registers_of [get_fanout -from [output_pins $read_first] -endpoints_only -flat]]
set write_early [loop_registers_of [get_fanin -to [data_pins $write_last] -startpoints_only -flat]]

set loop_names [dict merge [common $read_first $write_last] [common $read_first $write_early] \
                    [common $write_last $read_second]]
if {![dict size $loop_names]} {
    error "path_classes: no register of [join $loop_units {, }] lies between the loop macros' read and write"
}

set loop_register_cells {}
foreach name [dict keys $loop_names] {
    lappend loop_register_cells [dict get $loop_unit_registers $name]
    dict set kind_of $name loop_register
}

set other_register_cells {}
foreach cell [all_registers -cells] {
    if {![dict exists $kind_of [get_full_name $cell]]} {
        lappend other_register_cells $cell
    }
}

# Register groups of the loop, bit indices and cell suffixes dropped
set loop_groups [dict create]
foreach name [dict keys $loop_names] {
    dict incr loop_groups [regsub {(\[[0-9]+\])?\$_.*$} $name ""]
}

# ------------------------------------------------------------------
# Paths by start and end
# ------------------------------------------------------------------

set reset_ports [get_ports $reset_names]
set ready_port  [get_ports $ready_name]
set input_ports {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni [concat $reset_names $ready_name]} {
        lappend input_ports $port
    }
}

set starts [list \
    reset         $reset_ports \
    ready         $ready_port \
    input         $input_ports \
    loop_macro    $loop_macro_cells \
    loop_register $loop_register_cells \
    splitter      $splitter_registers \
    macro         $other_macro_cells \
    register      $other_register_cells]

proc class_of {start end} {
    set loop_kinds  {loop_macro loop_register}
    set macro_kinds {loop_macro macro}
    if {$start eq "reset"} {
        return reset
    } elseif {$start eq "ready"} {
        return rate_ready
    } elseif {$start eq "input" || $end eq "output"} {
        return ports
    } elseif {$start in $loop_kinds && $end in $loop_kinds} {
        return record_loop
    } elseif {$start eq "splitter" && $end eq "splitter"} {
        return splitter
    } elseif {$start in $macro_kinds || $end in $macro_kinds} {
        return macro
    }
    return register
}

proc end_kind {pin} {
    if {[$pin is_top_level_port]} {
        return output
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $::kind_of $name]} {
        return [dict get $::kind_of $name]
    }

    # Clock-gate enables of the splitter end inside it
    if {[in_unit $name [list $::splitter_unit]]} {
        return splitter
    }
    return register
}

# Launch delay, cell count and the three slowest cells of a path
proc key_stages {path_end} {
    set points  [get_property $path_end points]
    set launch  [get_property [lindex $points 0] arrival]
    set stages  {}
    set last    $launch
    set cells   0
    foreach point [lrange $points 1 end] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            incr cells
            lappend stages [list [expr {$arrival - $last}] [get_full_name $pin] \
                                [get_property [$pin instance] ref_name]]
        }
        set last $arrival
    }
    set slowest {}
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
        lassign $stage delay pin cell
        lappend slowest [format "%s (%s) %.1f ps" $pin $cell $delay]
    }
    if {![llength $slowest]} {
        lappend slowest none
    }
    return [format "launch %.1f ps, %d cells, slowest %s" $launch $cells [join $slowest {, }]]
}

# Logic cells of a path, registers and macros aside
proc logic_cells {path_end} {
    set names {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            set name [get_full_name [$pin instance]]
            if {![dict exists $::register_names $name]} {
                lappend names $name
            }
        }
    }
    return $names
}

set register_names [dict create]
foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] 1
}

# Worst path per endpoint and class: slack, start pin, start object. The
# logic cells of each negative endpoint's worst path are kept by class.
foreach class $class_names {
    set ends_of($class)     [dict create]
    set worst_of($class)    {}
    set negative_of($class) [dict create]
}

foreach {start objects} $starts {
    if {![llength $objects]} {
        continue
    }
    set path_ends [find_timing_paths -path_delay max -corner SS -from $objects \
                       -group_path_count 10000000 -endpoint_path_count 1]
    foreach path_end $path_ends {
        set end_pin   [get_property $path_end endpoint]
        set end_name  [get_full_name $end_pin]
        set class     [class_of $start [end_kind $end_pin]]
        set slack     [get_property $path_end slack]
        if {[dict exists $ends_of($class) $end_name] && [dict get $ends_of($class) $end_name] <= $slack} {
            continue
        }
        dict set ends_of($class) $end_name $slack
        if {$slack < 0} {
            dict set negative_of($class) $end_name [logic_cells $path_end]
        } else {
            dict unset negative_of($class) $end_name
        }
        if {![llength $worst_of($class)] || $slack < [lindex $worst_of($class) 0]} {
            set start_pin [get_property $path_end startpoint]
            set source    [expr {[$start_pin is_top_level_port] ? [get_full_name $start_pin] \
                                     : [get_full_name [$start_pin instance]]}]
            set worst_of($class) [list $slack [get_full_name $start_pin] $end_name $source [key_stages $path_end]]
        }
    }
}

# Threshold mix
set standard_cells 0
set slvt_cells     0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr standard_cells
        incr slvt_cells [string match *_ASAP7_75t_SL [$master getName]]
    }
}

# Every timed endpoint must fall in a class
set timed [dict create]
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 10000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path_end endpoint]] 1
}
set classed [dict create]
foreach class $class_names {
    set classed [dict merge $classed $ends_of($class)]
}
set unclassed [dict keys [dict filter $timed script {name value} {expr {![dict exists $classed $name]}}]]

# ------------------------------------------------------------------
# Threshold bound
# ------------------------------------------------------------------

# Fastest approved threshold of a cell, or none when it has it already.
# The restricted libraries hold approved cells only, so an SLVT flop or
# clock gate falls back to LVT.
proc fastest_twin {cell_name} {
    set base [regsub {_ASAP7_75t_(R|L|SL)$} $cell_name ""]
    foreach suffix {SL L} {
        set twin ${base}_ASAP7_75t_$suffix
        if {$twin eq $cell_name} {
            return {}
        }
        set found [get_lib_cells -quiet */$twin]
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    return {}
}

# Slack of a path with every standard cell on it, launch and capture
# included, at its fastest approved threshold; the cells are put back
# after. Sizes and buffers stay, so repair can do more than this.
# A swap drops the estimated parasitics of the cell's nets, so they are
# estimated again after the swaps and after the cells are put back.
proc threshold_bound {from to} {
    set path_end [lindex [find_timing_paths -path_delay max -corner SS -from $from -to $to] 0]
    set names [dict create]
    foreach point [get_property $path_end points] {
        set inst [[get_property $point pin] instance]
        if {![[get_property $point pin] is_top_level_port]} {
            dict set names [get_full_name $inst] 1
        }
    }
    set swapped {}
    foreach name [dict keys $names] {
        set cell [get_cells $name]
        set own  [get_property $cell ref_name]
        set twin [fastest_twin $own]
        if {[llength $twin]} {
            lappend swapped [list $cell [lindex [get_lib_cells */$own] 0]]
            replace_cell $cell $twin
        }
    }
    estimate_parasitics -placement
    set slack [get_property [lindex [find_timing_paths -path_delay max -corner SS -from $from -to $to] 0] slack]
    foreach entry $swapped {
        replace_cell {*}$entry
    }
    estimate_parasitics -placement
    return [list $slack [llength $swapped] [dict size $names]]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set summary [open $report_prefix.txt w]
set paths   $report_prefix\_paths.rpt
file delete -force $paths

proc say {line} {
    puts $line
    puts $::summary $line
}

say [format "path_classes: %s mode, core_clk %.0f ps, SS, placement parasitics, ideal clocks, %s" \
         $mode $core_period $::env(PATH_CLASS_ODB)]
say "path_classes: precedence [join $class_names {, }]"
say [format "path_classes: record loop of %d macros and %d registers in %s" \
         [llength $loop_macro_cells] [dict size $loop_names] [join $loop_units {, }]]
say [format "path_classes: %d endpoints timed, %d in no class" [dict size $timed] [llength $unclassed]]
say [format "path_classes: %d standard cells, %d SLVT" $standard_cells $slvt_cells]

set empty {}
foreach class $class_names {
    set count [dict size $ends_of($class)]
    if {!$count} {
        lappend empty $class
        say "class $class matches no endpoint"
        continue
    }
    set below 0
    dict for {name slack} $ends_of($class) {
        if {$slack < 0} {
            incr below
        }
    }
    lassign $worst_of($class) slack start_name end_name source stages
    say [format "class %s worst %.1f ps, %d endpoints below 0, worst path %s -> %s" \
             $class $slack $below $start_name $end_name]
    say [format "  %s: %d endpoints timed; %s" $class $count $stages]

    set negative_cells [dict create]
    dict for {name cells} $negative_of($class) {
        foreach cell $cells {
            dict set negative_cells $cell 1
        }
    }
    set from [expr {[llength [get_ports -quiet $source]] ? [get_ports $source] : [get_cells $source]}]
    set to   [expr {[llength [get_ports -quiet $end_name]] ? [get_ports $end_name] : [get_pins $end_name]}]

    # The path report must repeat the worst path
    set again [get_property [lindex [find_timing_paths -path_delay max -corner SS -from $from -to $to] 0] slack]
    if {abs($again - $slack) > 0.05} {
        error [format "path_classes: the worst path of class %s reads %.1f ps again, not %.1f ps" $class $again $slack]
    }
    set channel [open $paths a]
    puts $channel "Class $class, worst of $count endpoints"
    close $channel
    report_checks -path_delay max -corner SS -from $from -to $to -fields {slew capacitance fanout} -digits 1 >> $paths

    lassign [threshold_bound $from $to] bound swaps cells
    say [format "  %s: %d logic cells on negative paths; worst path at the fastest approved thresholds %.1f ps (%d of %d cells changed)" \
             $class [dict size $negative_cells] $bound $swaps $cells]
}

puts $summary "\nRecord loop registers by group"
dict for {group count} [lsort -stride 2 -index 0 $loop_groups] {
    puts $summary [format "  %-48s %4d" $group $count]
}
close $summary

if {[llength $empty]} {
    error "path_classes: no endpoint in class [join $empty {, }]"
}
if {[llength $unclassed]} {
    error "path_classes: [llength $unclassed] endpoints in no class, first [lrange $unclassed 0 4]"
}
