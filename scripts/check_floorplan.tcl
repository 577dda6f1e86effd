# ------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ------------------------------------------------------------------

# Targets
set aspect_target       [expr {4.0 / 3.0}]
set aspect_tolerance    0.001
set utilization_target  52.0
set utilization_margin  1.0
set halo_target         2.0
set bus_bits            1088
set chain_count         9
set chain_balance       0.10

set failures 0

proc result {passed item detail} {
    if {$passed} {
        puts [format "check_floorplan: PASS  %-24s %s" $item $detail]
    } else {
        puts [format "check_floorplan: FAIL  %-24s %s" $item $detail]
        incr ::failures
    }
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Area of the instances of a block, split into macros and standard cells
proc placed_area {block} {
    set macros 0.0
    set cells  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Placed database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set width  [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$height / $width}]
result [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance && [$die xMin] == 0 && [$die yMin] == 0}] \
    outline [format "die %.2f x %.2f um, height:width %.4f (target 4:3 = %.4f, tolerance %.1f%%)" \
                 $width $height $aspect $aspect_target [expr {100 * $aspect_tolerance}]]

# The utilization target holds at the floorplan checkpoint, taps counted,
# which is the one beside the placed database unless FLOORPLAN_ODB names it.
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set floorplan_path $::env(FLOORPLAN_ODB)
} else {
    set floorplan_path [file join [file dirname $::env(CHECK_ODB)] 2_floorplan.odb]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
lassign [placed_area $floorplan_block] cells macros
set core_area [expr {[microns [[$floorplan_block getCoreArea] dx]] * [microns [[$floorplan_block getCoreArea] dy]]}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_margin}] utilization_floorplan \
    [format "%.2f%% of %.0f um2 (cells %.0f, macros %.0f um2), target %.0f +/- %.0f%%" \
         $utilization $core_area $cells $macros $utilization_target $utilization_margin]

lassign [placed_area $block] cells macros
set placed_utilization [expr {100.0 * ($cells + $macros) / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "check_floorplan: INFO  %-24s %.2f%% in [file tail $::env(CHECK_ODB)]" utilization_placed $placed_utilization]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
result [expr {[llength $macro_insts] == 10}] macro_count "[llength $macro_insts] macros"

# Column W mirrored so its left-edge pins face east, all others unmirrored
set expected_columns {
    {^u_qpmap[./]u_bank0[./]u_macro$}               west   MY
    {^u_engine[./]u_record_bank0[./]u_macro$}       west   MY
    {^u_stats[./]u_bank0[./]u_macro$}               west   MY
    {^u_qpmap[./]u_bank1[./]u_macro$}               centre R0
    {^u_engine[./]u_record_bank1[./]u_macro$}       centre R0
    {^u_stats[./]u_bank1[./]u_macro$}               centre R0
    {^u_engine[./]u_member_bank0[./]u_macro$}       east   R0
    {^u_engine[./]u_member_bank1[./]u_macro$}       east   R0
    {^u_intake[./]u_event_buffer[./]u_macro$}       north  MY
    {^u_membership[./]u_command_buffer[./]u_macro$} north  R0
}

set column_x [dict create]
set found [dict create]
foreach {pattern column orientation} $expected_columns {
    set match ""
    foreach inst $macro_insts {
        if {[regexp $pattern [plain_name $inst]]} {
            set match $inst
        }
    }
    if {$match eq ""} {
        result 0 macro_orientation "no macro matches $pattern"
        continue
    }
    dict set found $pattern $match
    set orient [$match getOrient]
    result [expr {$orient eq $orientation}] macro_orientation "[plain_name $match] $orient (target $orientation)"
    dict lappend column_x $column [[$match getBBox] xMin]
}

# Columns W, C and E stand west to east, each in one line, and the two
# buffers at the north end of the channel between W and C
set ordered 1
foreach column {west centre east north} {
    if {![dict exists $column_x $column]} {
        dict set column_x $column 0
        set ordered 0
    }
}
foreach column {west centre east} {
    if {[llength [lsort -unique [dict get $column_x $column]]] != 1} {
        set ordered 0
    }
}
set west   [lindex [dict get $column_x west] 0]
set centre [lindex [dict get $column_x centre] 0]
set east   [lindex [dict get $column_x east] 0]
set ordered [expr {$ordered && $west < $centre && $centre < $east}]
foreach x [dict get $column_x north] {
    set ordered [expr {$ordered && $x > $west && $x < $centre}]
}
foreach pattern {{^u_intake[./]u_event_buffer[./]u_macro$} {^u_membership[./]u_command_buffer[./]u_macro$}} {
    if {[dict exists $found $pattern]} {
        set top [[[dict get $found $pattern] getBBox] yMax]
        set ordered [expr {$ordered && [$core yMax] - $top <= round($halo_target * $dbu)}]
    }
}
result $ordered macro_columns "columns W, C, E in order, buffers at the north end of channel 1"

# Inside the core, on the manufacturing grid, pins on their M4 tracks
set grid [$tech getManufacturingGrid]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
foreach inst $macro_insts {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set on_track 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[lsearch -exact -integer $m4_tracks [$pin_box yCenter]] < 0} {
            set on_track 0
            break
        }
    }
    result [expr {$inside && $on_grid && $on_track}] macro_legal \
        "[plain_name $inst] inside core $inside, on grid $on_grid, pins on M4 tracks $on_track"
}

