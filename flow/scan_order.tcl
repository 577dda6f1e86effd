# ------------------------------------------------------------------
# scan_order.tcl    Scan chains reordered along the clock leaves
# ------------------------------------------------------------------

# A link between two flops of one leaf net sees no skew and no derate
# below the common leaf buffer, so it needs no hold buffer. Every leaf is
# put whole into one chain half, and each half is ordered leaf by leaf.

# Whether a buffer or scan-out gate input leads through buffers to a port
proc reaches_port {iterm port} {
    set inst [$iterm getInst]
    for {set depth 0} {$depth < 8} {incr depth} {
        set is_buffer [string match BUF* [[$inst getMaster] getName]]
        set is_gate   [string match scan_out_gate_* [$inst getName]]
        if {!$is_buffer && !$is_gate} {
            return 0
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set next ""
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [llength [$net getITerms]] != 2} {
            return 0
        }
        set inst $next
    }
    return 0
}

# SI pins reached from a net, through buffers
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Nearest stitched member of a half, as distance and course position
proc nearest_member {members ys x y} {
    set count [llength $members]
    set start [lsearch -sorted -real -bisect $ys $y]
    set best -1
    set position -1
    foreach step {-1 1} first [list $start [expr {$start + 1}]] {
        for {set i $first} {$i >= 0 && $i < $count} {incr i $step} {
            lassign [lindex $members $i] member_y member_x member_position
            set dy [expr {abs($member_y - $y)}]
            if {$best >= 0 && $dy >= $best} {
                break
            }
            set distance [expr {abs($member_x - $x) + $dy}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set position $member_position
            }
        }
    }
    return [list $best $position]
}

# Links across leaves, split leaves and link length
proc chain_figures {orders middles} {
    set across 0
    set wire 0
    set halves_of_leaf [dict create]
    set chain 0
    foreach order $orders middle $middles {
        set previous ""
        set position 0
        foreach flop $order {
            set leaf [[$flop findITerm CLK] getNet]
            dict set halves_of_leaf $leaf "$chain [expr {$position >= $middle}]" 1
            lassign [$flop getLocation] x y
            if {$previous ne ""} {
                if {$leaf ne $previous_leaf} {
                    incr across
                }
                set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
            }
            set previous $flop
            set previous_leaf $leaf
            set previous_x $x
            set previous_y $y
            incr position
        }
        incr chain
    }
    set split 0
    dict for {leaf halves} $halves_of_leaf {
        if {[dict size $halves] > 1} {
            incr split
        }
    }
    return [list $across $split $wire]
}

