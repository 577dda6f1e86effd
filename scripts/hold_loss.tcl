# ------------------------------------------------------------------
# hold_loss.tcl    Hold loss from global route and ECO to sign-off
# ------------------------------------------------------------------

# HOLD_LOSS_STEP is "time" (hold slack of every endpoint in one view,
# corner and mode) or "report" (loss of each view against sign-off).
set step    $::env(HOLD_LOSS_STEP)
set out_dir $::env(HOLD_LOSS_DIR)
set results $::env(RESULTS_DIR)

# ------------------------------------------------------------------
# Hold slack of one view
# ------------------------------------------------------------------

# Views, each with one corner a session as sign-off times it:
#   grt        global route, as the global-route stage times it
#   eco        the ECO's own extraction on the final cells
#   cells      the global-route cells with the sign-off parasitics
#   final      sign-off
# and in one session of SS and FF, as the stages themselves time:
#   grt_stage  global route
#   eco_stage  the ECO's own extraction
proc hold_slacks {corner_options} {
    set corridor [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            dict set corridor [$net getName] 1
        }
    }

    # Worst hold slack of each endpoint in ps, and whether a path within
    # 100 ps crosses a corridor net
    set slacks [dict create]
    foreach path_end [find_timing_paths {*}$corner_options -path_delay min -group_path_count 10000000 \
                          -endpoint_path_count 1] {
        set pin   [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {[dict exists $slacks $pin] && [lindex [dict get $slacks $pin] 0] <= $slack} {
            continue
        }
        set crossing -
        if {$slack < 100} {
            set crossing 0
            foreach path_pin [[$path_end path] pins] {
                set net [sta::sta_to_db_net [get_nets -quiet -of_objects $path_pin]]
                if {$net ne "NULL" && [dict exists $corridor [$net getName]]} {
                    set crossing 1
                    break
                }
            }
        }
        dict set slacks $pin [list $slack $crossing]
    }
    return $slacks
}

if {$step eq "time"} {
    set view $::env(HOLD_LOSS_VIEW)
    set mode $::env(SIGNOFF_MODE)
    set databases [dict create grt 5_grt cells 5_grt grt_stage 5_grt eco 6_final final 6_final eco_stage 6_final]
    set odb_path $results/[dict get $databases $view].odb

    # The parasitics come before the SDC, which picks the reference
    # register of every port delay from the clock arrivals when it is read.
    # Global route reads those of the tree stage first and estimates its
    # own after the SDC, as the global-route stage does. Estimated before
    # the SDC, they were dropped from every port net by its port loads.
    # The routes come from the guides in 5_grt.odb. The corridor nets got
    # straight guides after the last timing of that stage, so every
    # endpoint on a path through them is marked.
    if {$view in {grt_stage eco_stage}} {
        set corners {SS FF}
        source flow/openroad_setup.tcl
        source flow/stage_procs.tcl
        load_design $odb_path
        if {$view eq "grt_stage"} {
            read_stage_parasitics 4_cts
        } else {
            foreach corner $corners {
                read_spef -corner $corner $results/5_route.spef
            }
        }
    } else {
        set corners [list $::env(HOLD_LOSS_CORNER)]
        set corner  [lindex $corners 0]

        # The placement parasitics of the tree stage are the same at every
        # corner, so TT reads those of SS.
        set stage_corner [expr {$corner eq "TT" ? "SS" : $corner}]
        set signoff_spef $::env(HOLD_LOSS_SIGNOFF)/$corner.spef
        set spef_path [dict get [dict create grt $results/4_cts_$stage_corner.spef eco $results/5_route.spef \
                                     cells $signoff_spef final $signoff_spef] $view]
        foreach path [list $odb_path $spef_path] {
            if {![file exists $path]} {
                error "hold_loss: $path is missing"
            }
        }

        set library_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
        set channel [open $library_dir/liberty_$corner.txt r]
        foreach liberty [split [string trim [read $channel]] "\n"] {
            read_liberty $liberty
        }
        close $channel
        read_db $odb_path
        read_spef $spef_path
        if {$view eq "grt"} {
            source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
            set_routing_layers -signal M2-M7 -clock M4-M7
        }
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    if {$view in {grt grt_stage}} {
        set_wire_rc -clock -layer M5
        estimate_parasitics -global_routing
    }

    foreach corner $corners {
        set slacks [hold_slacks [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]]
        set channel [open $out_dir/${view}_${corner}_$mode.tsv w]
        dict for {pin entry} $slacks {
            puts $channel [join [list $pin {*}$entry] \t]
        }
        close $channel
        puts [format "hold_loss: %s %s %s, %d endpoints, worst %.2f ps" $view $corner $mode \
                  [dict size $slacks] [tcl::mathfunc::min {*}[lmap entry [dict values $slacks] {lindex $entry 0}]]]
    }
    exit
}

# ------------------------------------------------------------------
# Loss against sign-off
# ------------------------------------------------------------------

proc read_view {view corner mode} {
    set path $::out_dir/${view}_${corner}_$mode.tsv
    if {![file exists $path]} {
        error "hold_loss: $path is missing"
    }
    set table [dict create]
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] pin slack crossing
        dict set table $pin [list $slack $crossing]
    }
    close $channel
    return $table
}

