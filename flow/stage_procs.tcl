# ------------------------------------------------------------------
# stage_procs.tcl    Procedures shared by the repair stages
# ------------------------------------------------------------------

# Setup and hold slack over both corners, in ps
proc timing_summary {label} {
    set values {}
    foreach side {max min} {
        lappend values [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        lappend values [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    }
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label {*}$values]
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ------------------------------------------------------------------
# Locked edge cells and corridor nets
# ------------------------------------------------------------------

# The locked edge cells are dont_touch, which also bars any change to their
# connections. They are released while the tree, the scan links, repeaters
# or hold buffers reach their pins, and each gets its own master back when
# it is locked again, since a resized edge cell would grow into its locked
# neighbour. The corridor nets of the pass-through are dont_touch so that
# no repair rebuffers them. The spare cells and their tie nets are
# dont_touch as well, and are left out here, since they are neither edge
# cells nor corridor nets and stay dont_touch throughout.
proc collect_held_objects {} {
    set ::held_cells {}
    set ::held_nets  {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
            lappend ::held_cells [list $inst [$inst getMaster]]
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] && ![string match spare_* [$net getName]]} {
            lappend ::held_nets $net
        }
    }
}

proc lock_edge_cells {value} {
    set restored 0
    foreach entry $::held_cells {
        lassign $entry inst master
        if {$value && [$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
        $inst setDoNotTouch $value
    }
    if {$restored} {
        puts "edge cells: $restored resized cells given their own master back"
    }
}

# Hold repair may need a buffer at a rank flop's scan input, which hangs on
# the corridor net of the flop before it, so the nets are released for it.
proc lock_corridor_nets {value} {
    foreach net $::held_nets {
        $net setDoNotTouch $value
    }
}

# ------------------------------------------------------------------
# Parasitics handed to the next stage
# ------------------------------------------------------------------

# Once the tree is built, the SDC picks the register whose clock arrival
# equals the mean as the reference of every port delay when it is read.
# Picked on unannotated timing, the reference stood 16 ps from the mean at
# FF in a routed trial, and hold repair of the input ports fell short of
# sign-off by as much. Each stage therefore writes the placement
# parasitics of its checkpoint, and the next reads them before its SDC.
# Estimating them in the reading session instead builds the timing graph,
# and the SDC's set_load on the supply ports then crashes OpenSTA.
proc write_stage_parasitics {checkpoint} {
    estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/$checkpoint.spef
}

proc read_stage_parasitics {checkpoint} {
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(RESULTS_DIR)/${checkpoint}_$corner.spef
    }
}

# ------------------------------------------------------------------
# Timed endpoints
# ------------------------------------------------------------------

# Endpoints with a setup and a hold check in sign-off of run signoff-8, by
# mode. A stage that times fewer has lost paths that sign-off judges, as the
# shift mode did while the clock gates kept their when conditions.
set ::signoff_endpoints [dict create \
    func  {max 16829 min 16362} \
    shift {max 16838 min 16371}]

# Counts the endpoints of each side and fails under sign-off's count, unless
# held is 0 (before the chains are stitched, where the scan inputs are tied).
proc check_endpoints {label mode {held 1}} {
    set counts {}
    set short {}
    foreach side {max min} {
        set ends [dict create]
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            dict set ends [get_full_name [get_property $path_end endpoint]] 1
        }
        set count [dict size $ends]
        set floor [dict get $::signoff_endpoints $mode $side]
        lappend counts $count $floor
        if {$count < $floor} {
            lappend short $side
        }
    }
    puts [format "%s: %s mode, endpoints timed for setup %d (sign-off %d), for hold %d (sign-off %d)" \
              $label $mode {*}$counts]
    if {$held && [llength $short]} {
        error "$label: the $mode mode times fewer endpoints than sign-off ([join $short { and }])"
    }
}

# ------------------------------------------------------------------
# Slew and capacitance limits
# ------------------------------------------------------------------

# Lists the nets over their slew or capacitance limit, worst pins first,
# and fails on any net that is not held. The held nets of the corridor
# are counted apart, since their parasitics are estimates.
proc check_signal_limits {label} {
    set held [dict create]
    foreach net $::held_nets {
        dict set held [$net getName] 1
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]

    set kind ""
    set over {}
    set held_pins 0
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "$label: pin $name of the limit report not found"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net_name [expr {$iterm eq "NULL" ? $name : [[$iterm getNet] getName]}]
        if {[dict exists $held $net_name]} {
            incr held_pins
            continue
        }
        lappend over [list $slack $kind $name $net_name $value $limit]
    }

    set nets [lsort -unique [lmap entry $over {lindex $entry 3}]]
    puts "$label: [llength $nets] nets over their slew or capacitance limit at [llength $over] pins, $held_pins pins on held nets"
    foreach entry [lrange [lsort -real -index 0 $over] 0 9] {
        lassign $entry slack kind name net_name value limit
        puts "$label: max $kind $value against $limit at $name, net $net_name"
    }
    if {[llength $nets]} {
        error "$label: [llength $nets] nets over their slew or capacitance limit"
    }
}
