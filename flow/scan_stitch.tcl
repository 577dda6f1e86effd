# ------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ------------------------------------------------------------------

source flow/openroad_setup.tcl
source flow/stage_procs.tcl
set scan_input [expr {[info exists ::env(SCAN_INPUT)] ? $::env(SCAN_INPUT) : "$::env(RESULTS_DIR)/3_place.odb"}]
load_design $scan_input

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

utl::teeStringBegin
read_sdc $::env(SDC_FILE)
if {[regexp {\[WARNING STA-} [utl::teeStringEnd]]} {
    error "scan_stitch: the SDC raised warnings"
}

collect_held_objects

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [plain_name $bterm]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Input port behind a pin, through buffers only
proc buffered_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [plain_name $bterm]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc synchronizer_stage {name} {
    return [regexp {(^|[./])stage_q(\[[0-9]+\])*(\$[^./]*)?$} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------

# Spare flops keep SI and SE tied and stay out of the chains.
set chains_of_clock [dict create core_clk {0 1 2 3 4 5 6 7} fabric_clk {8}]
set flops_of_clock  [dict create core_clk {} fabric_clk {}]
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain_name $inst]
    if {[string match spare_* $name]} {
        incr spare_flops
        continue
    }
    if {[synchronizer_stage $name]} {
        error "scan_stitch: synchronizer stage $name is a scan flop"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_of_clock $root]} {
        error "scan_stitch: $name is clocked from '$root', not from a clock port"
    }
    if {[buffered_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        error "scan_stitch: the SE pin of $name does not come from scan_en"
    }
    dict lappend flops_of_clock $root $inst
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------

# The flops of a clock are cut into as many strips of equal count, west to
# east, as the clock has chains. Each chain runs north through the west half
# of its strip and back south through the east half, in bands about eight
# flops long, so that both ends lie near the scan pins on the south edge.
proc serpentine {flops north} {
    set count [llength $flops]
    if {$count == 0} {
        return {}
    }
    set points {}
    foreach inst $flops {
        lappend points [concat [centre $inst] [list $inst]]
    }
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
    set band   [expr {max(8.0 * $height / $count, 0.27)}]
    set bottom [lindex $ys 0]

    set keyed {}
    foreach point $points {
        lassign $point x y inst
        set index [expr {int(($y - $bottom) / $band)}]
        set along [expr {$index % 2 ? -$x : $x}]
        lappend keyed [list $index $along $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    if {!$north} {
        set keyed [lreverse $keyed]
    }
    return [lmap item $keyed {lindex $item 2}]
}

proc port_x {name} {
    return [[[$::block findBTerm $name] getBBox] xCenter]
}

set chain_flops [dict create]
dict for {clock chains} $chains_of_clock {
    set points {}
    foreach inst [dict get $flops_of_clock $clock] {
        lappend points [concat [centre $inst] [list $inst]]
    }
    set flops [lmap point [lsort -real -index 0 [lsort -real -index 1 $points]] {lindex $point 2}]

    # Strips west to east go to the chains whose scan_in pins lie west to east
    set chains [lsort -command {apply {{a b} {
        expr {[port_x "scan_in\[$a\]"] - [port_x "scan_in\[$b\]"]}
    }}} $chains]
    set count [llength $flops]
    set strips [llength $chains]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last  [expr {($strip + 1) * $count / $strips - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
                          [serpentine [lrange $members $half end] 0]]
        dict set chain_flops [lindex $chains $strip] $order
    }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# Every SI pin is tied low by its own cell. Ties left without a load are
# removed once the chains are connected.
set old_si_nets {}
proc connect_si {inst net} {
    set pin [$inst findITerm SI]
    set old [$pin getNet]
    if {$old ne "NULL"} {
        lappend ::old_si_nets $old
        $pin disconnect
    }
    $pin connect $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [plain_name $inst]_scan_out]
        $pin connect $net
    }
    return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_R]
set core [$block getCoreArea]

# Each scan_in port gets its own buffer beside its pin.
proc input_buffer {chain} {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $::block "scan_in\[$chain\]"]
        $port connect $port_net
    }
    if {[llength [$port_net getITerms]]} {
        error "scan_stitch: scan_in\[$chain\] already has loads"
    }
    set buffer [odb::dbInst_create $::block $::buffer_master scan_in_buffer_$chain]
    set net [odb::dbNet_create $::block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [$port getBBox]
    set x [expr {min(max([$box xCenter], [$::core xMin]), [$::core xMax] - [$::buffer_master getWidth])}]
    set y [expr {min(max([$box yCenter], [$::core yMin]), [$::core yMax] - [$::buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# The RTL ties scan_out low through a buffer. That buffer's input moves from
# the tie to the end of the chain.
proc output_buffer_input {chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set input [$inst findITerm A]
        set source [driver_of [$input getNet]]
        if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
            return $input
        }
        set net [$input getNet]
    }
    error "scan_stitch: scan_out\[$chain\] is not a tied buffer"
}

lock_edge_cells 0
lock_corridor_nets 0
set links [open $::env(REPORTS_DIR)/scan_chains_placed.txt w]
puts $links "# chain position flop clock x_um y_um"
puts $links "# Every link from a QN pin to the next SI pin inverts the shifted bit,"
puts $links "# as does the last link to scan_out. The link from scan_in does not."

set wire_um 0.0
set lengths {}
dict for {clock chains} $chains_of_clock {
    foreach chain $chains {
        set order [dict get $chain_flops $chain]
        set net [input_buffer $chain]
        set previous [centre [$block findInst scan_in_buffer_$chain]]
        set position 0
        foreach inst $order {
            connect_si $inst $net
            set net [output_net $inst]
            lassign [centre $inst] x y
            set wire_um [expr {$wire_um + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            set previous [list $x $y]
            puts $links [format "%d %4d %s %s %.2f %.2f" $chain $position [plain_name $inst] $clock $x $y]
            incr position
        }
        set last [lindex $order end]
        if {[synchronizer_stage [plain_name $last]]} {
            error "scan_stitch: chain $chain ends on a synchronizer stage"
        }
        set input [output_buffer_input $chain]
        set tie_net [$input getNet]
        $input disconnect

        # The chain end reaches scan_out through an AND with scan_en, so that
        # scan_out stays low in functional mode as the interface states.
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
        set gated [odb::dbNet_create $block scan_out_gated_$chain]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect [[$last findITerm SE] getNet]
        [$gate findITerm Y] connect $gated
        set spot [$last getBBox]
        $gate setLocation [$spot xMin] [$spot yMin]
        $gate setPlacementStatus PLACED
        $input connect $gated
        lappend old_si_nets $tie_net
        lappend lengths [llength $order]
    }
}
close $links
lock_corridor_nets 1
lock_edge_cells 1

# Ties without loads, in the order of their net IDs. OpenDB gives the IDs
# of destroyed objects to the next ones created, and later stages take
# objects in ID order, so an order that follows the Tcl handles (memory
# addresses) made two builds of the same inputs differ from here on.
set removed 0
set nets_by_id [dict create]
foreach net $old_si_nets {
    dict set nets_by_id [$net getId] $net
}
foreach id [lsort -integer [dict keys $nets_by_id]] {
    set net [dict get $nets_by_id $id]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                incr removed
            }
        }
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.10 * $shortest} {
    error "scan_stitch: chain lengths $lengths differ by more than 10%"
}
foreach chain [dict keys $chain_flops] {
    foreach inst [dict get $chain_flops $chain] {
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        if {$clock ne [expr {$chain == 8 ? "fabric_clk" : "core_clk"}]} {
            error "scan_stitch: [plain_name $inst] on chain $chain is clocked by $clock"
        }
    }
}

puts "scan_stitch: chain lengths $lengths, $removed tie cells removed, $spare_flops spare flops left out"
puts [format "scan_stitch: %.0f um of scan links between cell centres" $wire_um]

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

# The SDC holds scan_en and test_mode at 0 in functional mode, and repair
# leaves nets under case analysis alone, so scan_en reached every SE pin
# from its port without a buffer and the nets behind test_mode kept their
# slew. The hold is lifted for this repair, which then builds their trees,
# with a buffer beside the scan_en port as every other input has.
unset_case_analysis [get_ports {scan_en test_mode}]
set port_box [[$block findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer \
    -location [list [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax] - 1000) / double($dbu)}] \
                    [expr {max([$port_box yCenter], [$core yMin]) / double($dbu)}]]

# Every tie cell drives a single pin from beside it. Synthesis left one
# TIEHI for a hundred pins across the die.
foreach tie_pin [get_lib_pins {*/TIEHI*/H */TIELO*/L}] {
    repair_tie_fanout -separation 0.5 $tie_pin
}

estimate_parasitics -placement
lock_edge_cells 0
repair_design
lock_edge_cells 1
set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_stitch: scan_en port drives $fanout pins after repair"
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/3_scan.odb
