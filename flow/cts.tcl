# ------------------------------------------------------------------
# cts.tcl    Clock trees, macro clocks and timing repair
# ------------------------------------------------------------------

# CTS_STEP is "tree" (checkpoint 4_1_cts), "repair" (4_2_cts, functional
# mode) or "shift" (4_cts, hold in shift mode). Each step reads the SDC
# once: OpenSTA crashes when set_load reaches the supply ports of a design
# whose timing graph is already built, as a second read would.
source flow/openroad_setup.tcl
source flow/stage_procs.tcl
set step $::env(CTS_STEP)
set input [dict get {tree 3_scan repair 4_1_cts shift 4_2_cts} $step]
load_design $::env(RESULTS_DIR)/$input.odb
if {$step ne "tree"} {
    set ::clock_tree_built 1
}
if {$step eq "shift"} {
    set ::SIGNOFF_MODE shift
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clock nets route on M4 to M7. The platform's clock estimate of 51 ohm/um
# is far above those layers' 12 to 20 ohm/um and would size the tree for
# wires that are never built.
set_wire_rc -clock -layer M5
if {$step ne "tree"} {
    read_stage_parasitics $input
}
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
if {[regexp {\[WARNING STA-} [utl::teeStringEnd]]} {
    error "cts: the SDC raised warnings"
}
check_endpoints cts [expr {$step eq "shift" ? "shift" : "func"}]

collect_held_objects

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$step eq "tree"} {

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

# The tree builder puts the macros on a tree of their own, balanced apart
# from the registers. Their clock pins leave the net for the build and are
# hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set clock [get_name [lindex [get_property $pin clocks] 0]]
            lappend macro_clocks [list $iterm $net $clock]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off their nets"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# LVT buffers only. The tree builder stops splitting a region at
# the design's fanout limit, and a limit of 8 for this step keeps leaves of
# the gated trees small enough for 60 ps clock-pin slew at the typical corner.
set_max_fanout 8 [current_design]
lock_edge_cells 0
lock_corridor_nets 0

# No SLVT cell may sit on a clock net. The builder's dummy loads and the
# repeaters of repair_clock_nets come from the whole library, so this step
# offers them LVT alone, as the tree's own buffers.
set_dont_use [get_lib_cells {*_ASAP7_75t_SL *_ASAP7_75t_R}]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -buf_list                      $clock_buffers \
    -root_buf                      BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size          12 \
    -sink_clustering_max_diameter  30 \
    -repair_clock_nets

# The tree's root stands at the centre of its sinks, and the port's own
# driver would carry the wire from the north edge to it. A buffer beside
# each clock pin drives that wire instead.
foreach port {core_clk fabric_clk} {
    set pin_box [[$block findBTerm $port] getBBox]
    set core    [$block getCoreArea]
    set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - 2000) / double($dbu)}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - 1000) / double($dbu)}]
    insert_buffer -net $port -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name clkbuf_port_$port -net_name ${port}_port_buffered
}
repair_clock_nets -max_wire_length 60

# ------------------------------------------------------------------
# Leaf placement
# ------------------------------------------------------------------

# The builder leaves the last buffer of a gated tree at its branch point,
# up to 45 um from its flops, and once routed such leaves reached 74 ps at
# the typical corner against the 60 ps clock-pin limit. A leaf buffer
# further than 10 um from the centre of its loads moves there, and a leaf
# whose loads span more than 20 um first gets a twin on the same input
# net, which takes the half of the loads on the far side.
proc move_to_loads {inst net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_point $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] x y
    if {abs($cx - $x) + abs($cy - $y) > 10 * $::dbu} {
        $inst setLocation $cx $cy
        return 1
    }
    return 0
}

# A tree net may drive flops beside buffers of the next level, and such a
# flop can hang on a trunk wire (72 ps at the typical corner, 45 um from
# its driver, in run signoff-3). The flops of such a net that stand more
# than 15 um from the driver move to a leaf buffer of their own, driven
# from the same net, which the steps below place and balance like any other
# leaf. Flops near the driver stay, because the extra level made the
# late gated trees of the rate output 26 ps later still in a trial and put
# 128 port registers outside the skew window.
proc is_flop {master} {
    return [regexp {^(SDF|DFF)} [$master getName]]
}