proc order_scan_chains {report_path} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # ------------------------------------------------------------------
    # Chains as stitched
    # ------------------------------------------------------------------

    set chain_count 0
    while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
        incr chain_count
    }
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend chains $chain
    }

    set flops_of [dict create]
    set entry_of [dict create]
    set exit_of  [dict create]
    foreach chain $chains {
        set flops {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while {[llength [set loads [scan_loads $net]]] == 1} {
            set flop [[lindex $loads 0] getInst]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        if {[llength $loads] > 1} {
            error "scan_order: chain $chain forks after [llength $flops] flops"
        }
        if {![llength $flops]} {
            error "scan_order: chain $chain holds no flop"
        }

        # Input of the path to scan_out, on the old last flop's QN net. The
        # gate on that path follows the chain's new end.
        set exit ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [reaches_port $iterm "scan_out\[$chain\]"]} {
                set exit $iterm
            }
        }
        if {$exit eq ""} {
            error "scan_order: chain $chain does not end on the scan_out\[$chain\] buffer"
        }
        dict set flops_of $chain $flops
        dict set entry_of $chain [[[lindex $flops 0] findITerm SI] getNet]
        dict set exit_of  $chain $exit
    }

    # ------------------------------------------------------------------
    # Halves, leaves and clocks
    # ------------------------------------------------------------------

    # Halves along the stitched course
    set half_of     [dict create]
    set position_of [dict create]
    set leaves      [dict create]
    set members_of  [dict create]
    foreach chain $chains {
        set flops [dict get $flops_of $chain]
        set middle [expr {[llength $flops] / 2}]
        set position 0
        foreach flop $flops {
            set half [list $chain [expr {$position >= $middle}]]
            lassign [$flop getLocation] x y
            dict set half_of $flop $half
            dict set position_of $flop $position
            dict lappend members_of $half [list $y $x $position]
            dict lappend leaves [[$flop findITerm CLK] getNet] $flop
            incr position
        }
    }
    set rows_of [dict create]
    dict for {half members} $members_of {
        set members [lsort -real -index 0 $members]
        dict set rows_of $half [list $members [lmap member $members {lindex $member 0}]]
    }

    set clock_of_leaf [dict create]
    foreach pin [all_registers -clock_pins] {
        set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
        dict set clock_of_leaf [[sta::sta_to_db_pin $pin] getNet] $clocks
    }

    # Chains of each clock, west to east
    set chains_of_clock [dict create]
    foreach chain $chains {
        set clocks {}
        set x_sum 0.0
        foreach flop [dict get $flops_of $chain] {
            set leaf [[$flop findITerm CLK] getNet]
            if {![dict exists $clock_of_leaf $leaf]} {
                error "scan_order: [plain_name $flop] on chain $chain has no clock"
            }
            lappend clocks [dict get $clock_of_leaf $leaf]
            set x_sum [expr {$x_sum + [lindex [$flop getLocation] 0]}]
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1 || [llength [lindex $clocks 0]] != 1} {
            error "scan_order: chain $chain holds flops of the clocks [join $clocks {, }]"
        }
        dict lappend chains_of_clock [lindex $clocks 0] \
            [list [expr {$x_sum / [llength [dict get $flops_of $chain]]}] $chain]
    }
    set neighbours [dict create]
    dict for {clock entries} $chains_of_clock {
        set ordered [lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
        dict set chains_of_clock $clock $ordered
        for {set i 0} {$i < [llength $ordered]} {incr i} {
            dict set neighbours [lindex $ordered $i] [lrange $ordered [expr {max($i - 1, 0)}] [expr {$i + 1}]]
        }
    }

    # ------------------------------------------------------------------
    # Distances
    # ------------------------------------------------------------------

    # Distance of each leaf from nearby halves
    set cost [dict create]
    dict for {leaf flops} $leaves {
        set near {}
        foreach flop $flops {
            lappend near {*}[dict get $neighbours [lindex [dict get $half_of $flop] 0]]
        }
        foreach chain [lsort -unique -integer $near] {
            foreach side {0 1} {
                set half [list $chain $side]
                if {![dict exists $rows_of $half]} {
                    continue
                }
                lassign [dict get $rows_of $half] members ys
                set sum 0
                foreach flop $flops {
                    if {[dict get $half_of $flop] ne $half} {
                        lassign [$flop getLocation] x y
                        set sum [expr {$sum + [lindex [nearest_member $members $ys $x $y] 0]}]
                    }
                }
                dict set cost $leaf $half $sum
            }
        }
    }

    # ------------------------------------------------------------------
    # Leaves to halves
    # ------------------------------------------------------------------

    # Majority half of each leaf, nearest on a tie
    set half_of_leaf [dict create]
    set length [dict create]
    foreach chain $chains {
        dict set length $chain 0
    }
    dict for {leaf flops} $leaves {
        set count [dict create]
        foreach flop $flops {
            dict incr count [dict get $half_of $flop]
        }
        set best ""
        dict for {half number} $count {
            set distance [dict get $cost $leaf $half]
            if {$best eq "" || $number > $best_number || ($number == $best_number && $distance < $best_distance)} {
                set best $half
                set best_number $number
                set best_distance $distance
            }
        }
        dict set half_of_leaf $leaf $best
        dict incr length [lindex $best 0] [llength $flops]
    }

    # The chains of a clock are brought within one full leaf (8 flops, the
    # tree's fanout limit) of each other. Each move takes a whole leaf from
    # the longer chain of the neighbours furthest apart to the other, where
    # it adds the least distance per flop.
    set tolerance 8
    set moves 0
    dict for {clock ordered} $chains_of_clock {
        while {[llength $ordered] > 1} {
            set lengths [lmap chain $ordered {dict get $length $chain}]
            if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= $tolerance} {
                break
            }
            set pairs {}
            foreach first [lrange $ordered 0 end-1] second [lrange $ordered 1 end] {
                set difference [expr {[dict get $length $first] - [dict get $length $second]}]
                if {$difference >= 0} {
                    lappend pairs [list $difference $first $second]
                } else {
                    lappend pairs [list [expr {-$difference}] $second $first]
                }
            }
            set moved 0
            foreach pair [lsort -integer -decreasing -index 0 $pairs] {
                lassign $pair difference from to
                set best ""
                dict for {leaf half} $half_of_leaf {
                    set size [llength [dict get $leaves $leaf]]
                    if {[lindex $half 0] != $from || $size >= $difference} {
                        continue
                    }
                    foreach side {0 1} {
                        set target [list $to $side]
                        if {![dict exists $cost $leaf $target]} {
                            continue
                        }
                        set added [expr {double([dict get $cost $leaf $target] - [dict get $cost $leaf $half]) / $size}]
                        if {$best eq "" || $added < $best_added} {
                            set best $leaf
                            set best_target $target
                            set best_added $added
                        }
                    }
                }
                if {$best ne ""} {
                    set size [llength [dict get $leaves $best]]
                    dict set half_of_leaf $best $best_target
                    dict incr length $from -$size
                    dict incr length $to $size
                    incr moves
                    set moved 1
                    break
                }
            }
            if {!$moved} {
                break
            }
        }
    }

    # ------------------------------------------------------------------
    # Order within each half
    # ------------------------------------------------------------------

    # The leaves of a half follow the mean course position of their flops,
    # where a flop from another half takes the position of the nearest
    # member of this one. Within a leaf the nearest flop comes next.
    set leaves_of_half [dict create]
    dict for {leaf half} $half_of_leaf {
        dict lappend leaves_of_half $half $leaf
    }
    set order_of [dict create]
    foreach chain $chains {
        set order {}
        lassign [[lindex [dict get $flops_of $chain] 0] getLocation] x y
        foreach side {0 1} {
            set half [list $chain $side]
            if {![dict exists $leaves_of_half $half]} {
                continue
            }
            lassign [dict get $rows_of $half] members ys
            set keyed {}
            foreach leaf [dict get $leaves_of_half $half] {
                set positions {}
                foreach flop [dict get $leaves $leaf] {
                    if {[dict get $half_of $flop] eq $half} {
                        lappend positions [dict get $position_of $flop]
                    } else {
                        lassign [$flop getLocation] fx fy
                        lappend positions [lindex [nearest_member $members $ys $fx $fy] 1]
                    }
                }
                lappend keyed [list [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}] $leaf]
            }
            foreach entry [lsort -real -index 0 $keyed] {
                set left [dict get $leaves [lindex $entry 1]]
                while {[llength $left]} {
                    set best 0
                    set best_distance -1
                    for {set i 0} {$i < [llength $left]} {incr i} {
                        lassign [[lindex $left $i] getLocation] fx fy
                        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                        if {$best_distance < 0 || $distance < $best_distance} {
                            set best $i
                            set best_distance $distance
                        }
                    }
                    set flop [lindex $left $best]
                    set left [lreplace $left $best $best]
                    lappend order $flop
                    lassign [$flop getLocation] x y
                }
            }
        }
        dict set order_of $chain $order
    }

    # ------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------

    set lengths [lmap chain $chains {llength [dict get $order_of $chain]}]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 1.10 * $shortest} {
        error "scan_order: chain lengths $lengths differ by more than 10%"
    }
    foreach chain $chains {
        set order [dict get $order_of $chain]
        foreach end [list [lindex $order 0] [lindex $order end]] {
            if {[regexp {(^|[./])stage_q(\[[0-9]+\])*(\$[^./]*)?$} [plain_name $end]]} {
                error "scan_order: chain $chain starts or ends on the synchronizer stage [plain_name $end]"
            }
        }
    }

    # ------------------------------------------------------------------
    # Rewiring
    # ------------------------------------------------------------------

    # Flops change chains, so every SI pin leaves its net before any is
    # connected again. Buffers left without a load go.
    set orphans {}
    foreach chain $chains {
        foreach flop [dict get $flops_of $chain] {
            set pin [$flop findITerm SI]
            lappend orphans [$pin getNet]
            $pin disconnect
        }
    }
    foreach chain $chains {
        set net [dict get $entry_of $chain]
        set order [dict get $order_of $chain]
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }
        set exit [dict get $exit_of $chain]
        $exit disconnect
        $exit connect $net
        set exit_inst [$exit getInst]
        if {[$exit_inst getPlacementStatus] ne "LOCKED"} {
            $exit_inst setLocation {*}[[lindex $order end] getLocation]
        }
    }
    while {[llength $orphans]} {
        set orphans [lassign $orphans orphan]
        if {[$orphan isSpecial] || [llength [$orphan getBTerms]]} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$orphan getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend orphans [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $orphan
        }
    }

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------

    set links [open $report_path w]
    puts $links "# chain position flop clock_leaf x_um y_um"
    puts $links "# Every link from a QN pin to the next SI pin inverts the shifted bit,"
    puts $links "# as does the last link to scan_out. The link from scan_in does not."
    foreach chain $chains {
        set position 0
        foreach flop [dict get $order_of $chain] {
            lassign [$flop getLocation] fx fy
            puts $links [format "%d %4d %s %s %.2f %.2f" $chain $position [plain_name $flop] \
                             [plain_name [[$flop findITerm CLK] getNet]] [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}]]
            incr position
        }
    }
    close $links

    set middles {}
    foreach chain $chains {
        set first_half 0
        if {[dict exists $leaves_of_half [list $chain 0]]} {
            foreach leaf [dict get $leaves_of_half [list $chain 0]] {
                incr first_half [llength [dict get $leaves $leaf]]
            }
        }
        lappend middles $first_half
    }
    lassign [chain_figures [dict values $flops_of] [lmap chain $chains {expr {[llength [dict get $flops_of $chain]] / 2}}]] \
        across_before split_before wire_before
    lassign [chain_figures [dict values $order_of] $middles] across_after split_after wire_after
    puts "cts: scan links between clock leaves, $across_before before reordering, $across_after after"
    puts "cts: leaves split over chain halves, $split_before of [dict size $leaves] before reordering, $split_after after"
    puts "cts: chain lengths [lmap chain $chains {llength [dict get $flops_of $chain]}] before reordering, $lengths after,\
          $moves leaves moved for balance"
    puts [format "cts: %.0f um of scan links between flop origins before reordering, %.0f um after" \
              [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]
}