# Keep-outs: a halo of at least 2 um on every side, no macro within another's
# halo and no standard cell within any halo
set halo_boxes {}
foreach inst $macro_insts {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        result 0 macro_halo "[plain_name $inst] has no halo"
        continue
    }
    set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    result [expr {[tcl::mathfunc::min {*}$sides] >= round($halo_target * $dbu)}] macro_halo \
        "[plain_name $inst] halo [format %.2f [microns [tcl::mathfunc::min {*}$sides]]] um"
    set box [$inst getBBox]
    lappend halo_boxes [list $inst [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                             [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set intruders [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach entry $halo_boxes {
        lassign $entry macro x0 y0 x1 y1
        if {$inst ne $macro && [overlaps $box $x0 $y0 $x1 $y1]} {
            dict lappend intruders [plain_name $macro] [plain_name $inst]
        }
    }
}
set detail "no instance in a macro keep-out"
if {[dict size $intruders]} {
    set detail ""
    dict for {macro names} $intruders {
        append detail "$macro: [llength $names] ([lrange $names 0 2]) "
    }
}
result [expr {[dict size $intruders] == 0}] macro_keepout $detail

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

set side_rules {
    {^bus_in_}                                        west
    {^bus_out_}                                       east
    {^(evt_|mbr_|ahb_|core_clk$|fabric_clk$|core_rst_n$|fabric_rst_n$)} north
    {^(rate_|scan_|test_mode$)}                       south
}
set wrong_side {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set side [pin_side $bterm]
    set expected ""
    foreach {pattern rule_side} $side_rules {
        if {[regexp $pattern $name]} {
            set expected $rule_side
        }
    }
    if {$side ne $expected} {
        lappend wrong_side "$name $side (target $expected)"
    }
}
result [expr {[llength $wrong_side] == 0}] pin_sides \
    [expr {[llength $wrong_side] ? "[llength $wrong_side] off: [lrange $wrong_side 0 4]" : "$pin_count signal pins on their edges"}]

# Bus bit i at one height on both edges, rising with i, M4 for even i and M6 for odd i
set bus_faults {}
set previous -1
for {set bit 0} {$bit < $bus_bits} {incr bit} {
    set suffix [expr {$bit < 1024 ? "data\[$bit\]" : "side\[[expr {$bit - 1024}]\]"}]
    set west_pin [$block findBTerm bus_in_$suffix]
    set east_pin [$block findBTerm bus_out_$suffix]
    if {$west_pin eq "NULL" || $east_pin eq "NULL"} {
        lappend bus_faults "bit $bit missing"
        continue
    }
    set y [[$west_pin getBBox] yCenter]
    set layer [expr {$bit % 2 ? "M6" : "M4"}]
    if {[[$east_pin getBBox] yCenter] != $y} {
        lappend bus_faults "bit $bit heights differ"
    }
    if {$y <= $previous} {
        lappend bus_faults "bit $bit below bit [expr {$bit - 1}]"
    }
    if {[pin_layer $west_pin] ne $layer || [pin_layer $east_pin] ne $layer} {
        lappend bus_faults "bit $bit not on $layer"
    }
    set previous $y
}
result [expr {[llength $bus_faults] == 0}] bus_pins \
    [expr {[llength $bus_faults] ? "[llength $bus_faults] faults: [lrange $bus_faults 0 4]" : "$bus_bits bits level, rising, M4 and M6 in turn"}]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set layer_names {}
foreach getter {getMinRoutingLayer getMaxRoutingLayer getMinLayerForClock getMaxLayerForClock} {
    set level [$block $getter]
    set layer [$tech findRoutingLayer $level]
    lappend layer_names [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
}
lassign $layer_names signal_min signal_max clock_min clock_max
set m2 [[$tech findLayer M2] getRoutingLevel]
set m7 [[$tech findLayer M7] getRoutingLevel]
set layers_ok [expr {[$block getMinRoutingLayer] == $m2 && [$block getMaxRoutingLayer] == $m7
                     && [$block getMinLayerForClock] >= $m2 && [$block getMaxLayerForClock] <= $m7
                     && [$block getMinLayerForClock] > 0}]
set pin_layers_ok 1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        set level [[$tech findLayer [pin_layer $bterm]] getRoutingLevel]
        if {$level < $m2 || $level > $m7} {
            set pin_layers_ok 0
        }
    }
}
result [expr {$layers_ok && $pin_layers_ok}] routing_layers \
    "signals $signal_min-$signal_max, clocks $clock_min-$clock_max, signal pins within M2-M7 $pin_layers_ok"

# ------------------------------------------------------------------
# Pass-through ranks
# ------------------------------------------------------------------

# Rank 1 west of column W and rank 2 east of column E, each flop within two
# rows of its bit's pin height, rank 1 at x3 or stronger
set west_limit [expr {$west - round($halo_target * $dbu)}]
set macro_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
set east_limit [expr {$east + $macro_width + round($halo_target * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rank_faults {}
set rank_count 0
foreach inst [$block getInsts] {
    if {![regexp {(^|[./])u_passthru[./]rank([12])_q(?:_reg)?\[([0-9]+)\]} [plain_name $inst] -> prefix rank bit]
            || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    incr rank_count
    set suffix [expr {$bit < 1024 ? "data\[$bit\]" : "side\[[expr {$bit - 1024}]\]"}]
    set pin [$block findBTerm [expr {$rank == 1 ? "bus_in_$suffix" : "bus_out_$suffix"}]]
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {abs(([$box yMin] + [$box yMax]) / 2 - [[$pin getBBox] yCenter]) > 2 * $row_height} {
        lappend rank_faults "[plain_name $inst] off its bit height"
    }
    if {$rank == 1 && [$box xMax] > $west_limit || $rank == 2 && [$box xMin] < $east_limit} {
        lappend rank_faults "[plain_name $inst] outside its strip"
    }
    if {$rank == 1 && (![regexp {x([0-9]+)_} $master -> drive] || $drive < 3)} {
        lappend rank_faults "[plain_name $inst] is $master"
    }
}
result [expr {$rank_count == 2 * $bus_bits && [llength $rank_faults] == 0}] passthru_ranks \
    [expr {[llength $rank_faults] ? "[llength $rank_faults] faults: [lrange $rank_faults 0 3]" : "$rank_count flops in their strips at their bits' heights"}]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Loads of a net, seen through the repeaters that match through (BUF, INV, HB)
proc driven_loads {net {through {BUF|INV|HB}}} {
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp "^($through)" [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
    }
    return $loads
}

proc synchronizer_stage {name} {
    return [regexp {(^|[./])stage_q(\[[0-9]+\])*(\$[^./]*)?$} $name]
}

# Spare flops keep SI and SE tied and stay out of the chains.
set scan_flops {}
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [string match spare_* [plain_name $inst]]} {
        incr spare_flops
    } elseif {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![synchronizer_stage [plain_name $inst]]} {
        lappend plain_flops [plain_name $inst]
    }
}
set enabled [dict create]
foreach load [driven_loads [[$block findBTerm scan_en] getNet] BUF] {
    if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SE"} {
        dict set enabled [[$load getInst] getName] 1
    }
}
set unenabled 0
foreach inst $scan_flops {
    if {![dict exists $enabled [$inst getName]]} {
        incr unenabled
    }
}
result [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0 && $unenabled == 0}] scan_flops \
    "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops off the synchronizers, $unenabled without scan_en, $spare_flops spare flops apart"

# Chains: from scan_in[k] through buffers and inverters to an SI pin, from
# each flop's QN to the next SI, and on to scan_out[k]
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [driven_loads [$port getNet]]]} {
        set stitched 1
    }
}