# The builder's dummy loads are buffers whose output drives nothing
proc is_dummy {inst} {
    return [expr {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"}]
}

set separated 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set flops {}
    set inner 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![is_flop $master]} {
            if {![is_dummy [$iterm getInst]]} {
                incr inner
            }
            continue
        }
        lassign [pin_point $iterm] x y
        lassign [pin_point $driver] dx dy
        if {abs($x - $dx) + abs($y - $dy) > 15 * $dbu} {
            lappend flops $iterm
        }
    }
    if {!$inner || ![llength $flops]} {
        continue
    }
    set master [expr {[llength $flops] > 4 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set leaf_buffer [odb::dbInst_create $block [$db findMaster $master] clkbuf_flops_$separated]
    set leaf_net [odb::dbNet_create $block clknet_flops_$separated]
    $leaf_net setSigType CLOCK
    [$leaf_buffer findITerm A] connect $net
    [$leaf_buffer findITerm Y] connect $leaf_net
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    $leaf_buffer setLocation {*}[[$driver getInst] getLocation]
    $leaf_buffer setPlacementStatus PLACED
    incr separated
}
puts "cts: $separated tree nets gave their flops a leaf buffer of their own"

# A half can still span more than 20 um, so the split repeats on the new
# leaves until none does. Each pass names its twins apart, since the
# database refuses a second instance of the same name.
set split 0
set moved 0
for {set pass 0} {$pass < 6} {incr pass} {
    set split_in_pass 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        # A leaf drives flops and the builder's dummy loads, nothing that
        # carries the clock on
        set sinks {}
        set inner 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} {
                incr inner
            }
            lassign [pin_point $iterm] x y
            lappend sinks [list $x $y $iterm]
        }
        if {$inner || [llength $sinks] < 2} {
            continue
        }
        set xs [lmap sink $sinks {lindex $sink 0}]
        set ys [lmap sink $sinks {lindex $sink 1}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set inst [$driver getInst]
        if {max($width, $height) <= 20 * $dbu} {
            if {$pass == 0} {
                incr moved [move_to_loads $inst $net]
            }
            continue
        }
        set axis [expr {$width > $height ? 0 : 1}]
        set sorted [lsort -integer -index $axis $sinks]
        set far [lrange $sorted [expr {[llength $sorted] / 2}] end]

        set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$pass]
        set leaf [odb::dbNet_create $block [$net getName]_split$pass]
        $leaf setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm Y] connect $leaf
        foreach sink $far {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $leaf
        }
        $twin setPlacementStatus PLACED
        move_to_loads $twin $leaf
        move_to_loads $inst $net
        incr split
        incr split_in_pass
    }
    if {!$split_in_pass} {
        break
    }
}
if {$split_in_pass} {
    error "cts: leaves still span more than 20 um after $pass passes"
}
puts "cts: $split spread leaves split in $pass passes, $moved leaf buffers moved to their loads"

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------