# Nearest-rank quantile of a list sorted from least to most
proc quantile {values fraction} {
    set index [expr {max(0, int(ceil($fraction * [llength $values])) - 1)}]
    return [lindex $values $index]
}

set bound     [expr {[info exists ::env(HOLD_LOSS_BOUND)] ? $::env(HOLD_LOSS_BOUND) : 30.0}]
set aim       3.0
set fractions {0.99 0.999 1.0}
set report    [open $out_dir/hold_loss.txt w]
proc say {text} {
    puts $::report $text
    puts "hold_loss: $text"
}

# Loss is the slack of the first view less that of the second, over the
# endpoints below the bound in sign-off. An endpoint whose sign-off path
# crosses a corridor net is counted apart and left out.
set pairs {
    grt       final
    grt_stage final
    grt       cells
    cells     final
    eco       final
    eco_stage final
}

say "hold loss in ps over the endpoints with less than $bound ps of hold slack in sign-off"
say ""
say [format "%-6s %-6s %-19s %9s %7s %7s %7s %7s %7s %8s" \
         mode corner loss endpoints mean p99 p99.9 worst best corridor]
set worst_rows {}
set loss_of    [dict create]
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        set final [read_view final $corner $mode]
        foreach {view base} $pairs {
            if {$corner eq "TT" && [string match *_stage $view]} {
                continue
            }
            set table [read_view $view $corner $mode]
            set reference [read_view $base $corner $mode]
            set losses {}
            set corridor_count 0
            dict for {pin entry} $final {
                lassign $entry final_slack crossing
                if {$final_slack >= $bound} {
                    continue
                }
                if {$crossing eq "1"} {
                    incr corridor_count
                    continue
                }
                if {![dict exists $table $pin] || ![dict exists $reference $pin]} {
                    error "hold_loss: $pin has no hold slack in $view or $base at $corner in $mode mode"
                }
                set view_slack [lindex [dict get $table $pin] 0]
                set loss [expr {$view_slack - [lindex [dict get $reference $pin] 0]}]
                lappend losses $loss
                if {$base eq "final" && [string match *_stage $view]} {
                    lappend worst_rows [list $loss $mode $corner $view $view_slack $final_slack $pin]
                }
            }
            if {![llength $losses]} {
                say [format "%-6s %-6s %-19s %9d" $mode $corner "$view - $base" 0]
                continue
            }
            set sorted [lsort -real $losses]
            set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
            say [format "%-6s %-6s %-19s %9d %7.2f %7.2f %7.2f %7.2f %7.2f %8d" $mode $corner "$view - $base" \
                     [llength $sorted] $mean [quantile $sorted 0.99] [quantile $sorted 0.999] \
                     [lindex $sorted end] [lindex $sorted 0] $corridor_count]
            dict set loss_of $mode $corner $view $base $sorted
        }
    }
}

# ------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------

# The repair at global route and the ECO both time the functional mode
# at SS and FF in one session, so their own views give the margins.
say ""
say "margin = $aim ps + loss at the quantile to 0.01 ps, rounded up; over = endpoints whose loss exceeds it"
say [format "%-10s %-6s %8s %7s %7s %6s" view corner quantile loss margin over]
foreach view {grt_stage eco_stage} {
    foreach corner {SS FF} {
        # A corner whose every hold slack is above the bound has no loss to give
        if {![dict exists $loss_of func $corner $view final]} {
            say [format "%-10s %-6s no endpoint under %.1f ps in sign-off" $view $corner $bound]
            continue
        }
        set sorted [dict get $loss_of func $corner $view final]
        foreach fraction $fractions {
            set loss [expr {round([quantile $sorted $fraction] * 100) / 100.0}]
            set over 0
            foreach value $sorted {
                incr over [expr {round($value * 100) / 100.0 > $loss}]
            }
            say [format "%-10s %-6s %8s %7.2f %7d %6d" $view $corner $fraction $loss \
                     [expr {int(ceil($aim + $loss))}] $over]
        }
    }
}

# Every endpoint under a margin at global route is assumed to be lifted
# to it and to lose as much as it lost in this build.
say ""
say "endpoints of the functional mode under the margin at global route, and those that would end below $aim ps"
say [format "%-6s %6s %7s %6s" corner margin lifted short]
foreach corner {SS FF} {
    set final [read_view final $corner func]
    set stage [read_view grt_stage $corner func]
    foreach margin {10 12 14 16 18 20 24} {
        set lifted 0
        set short 0
        dict for {pin entry} $final {
            lassign $entry final_slack crossing
            lassign [dict get $stage $pin] stage_slack stage_crossing
            if {"1" in [list $crossing $stage_crossing]} {
                continue
            }
            set lift [expr {max(0.0, $margin - $stage_slack)}]
            incr lifted [expr {$lift > 0}]
            incr short [expr {$final_slack + $lift < $aim}]
        }
        say [format "%-6s %6d %7d %6d" $corner $margin $lifted $short]
    }
}

# ------------------------------------------------------------------
# Worst endpoints
# ------------------------------------------------------------------

say ""
say "largest losses of the stages' own views"
say [format "%7s %-6s %-6s %-10s %8s %8s %s" loss mode corner view view_ps final_ps endpoint]
foreach row [lrange [lsort -real -decreasing -index 0 $worst_rows] 0 11] {
    say [format "%7.2f %-6s %-6s %-10s %8.2f %8.2f %s" {*}$row]
}
close $report
