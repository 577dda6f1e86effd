# ------------------------------------------------------------------
# eco.tcl    Threshold swaps on the routed layout
# ------------------------------------------------------------------

# ECO_STEP is one of:
#   extract  parasitics of 5_route.odb into 5_route.spef
#   func     swaps for the functional mode, 5_route.odb to 5_eco_func.odb
#   shift    swaps for the shift mode, 5_eco_func.odb to 5_eco_shift.odb
#   check    functional hold after the shift swaps, to 5_eco.odb
# The mode of the SDC comes from SIGNOFF_MODE.
source flow/openroad_setup.tcl
source flow/stage_procs.tcl
set step    $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set inputs  [dict create extract 5_route func 5_route shift 5_eco_func check 5_eco_shift]
set outputs [dict create func 5_eco_func shift 5_eco_shift check 5_eco]
load_design $results/[dict get $inputs $step].odb
set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------

# Extraction drops the router's patches from the database, so it runs in
# a session of its own, and the others read its SPEF, one copy a corner.
# Swaps leave every wire and pin as it is, so the SPEF holds for them all.
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results/5_route.spef
    exit
}

proc reread_parasitics {} {
    foreach corner {SS FF} {
        read_spef -corner $corner $::results/5_route.spef
    }
}

# The parasitics come before the SDC, because the SDC picks the register
# whose clock arrival equals the mean as the reference of every port delay
# when it is read. Picked on unannotated timing, that register stood 16 ps
# from the mean at FF, and the input ports' hold read 16 ps better here
# than in sign-off.
reread_parasitics
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
if {[regexp {\[WARNING STA-} [utl::teeStringEnd]]} {
    error "eco: the SDC raised warnings"
}
set mode $::env(SIGNOFF_MODE)
check_endpoints eco $mode
timing_summary "eco: $mode, $step step, before"
set report $reports/5_eco_$step.rpt
report_checks -path_delay max -group_path_count 5 -format end >  $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

# ------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------

# An RVT cell and its LVT twin share one layout but for the threshold
# layer, so swaps need no new routing. A routed ECO that moved cells and
# routed their nets again ended in hundreds of thousands of router
# markers, and the resizer's own swap move stops the session here (a
# global-router callback without routes), so the swaps are made by script.
# The next faster twin: RVT to LVT, and LVT to SLVT where allowed
# Cells that drive a clock net keep their threshold. A hold swap on a
# tree buffer moved the launch and capture clocks of other paths and left
# a hold miss that the swapping session did not show.
proc on_clock_tree {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc faster_twin {inst allow_slvt} {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [on_clock_tree $inst]} {
        return "NULL"
    }
    # The restricted Liberty has no SLVT flop, latch or clock cell, while
    # the kit's LEF has them all, so a twin must have a timing view.
    if {([regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin]
            || ($allow_slvt && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]))
            && [llength [get_lib_cells -quiet */$twin]]} {
        return [[ord::get_db] findMaster $twin]
    }
    return "NULL"
}

proc path_cells {side slack_max} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 \
                          -slack_max $slack_max] {
        foreach pin [[$path_end path] pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst ne "NULL"} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    return $cells
}

# Each swap of this session, with the cell's master before it
set swapped [dict create]
proc swap_faster {inst {allow_slvt 0}} {
    set twin [faster_twin $inst $allow_slvt]
    if {$twin eq "NULL"} {
        return 0
    }
    dict set ::swapped [$inst getName] [$inst getMaster]
    $inst swapMaster $twin
    return 1
}

# A swap that shortens a path that fails hold is taken back
proc take_back_for_hold {candidates} {
    set restored 0
    dict for {name inst} [path_cells min 0] {
        if {[dict exists $candidates $name]} {
            $inst swapMaster [dict get $candidates $name]
            dict unset ::swapped $name
            incr restored
        }
    }
    reread_parasitics
    return $restored
}

if {$step eq "check"} {
    set channel [open $results/5_eco_shift_swaps.txt r]
    set shift_swaps [dict create]
    foreach {name master} [read $channel] {
        dict set shift_swaps $name [[ord::get_db] findMaster $master]
    }
    close $channel
    puts "eco: [take_back_for_hold $shift_swaps] shift-mode swaps taken back for functional hold"
} else {

# Drivers of pins over their slew or capacitance limit
set violators $reports/5_eco_${step}_violators.rpt
report_check_types -max_slew -max_capacitance -violators > $violators
set channel [open $violators r]
set text [read $channel]
close $channel
set drivers [dict create]
set seen [dict create]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] 1
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst eq "NULL"} {
            error "eco: no database instance drives [get_full_name $pin]"
        }
        dict set drivers [$inst getName] $inst
    }
}
# A driver that is LVT already may take SLVT, whose share the cell audit
# bounds. Clock nets are left out, since the tree keeps RVT and LVT.
set count 0
dict for {name inst} $drivers {
    incr count [swap_faster $inst 1]
}
reread_parasitics
puts "eco: [dict size $seen] nets over their slew or capacitance limit, [dict size $drivers] drivers, $count swapped to a faster twin"

# Every RVT cell on a path within 15 ps of failing takes its LVT twin, and
# the round repeats on the new timing. The margin covers the spread of
# setup slack between two builds of the same inputs.
for {set round 1} {$round <= 20} {incr round} {
    set count 0
    dict for {name inst} [path_cells max 15] {
        incr count [swap_faster $inst]
    }
    reread_parasitics
    timing_summary "eco: swap round $round, $count cells to LVT"
    if {!$count} {
        break
    }
}
set restored [take_back_for_hold $swapped]
puts "eco: [dict size $swapped] cells kept on a faster twin, $restored taken back for hold"

if {$step eq "shift"} {
    set channel [open $results/5_eco_shift_swaps.txt w]
    dict for {name master} $swapped {
        puts $channel [list $name [$master getName]]
    }
    close $channel
}

}

# ------------------------------------------------------------------
# Hold margin
# ------------------------------------------------------------------

# A path with less than 3 ps of hold slack is slowed by swapping its LVT
# cells to their RVT twins, where the cell keeps more than 30 ps of setup
# slack. The extraction here equals sign-off's (run holdloss-1), so the
# threshold is the +3 ps aimed at in sign-off. The twins share one layout,
# so no wire changes. It runs in the functional mode only, in the func step
# and again in the fresh session of the check step, since the setup slack
# that guards it is that mode's.
proc slower_twin {inst} {
    if {[$inst isDoNotTouch] || [on_clock_tree $inst] || ![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_R} twin]} {
        return "NULL"
    }
    return [[ord::get_db] findMaster $twin]
}

proc setup_slack_of {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set slowed 0
for {set round 1} {$round <= 10 && $mode eq "func"} {incr round} {
    set count 0
    dict for {name inst} [path_cells min 3] {
        set twin [slower_twin $inst]
        if {$twin eq "NULL" || [setup_slack_of $inst] <= 30} {
            continue
        }
        $inst swapMaster $twin
        incr count
    }
    reread_parasitics
    incr slowed $count
    timing_summary "eco: hold round $round, $count cells to RVT"
    if {!$count} {
        break
    }
}
puts "eco: $slowed cells slowed to RVT for hold margin"

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

write_db $results/[dict get $outputs $step].odb

timing_summary "eco: $mode, $step step, after"
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