# Mean arrival of the flop clock pins of every leaf net at the slow corner,
# as a dict of clock, leaf net and arrival
proc leaf_arrivals {} {
    estimate_parasitics -placement
    set pins [dict create]
    foreach pin [all_registers -clock_pins] {
        if {![regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} {
            continue
        }
        set leaf [[sta::sta_to_db_pin $pin] getNet]
        foreach clock [get_property $pin clocks] {
            dict lappend pins [list [get_name $clock] $leaf] [get_property $pin arrival_max_rise]
        }
    }
    set found [dict create]
    dict for {key values} $pins {
        dict set found {*}$key [mean $values]
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------
# Delay buffers ahead of clock gates
# ------------------------------------------------------------------

# The builder balances each gated tree as a single sink, so its latency
# buffers (delaybuf_*) can stand ahead of a gate whose own tree is the
# deepest of the clock. That left the rate output registers behind the
# beat gates 60 ps after the mean of core_clk at the slow corner, at the
# edge of the port skew window. For a gate whose flops are more than 20 ps
# after the mean of all flops of its clock, the nearest latency buffer
# above it is taken out. Where none is left, the gate takes its clock from
# the input of the buffer that drives it, if that buffer's own driver
# stands within 25 um, so that no long wire comes onto the gate's clock
# pin. The check repeats, and the leaf balance below then delays any branch
# that this left early.
proc gate_flop_arrivals {gate} {
    set arrivals {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop [$inst getMaster]]} {
                lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            } elseif {[string match BUF* [[$inst getMaster] getName]] && ![is_dummy $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $arrivals
}

proc latency_buffer_above {gate} {
    set net [[$gate findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return NULL
        }
        if {[string match delaybuf_* [$inst getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set_propagated_clock [all_clocks]
set removed 0
set raised 0
for {set pass 0} {$pass < 4} {incr pass} {
    set moved_up 0
    set flop_means [dict map {clock leaves} [leaf_arrivals] {
        mean [dict values $leaves]
    }]
    set late_buffers [dict create]
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set arrivals [gate_flop_arrivals $gate]
        set clock [get_name [lindex [get_property [get_pins [$gate getName]/CLK] clocks] 0]]
        if {![llength $arrivals] || [mean $arrivals] - [dict get $flop_means $clock] <= 20} {
            continue
        }
        set late [expr {[mean $arrivals] - [dict get $flop_means $clock]}]
        set buffer [latency_buffer_above $gate]
        if {$buffer ne "NULL"} {
            dict set late_buffers [$buffer getName] $buffer
            puts [format "cts: %s flops %.0f ps after the mean, %s taken out above it" [plain_name $gate] \
                      $late [$buffer getName]]
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set driver [driver_of [$clock_pin getNet]]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        set upper_driver [driver_of $upper]
        if {[llength [$upper getBTerms]] || $upper_driver eq "NULL"} {
            continue
        }
        lassign [pin_point $upper_driver] ux uy
        lassign [pin_point $clock_pin] gx gy
        if {abs($ux - $gx) + abs($uy - $gy) > 25 * $dbu} {
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $upper
        incr raised
        incr moved_up
        puts [format "cts: %s flops %.0f ps after the mean, clocked one level up" [plain_name $gate] $late]
    }
    if {![dict size $late_buffers] && !$moved_up} {
        break
    }
    dict for {name buffer} $late_buffers {
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        set loads  [lmap iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        odb::dbInst_destroy $buffer
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        incr removed
    }
}
puts "cts: $removed latency buffers taken out above late clock gates, $raised gates clocked one level up"

# ------------------------------------------------------------------
# Port register branches
# ------------------------------------------------------------------

# Input delays count from the mean clock arrival with a minimum of 0, so a
# first-rank flop clocked after the mean needs hold buffers on every bus
# bit. Leaves whose flops all capture input ports are therefore clocked
# early, and leaves whose flops all launch output ports late, both within
# the port-skew window. The offsets are late arrivals at the slow corner
# against the mean of all flops of the clock. They are derived in the
# specification, section 7.1.
set port_offsets [dict create early -50 late 50]

# Flops whose D input a data input port reaches, and flops that launch a
# path to an output port. Clock, reset and test inputs are left out.
set input_flops  [dict create]
set output_flops [dict create]
set static_inputs {core_clk fabric_clk core_rst_n fabric_rst_n scan_en test_mode}

# rate_ready reaches only the beat buffer's pointers, its count and the
# output register's gate. An early leaf there would take its offset from
# the one cycle that the ready path has, so those flops stay at the mean
# and take hold buffers instead.
set mean_capture_inputs {rate_ready}
foreach port [all_inputs] {
    if {[get_name $port] in [concat $static_inputs $mean_capture_inputs]} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
            dict set input_flops [[$iterm getInst] getName] 1
        }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [is_flop [[$iterm getInst] getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set output_flops [[$iterm getInst] getName] 1
        }
    }
}

# A leaf is early when every flop on it captures an input port and none
# launches to an output, late in the opposite case. Spare flops capture
# and launch nothing, so they leave a leaf's class as it is.
proc leaf_class {net} {
    set kinds {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_flop [[$iterm getInst] getMaster]]
                || [string match spare_* [[$iterm getInst] getName]]} {
            continue
        }
        set name [[$iterm getInst] getName]
        set input  [dict exists $::input_flops $name]
        set output [dict exists $::output_flops $name]
        lappend kinds [expr {$input && !$output ? "early" : (!$input && $output ? "late" : "none")}]
    }
    set kinds [lsort -unique $kinds]
    return [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "none"}]
}

# Root of the tree above a net: the first net up the tree whose driver is
# not a buffer, a clock port's net or a clock gate's output
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Buffers below a net down to the clock gates, without the builder's dummy
# loads and without the buffers beside the clock ports
proc tree_buffers_below {net} {
    set buffers {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [is_dummy $inst]} {
                continue
            }
            if {![llength [$current getBTerms]]} {
                lappend buffers $inst
            }
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    return $buffers
}

# Only a net that drives flops and dummy loads alone may move, since a net
# that carries the clock on could be fed from its own subtree
proc drives_flops_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_flop [$inst getMaster]] && ![is_dummy $inst]} {
            return 0
        }
    }
    return 1
}

# A tree buffer left without loads goes, and so do the buffers above it
# that this leaves without loads
proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set inst [$driver getInst]
        set upper [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upper
    }
}

# Mean arrival of all flops of each clock, from the leaf arrivals
proc flop_mean_arrivals {{arrivals ""}} {
    if {$arrivals eq ""} {
        set arrivals [leaf_arrivals]
    }
    set found [dict create]
    dict for {clock leaves} $arrivals {
        set values {}
        dict for {leaf arrival} $leaves {
            set flops 0
            foreach iterm [$leaf getITerms] {
                if {[$iterm isInputSignal] && [is_flop [[$iterm getInst] getMaster]]} {
                    incr flops
                }
            }
            lappend values {*}[lrepeat $flops $arrival]
        }
        dict set found $clock [mean $values]
    }
    return $found
}

# The flops of an early leaf of the free-running tree move one level up,
# onto new leaf buffers fed from the net above their old parent, which
# skips one buffer stage of about 30 ps at the slow corner. A trial that
# fed the old leaf buffers from that net instead overloaded it and gained
# only a third of that.
set groups [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![drives_flops_only $net] || [leaf_class $net] ne "early"} {
        continue
    }
    set leaf_driver [driver_of $net]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
        continue
    }
    set feed [[[$leaf_driver getInst] findITerm A] getNet]
    set parent_driver [driver_of $feed]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
        continue
    }
    set upper [[[$parent_driver getInst] findITerm A] getNet]
    if {[llength [$upper getBTerms]] || ![llength [[tree_root $upper] getBTerms]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [[$iterm getInst] getMaster]]} {
            lassign [pin_point $iterm] x y
            dict lappend groups $feed [list $x $y $iterm]
        }
    }
}