if {!$stitched} {
    set tied 0
    foreach inst $scan_flops {
        set net [[$inst findITerm SI] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                    incr tied
                }
            }
        }
    }
    result [expr {$tied == [llength $scan_flops]}] scan_chains \
        "chains not stitched yet, $tied of [llength $scan_flops] SI pins tied low"
} else {
    set lengths {}
    set visited 0
    set chain_faults {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length 0
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set reached_out 0
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set next "NULL"
            foreach load [driven_loads $net] {
                if {[string match *dbBTerm $load] && [plain_name $load] eq "scan_out\[$chain\]"} {
                    set reached_out 1
                } elseif {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SI"} {
                    set next [[[$load getInst] findITerm QN] getNet]
                    incr length
                }
            }
            if {$reached_out} {
                break
            }
            set net $next
        }
        if {!$reached_out} {
            lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
        }
        lappend lengths $length
        incr visited $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set balanced [expr {$longest <= (1.0 + $chain_balance) * $shortest}]
    result [expr {[llength $chain_faults] == 0 && $balanced && $visited == [llength $scan_flops]}] scan_chains \
        "lengths $lengths, $visited of [llength $scan_flops] flops on chains [lrange $chain_faults 0 2]"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures targets missed"
    exit 1
}
puts "check_floorplan: all targets met"
