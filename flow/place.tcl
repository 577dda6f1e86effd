# ------------------------------------------------------------------
# place.tcl    Pass-through ranks, placement and timing repair
# ------------------------------------------------------------------

source flow/openroad_setup.tcl
source flow/stage_procs.tcl

# Step global writes 3_1_place_gp. Step shift repairs the shift-mode reset
# paths on 3_2_spares, which adds the spare islands, and step detail
# continues from there to 3_place.
set step $::env(PLACE_STEP)
load_design $::env(RESULTS_DIR)/[dict get {global 2_pdn.odb shift 3_2_spares.odb detail 3_2_shift.odb} $step]
if {$step eq "shift"} {
    set ::SIGNOFF_MODE shift
}

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Any warning while the SDC is read, such as a name that matches nothing,
# stops the flow.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-} $sdc_messages]} {
    error "place: the SDC raised warnings"
}

# The chains are stitched after placement, so the scan inputs are still
# tied here and the count is printed only.
check_endpoints place [expr {$step eq "shift" ? "shift" : "func"}] 0

# Unconstrained endpoints, unclocked registers, open loops. Missing port
# delays are left out: the reset inputs are bounded by set_max_delay alone.
# The shift step skips it. In shift mode it reports the first stage of the
# core status synchronizer as unconstrained. This step only repairs, and
# sign-off times the shift mode in full.
if {$step ne "shift"} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set setup_messages [string trim [utl::teeStringEnd]]
    if {$setup_messages ne ""} {
        error "place: check_setup is not clean"
    }
}