# The flops of each group go to new leaves of at most 16 flops and 20 um,
# taken in order along the longer side of the group, like the leaves that
# the split above leaves
set branches 0
set moved_flops 0
dict for {feed sinks} $groups {
    set upper [[[[driver_of $feed] getInst] findITerm A] getNet]
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set count [expr {([llength $sorted] + 15) / 16}]
    set size  [expr {([llength $sorted] + $count - 1) / $count}]
    set chunks {}
    set chunk {}
    foreach sink $sorted {
        if {[llength $chunk] == $size || ([llength $chunk] && [lindex $sink $axis] - [lindex $chunk 0 $axis] > 20 * $dbu)} {
            lappend chunks $chunk
            set chunk {}
        }
        lappend chunk $sink
    }
    lappend chunks $chunk
    foreach chunk $chunks {
        set branch [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] clkbuf_port_early_$branches]
        set branch_net [odb::dbNet_create $block clknet_port_early_$branches]
        $branch_net setSigType CLOCK
        [$branch findITerm A] connect $upper
        [$branch findITerm Y] connect $branch_net
        $branch setLocation [expr {round([mean [lmap sink $chunk {lindex $sink 0}]])}] \
            [expr {round([mean [lmap sink $chunk {lindex $sink 1}]])}]
        $branch setPlacementStatus PLACED
        foreach sink $chunk {
            set iterm [lindex $sink 2]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $branch_net
            remove_unloaded_buffers $old
            incr moved_flops
        }
        incr branches
    }
}
puts "cts: $moved_flops flops of early port-register leaves moved to $branches leaves one level up"

# ------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------

# The builder balances the gated trees against the free one only coarsely
# and left the leaves of core_clk spread over about 100 ps at the slow
# corner. A leaf more than 15 ps ahead of its clock's median gets one more
# buffer of its driver's size in front of its flops, two if it is more than
# 45 ps ahead. On a tree net that also drives buffers of the next level,
# the buffers go in front of its flops alone, since a buffer in front of
# the whole net would delay the leaves below it as well. Port-register
# leaves aim at the mean of the flops plus their class offset instead, and
# a late one may get a third buffer.
set added 0
set arrivals [leaf_arrivals]
set flop_means [flop_mean_arrivals $arrivals]
dict for {clock leaves} $arrivals {
    set sorted [lsort -real [dict values $leaves]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    dict for {leaf arrival} $leaves {
        set class [leaf_class $leaf]
        set target $median
        if {$class ne "none"} {
            set target [expr {[dict get $flop_means $clock] + [dict get $port_offsets $class]}]
        }
        set ahead [expr {$target - $arrival}]
        if {$ahead < 15} {
            continue
        }
        set driver [[driver_of $leaf] getInst]
        set master BUFx8_ASAP7_75t_L
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set master [[$driver getMaster] getName]
        }
        set box [$driver getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set flop_pins {}
        set first_flop ""
        set inner 0
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_flop [[$iterm getInst] getMaster]]} {
                lappend flop_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set first_flop $iterm
            } elseif {![is_dummy [$iterm getInst]]} {
                incr inner
            }
        }
        for {set stage 0} {$stage < ($ahead > 75 ? 3 : ($ahead > 45 ? 2 : 1))} {incr stage} {
            if {$inner} {
                insert_buffer -load_pins $flop_pins -buffer_cell $master -location $location \
                    -buffer_name clkbuf_balance_$added -net_name clknet_balance_$added
                set inserted [[driver_of [$first_flop getNet]] getInst]
                set flop_pins [get_pins [$inserted getName]/A]
                set first_flop [$inserted findITerm A]
            } else {
                insert_buffer -net [$leaf getName] -buffer_cell $master -location $location \
                    -buffer_name clkbuf_balance_$added -net_name clknet_balance_$added
            }
            incr added
        }
    }
}
set arrivals [leaf_arrivals]
set flop_mean [flop_mean_arrivals $arrivals]
puts "cts: $added leaf buffers added"
dict for {clock leaves} $arrivals {
    set sorted [lsort -real [dict values $leaves]]
    puts [format "cts: %s leaves from %.0f to %.0f ps at the slow corner, median %.0f ps" \
              $clock [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# ------------------------------------------------------------------
# Macro clocks on the register tree
# ------------------------------------------------------------------

# Each macro clock pin gets its own buffer beside the pin, driven from the
# input of a tree buffer within 40 um, so that the new buffer arrives with
# that one. The macros' input pins need 50 ps of hold and their read data
# starts the record loop, which is the critical setup path, while their
# inputs have over 300 ps of setup slack. The macro clocks therefore aim
# 50 ps ahead of the flops' mean at the slow corner (specification,
# section 7.1). Of the buffers in reach, the one whose output is nearest
# that target is taken.
set macro_offset -50
set reach [expr {40 * $dbu}]

# The buffer in reach whose output, moved by the bias, is nearest the
# target. Returns the buffer and its output arrival.
proc macro_source {iterm net target bias} {
    lassign [pin_point $iterm] x y
    set candidates {}
    foreach leaf [tree_buffers_below $net] {
        if {[string match clkbuf_macro_* [$leaf getName]]} {
            continue
        }
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        set arrival [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
        lappend candidates [list $distance [expr {abs($arrival + $bias - $target)}] $leaf $arrival]
    }
    if {![llength $candidates]} {
        error "cts: no buffer on the tree of [[$iterm getInst] getName]"
    }
    set candidates [lsort -real -index 0 $candidates]
    set near [lmap candidate $candidates {
        if {[lindex $candidate 0] > $::reach && $candidate ne [lindex $candidates 0]} continue
        set candidate
    }]
    return [lrange [lindex [lsort -real -index 1 $near] 0] 2 3]
}

set macro_buffers {}
foreach entry $macro_clocks {
    lassign $entry iterm net clock
    lassign [pin_point $iterm] x y
    set macro_name [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
    set target [expr {[dict get $flop_mean $clock] + $macro_offset}]
    lassign [macro_source $iterm $net $target 0] leaf estimate

    set name [string map {/ _ . _} $macro_name]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_macro_$name]
    set clock_net [odb::dbNet_create $block clknet_macro_$name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $entry $buffer $estimate]
}

# The new buffer's wire and load make it later than the buffer it copies,
# by up to 45 ps in a trial. Each macro more than 8 ps off its target
# therefore picks its source once more, with its own measured difference
# as the bias.
estimate_parasitics -placement
set corrections {}
foreach item $macro_buffers {
    lassign $item entry buffer estimate
    lassign $entry iterm net clock
    set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    set target [expr {[dict get $flop_mean $clock] + $macro_offset}]
    set bias [expr {[get_property $pin arrival_max_rise] - $estimate}]
    if {abs($estimate + $bias - $target) > 8} {
        lappend corrections [list $iterm $net $buffer $target $bias]
    }
}
foreach item $corrections {
    lassign $item iterm net buffer target bias
    lassign [macro_source $iterm $net $target $bias] leaf estimate
    set source [[$leaf findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
}
puts "cts: [llength $macro_buffers] macro clock buffers, [llength $corrections] moved to another source"

# ------------------------------------------------------------------
# Arrivals of the port registers and macros
# ------------------------------------------------------------------

# Every port-register leaf must stand within the port-skew window of the
# flops' mean at the slow corner (5% of the period, 58.8 ps), and the
# early and late classes must sit on their side of the mean.
set arrivals [leaf_arrivals]
set flop_mean [flop_mean_arrivals $arrivals]
set outside 0
dict for {clock leaves} $arrivals {
    set offsets [dict create early {} late {} none {}]
    dict for {leaf arrival} $leaves {
        set class [leaf_class $leaf]
        set offset [expr {$arrival - [dict get $flop_mean $clock]}]
        dict lappend offsets $class $offset
        if {$class ne "none" && abs($offset) > 58.8} {
            puts [format "cts: %s leaf %s at %+.1f ps, outside the port-skew window" $class [$leaf getName] $offset]
            incr outside
        }
    }
    dict for {class values} $offsets {
        if {[llength $values]} {
            set sorted [lsort -real $values]
            puts [format "cts: %s %-5s leaves %4d, %+.1f to %+.1f ps from the flops' mean, mean %+.1f ps" \
                      $clock $class [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [mean $sorted]]
        }
    }
}
foreach entry $macro_clocks {
    lassign $entry iterm net clock
    set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    puts [format "cts: macro %s at %+.1f ps from the flops' mean" [get_full_name $pin] \
              [expr {[get_property $pin arrival_max_rise] - [dict get $flop_mean $clock]}]]
}
if {$outside} {
    error "cts: $outside port-register leaves outside the port-skew window"
}

source flow/scan_order.tcl
order_scan_chains $::env(REPORTS_DIR)/scan_chains.txt

lock_corridor_nets 1
lock_edge_cells 1
detailed_placement
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_stage_parasitics 4_1_cts
exit
}

# ------------------------------------------------------------------
# Hold in shift mode
# ------------------------------------------------------------------

# Shift mode holds scan_en and test_mode at 1, so every clock gate is open.
# Its own hold misses, at the bus inputs above all, are repaired here.
# Setup has 10 ns.
if {$step eq "shift"} {
    estimate_parasitics -placement
    timing_summary "cts: shift mode, before hold repair"
    set cells_start [llength [$block getInsts]]
    lock_edge_cells 0
    lock_corridor_nets 0
    repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 30
    lock_corridor_nets 1
    lock_edge_cells 1
    puts "cts: shift hold repair added [expr {[llength [$block getInsts]] - $cells_start}] buffers"
    detailed_placement
    check_placement -verbose
    global_connect
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    write_db $::env(RESULTS_DIR)/4_cts.odb
    write_stage_parasitics 4_cts
    timing_summary "cts: shift mode, after hold repair"
    exit
}

# ------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------

estimate_parasitics -placement
timing_summary "cts: after the tree"

set report $::env(REPORTS_DIR)/4_cts.rpt
report_clock_skew -setup > $report
report_clock_skew -hold  >> $report
report_worst_slack -max  >> $report
report_worst_slack -min  >> $report
report_tns -max          >> $report
report_tns -min          >> $report

# ------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------

set cells_start [llength [$block getInsts]]
lock_edge_cells 0
repair_design
lock_edge_cells 1
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 2000
set cells_setup [llength [$block getInsts]]
lock_edge_cells 0
lock_corridor_nets 0
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 30
lock_corridor_nets 1
lock_edge_cells 1
set cells_hold [llength [$block getInsts]]
puts "cts: design and setup repair added [expr {$cells_setup - $cells_start}] cells"
puts "cts: hold repair added [expr {$cells_hold - $cells_setup}] buffers"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/4_2_cts.odb
write_stage_parasitics 4_2_cts

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
timing_summary "cts: after repair"
report_clock_skew -setup >> $report
report_clock_skew -hold  >> $report
report_worst_slack -max  >> $report
report_worst_slack -min  >> $report
report_tns -max          >> $report
report_tns -min          >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -fields {slew capacitance fanout} >> $report