if {$step eq "global"} {

    # --------------------------------------------------------------
    # Port buffers
    # --------------------------------------------------------------

    buffer_ports -inputs -outputs

    # --------------------------------------------------------------
    # Pass-through ranks
    # --------------------------------------------------------------

    # Each rank flop and its port buffer stand on the row at their bit's pin
    # height, as close to their edge as the taps allow, buffer outermost:
    # rank 1 from the west, rank 2 from the east. Locked there, every bus
    # wire runs straight.
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }

    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    set site        [[lindex [$block getRows] 0] getSite]
    set site_width  [$site getWidth]
    set row_height  [$site getHeight]
    set core_bottom [[$block getCoreArea] yMin]
    set core_left   [[$block getCoreArea] xMin]
    set core_right  [[$block getCoreArea] xMax]

    proc free_at {row_y left right} {
        if {![dict exists $::occupied $row_y]} {
            return 1
        }
        foreach interval [dict get $::occupied $row_y] {
            lassign $interval low high
            if {$left < $high && $right > $low} {
                return 0
            }
        }
        return 1
    }

    # First free site from the edge, on the pin's row or up to two rows away
    proc place_at_edge {inst pin_y from_west} {
        set width [[$inst getMaster] getWidth]
        set row_index [expr {($pin_y - $::core_bottom) / $::row_height}]
        foreach offset {0 1 -1 2 -2} {
            set row_y [expr {$::core_bottom + ($row_index + $offset) * $::row_height}]
            if {![dict exists $::rows $row_y]} {
                continue
            }
            foreach segment [dict get $::rows $row_y] {
                lassign $segment left right orientation
                if {$from_west && $left != $::core_left || !$from_west && $right != $::core_right} {
                    continue
                }
                set sites [expr {($right - $left - $width) / $::site_width}]
                for {set slot 0} {$slot <= $sites} {incr slot} {
                    set x [expr {$left + ($from_west ? $slot : $sites - $slot) * $::site_width}]
                    if {[free_at $row_y $x [expr {$x + $width}]]} {
                        dict set ::edge_places [$inst getName] [list $x $row_y $orientation]
                        dict lappend ::occupied $row_y [list $x [expr {$x + $width}]]
                        return
                    }
                }
            }
        }
        error "place: no free site for [$inst getName] near its bus pin"
    }

    # Nearest free site at or east of x on the pin's row or up to two rows
    # away, to the row that costs the least in x and y together
    proc place_east_of {inst pin_y x_target} {
        set width [[$inst getMaster] getWidth]
        set row_index [expr {($pin_y - $::core_bottom) / $::row_height}]
        set best {}
        foreach offset {0 1 -1 2 -2} {
            set row_y [expr {$::core_bottom + ($row_index + $offset) * $::row_height}]
            if {![dict exists $::rows $row_y]} {
                continue
            }
            foreach segment [dict get $::rows $row_y] {
                lassign $segment left right orientation
                set first [expr {max(0, ($x_target - $left + $::site_width - 1) / $::site_width)}]
                set sites [expr {($right - $left - $width) / $::site_width}]
                for {set slot $first} {$slot <= $sites} {incr slot} {
                    set x [expr {$left + $slot * $::site_width}]
                    if {[free_at $row_y $x [expr {$x + $width}]]} {
                        set cost [expr {$x - $x_target + abs($offset) * $::row_height}]
                        if {![llength $best] || $cost < [lindex $best 0]} {
                            set best [list $cost $x $row_y $orientation]
                        }
                        break
                    }
                }
            }
        }
        if {![llength $best]} {
            error "place: no free site for [$inst getName] east of the corridor midpoint"
        }
        lassign $best cost x row_y orientation
        dict set ::edge_places [$inst getName] [list $x $row_y $orientation]
        dict lappend ::occupied $row_y [list $x [expr {$x + $width}]]
    }

    # Timing-driven global placement unlocks and moves these instances, so
    # they are locked again after it, found by name.
    set edge_places [dict create]
    proc lock_edge_places {} {
        dict for {name place} $::edge_places {
            set inst [$::block findInst $name]
            lassign $place x y orientation
            $inst setPlacementStatus PLACED
            $inst setOrient $orientation
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
        }
    }

    # The buffer on a port's net
    proc port_buffer {port} {
        foreach iterm [[$port getNet] getITerms] {
            return [$iterm getInst]
        }
        error "place: port [$port getName] has no buffer"
    }

    set rank_flops [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {(^|[./])u_passthru[./]rank([12])_q(?:_reg)?\[([0-9]+)\]} $name -> prefix rank bit]
                && [string match SDF* [[$inst getMaster] getName]]} {
            dict set rank_flops $rank $bit $inst
        }
    }
    foreach rank {1 2} {
        if {![dict exists $rank_flops $rank] || [dict size [dict get $rank_flops $rank]] != 1088} {
            error "place: rank $rank of the pass-through does not have 1088 flops"
        }
    }

    for {set bit 0} {$bit < 1088} {incr bit} {
        if {$bit < 1024} {
            set suffix data\[$bit\]
        } else {
            set suffix side\[[expr {$bit - 1024}]\]
        }
        set port  [$block findBTerm bus_in_$suffix]
        set pin_y [[$port getBBox] yCenter]
        place_at_edge [port_buffer $port] $pin_y 1
        place_at_edge [dict get $rank_flops 1 $bit] $pin_y 1

        set port  [$block findBTerm bus_out_$suffix]
        set pin_y [[$port getBBox] yCenter]
        place_at_edge [port_buffer $port] $pin_y 0
        place_at_edge [dict get $rank_flops 2 $bit] $pin_y 0
    }

    # --------------------------------------------------------------
    # Corridor repeaters
    # --------------------------------------------------------------

    # Each bit's wire from rank 1 to rank 2 already passes one inverter,
    # since the scan flops have only QN. That inverter becomes the bit's
    # repeater: INVx3 at the first free site east of the midpoint between
    # the ranks, which is the west edge of channel 2 wherever column C
    # stands and has no macro pins. Both halves of the wire are dont_touch,
    # so no repair rebuffers them.
    set repeater_master [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
    for {set bit 0} {$bit < 1088} {incr bit} {
        set first  [dict get $rank_flops 1 $bit]
        set second [dict get $rank_flops 2 $bit]
        set wire   [[$first findITerm QN] getNet]
        set loads  [lmap iterm [$wire getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set repeater [[lindex $loads 0] getInst]
        set onward   [[$repeater findITerm Y] getNet]
        if {[llength $loads] != 1 || ![string match INV* [[$repeater getMaster] getName]]
                || $onward ne [[$second findITerm D] getNet]} {
            error "place: bit $bit of the pass-through does not run through one inverter"
        }
        $repeater swapMaster $repeater_master
        lassign [dict get $edge_places [$first getName]] west_x row_y
        lassign [dict get $edge_places [$second getName]] east_x
        place_east_of $repeater $row_y [expr {($west_x + $east_x) / 2}]
        $wire setDoNotTouch 1
        $onward setDoNotTouch 1
    }
    lock_edge_places

    # --------------------------------------------------------------
    # Global placement
    # --------------------------------------------------------------

    global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
    lock_edge_places

    # Legalized, so that the checks here and the floorplan check in CI see
    # every cell on a row
    detailed_placement
    check_placement -verbose
    connect_supplies
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }

    write_db $::env(RESULTS_DIR)/3_1_place_gp.odb
    exit
}

# ------------------------------------------------------------------
# Shift-mode reset paths
# ------------------------------------------------------------------

# In shift mode test_mode takes each reset around its synchronizer, and the
# reset keeps its bound of one core period. In func mode the bypass gates
# hold a constant, so the functional repair sees neither their load nor
# their slew. At 1,111 ps one such NAND2 drove 42.8 fF with a 734 ps slew
# and left 65 endpoints at -97 ps (run trial-1111-1).
if {$step eq "shift"} {
    estimate_parasitics -placement
    timing_summary "place: shift mode, before repair"
    set cells_start [llength [$block getInsts]]
    repair_design
    repair_timing -setup -setup_margin 0 -repair_tns 100
    puts "place: shift-mode repair added [expr {[llength [$block getInsts]] - $cells_start}] cells"
    timing_summary "place: shift mode, after repair"
    write_db $::env(RESULTS_DIR)/3_2_shift.odb
    exit
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Setup only, hold waits for the clock tree
repair_timing -setup -setup_margin 0 -repair_tns 100

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell on its supply nets and on a row that reaches both rails
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db  $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
set report  $::env(REPORTS_DIR)/3_place.rpt
set summary $::env(REPORTS_DIR)/3_place_summary.txt

proc worst_path {args} {
    set paths [find_timing_paths -path_delay max -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return [list none "no path" ""]
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Record read-modify-write loop: record reads, engine register to engine
# register, and writes into the record macros
set record_macros [get_cells {u_engine.u_record_bank*.u_macro}]
set record_reads  [get_pins -of_objects $record_macros -filter "direction == output"]
set record_writes [get_pins -of_objects $record_macros -filter "direction == input"]
set engine_starts [get_pins -quiet {u_engine.*/CLK}]
set engine_ends   [get_pins -quiet {u_engine.*/D}]
set loop_paths [list \
    [worst_path -through $record_reads] \
    [worst_path -from $engine_starts -to $engine_ends] \
    [worst_path -to $record_writes]]

# Utilization with taps and macros, and the threshold flavour mix
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] / double($dbu) * [$core dy] / $dbu)}]

set channel [open $summary w]
puts $channel [format "%-32s %10.1f ps" "Worst setup slack, SS"    [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $channel [format "%-32s %10.1f ps" "Total negative slack, SS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
lassign [worst_path -from [all_registers -clock_pins] -to [all_registers -data_pins]] slack from to
puts $channel [format "%-32s %10s ps  %s -> %s" "Worst register path, SS" $slack $from $to]
lassign [worst_path -from [get_ports {scan_en test_mode}]] slack from to
puts $channel [format "%-32s %10s ps  %s -> %s" "Worst path from a test port, SS" $slack $from $to]
foreach label {"Loop, record read" "Loop, engine register" "Loop, record write"} path $loop_paths {
    lassign $path slack from to
    puts $channel [format "%-32s %10s ps  %s -> %s" $label $slack $from $to]
}
puts $channel [format "%-32s %10d" "Standard cells" $cells]
puts $channel [format "%-32s %10.1f %%" "SLVT share of standard cells" [expr {100.0 * $slvt / $cells}]]
puts $channel [format "%-32s %10.1f %%" "Utilization" $utilization]
close $channel

report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_checks -path_delay max -through $record_reads -fields {slew capacitance fanout} >> $report
report_checks -path_delay max -to $record_writes >> $report
