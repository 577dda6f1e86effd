# ------------------------------------------------------------------
# views.tcl    Hand-off views of the final layout
# ------------------------------------------------------------------

# One corner a session, so that no view mixes corners. The model session
# of a corner extracts the SPEF that the mode sessions of that corner read.
set corner       $::env(VIEW_CORNER)
set session      $::env(VIEW_SESSION)
set library_dir  [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_name  samtsel_ccr
set views        $::env(VIEWS_DIR)

proc read_list {path} {
    set channel [open $path r]
    set items [split [string trim [read $channel]] "\n"]
    close $channel
    return $items
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

define_corners $corner
foreach liberty [read_list $library_dir/liberty_$corner.txt] {
    read_liberty -corner $corner $liberty
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so the corners' SPEF files
# differ only in their name.
# Extraction alone annotates nothing for the timer, so the SPEF is read
# back.
if {$session eq "model"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/${design_name}_$corner.spef
}
read_spef $views/${design_name}_$corner.spef

set ::clock_tree_built 1

# ------------------------------------------------------------------
# Late timing model
# ------------------------------------------------------------------

# write_timing_model drops the SDC's port delays and derates, but it keeps
# the port drivers and adds a set port load to every point of its load
# axis. Drivers, loads, port delays and derates are therefore left out of
# this session, since the level above sets its own, and the early arrivals
# below are taken as the model is. The model is of the functional mode.
if {$session eq "model"} {
    set ::SIGNOFF_MODE func
    set held {set_input_delay set_output_delay set_load set_driving_cell set_timing_derate}
    foreach command $held {
        rename $command sdc_$command
        proc $command {args} {}
    }
    read_sdc $::env(SDC_FILE)
    foreach command $held {
        rename $command {}
        rename sdc_$command $command
    }

    set late_file $views/${design_name}_$corner.lib
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $late_file
}

# ------------------------------------------------------------------
# Early timing model
# ------------------------------------------------------------------

# write_timing_model takes only the latest arrival at an output, so the
# early model is written from the late one. Each clock-to-output table
# moves by the earliest less the latest arrival at the port, and each
# transition table by the earliest less the latest slew, both at the
# port's own load. The setup and hold constraints stay as they are. The
# level above reads this library with read_liberty -min.
if {$session eq "model"} {
    set channel [open $late_file r]
    set late_lines [split [read $channel] "\n"]
    close $channel

    # Output clocks
    set output_clock {}
    set pin ""
    foreach line $late_lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
            set clock_pin $related
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            set direction [get_property [get_ports $pin] direction]
            if {$direction eq "output" && $type ne "rising_edge"} {
                error "views: $pin has a $type arc, which the early model does not cover"
            }
            if {$direction eq "output"} {
                dict lappend output_clock $clock_pin $pin
            }
        }
    }

    # Earliest and latest arrival at each output
    set outputs {}
    foreach clock [all_clocks] {
        set clock_pin [get_full_name [get_property $clock sources]]
        if {[dict exists $output_clock $clock_pin]} {
            set names [dict get $output_clock $clock_pin]
            set_output_delay 0 -clock $clock [get_ports $names]
            set outputs [concat $outputs $names]
        }
    }
    set arrival {}
    foreach side {min max} {
        foreach transition {rise fall} {
            foreach path [find_timing_paths -${transition}_to [get_ports $outputs] -path_delay $side \
                              -group_path_count 100000 -endpoint_path_count 1] {
                dict set arrival [get_full_name [$path pin]] $side $transition \
                    [sta::time_sta_ui [$path data_arrival_time]]
            }
        }
    }

    # Early tables
    set shift {}
    set early_lines {}
    set table ""
    foreach line $late_lines {
        if {[regexp {^library \((\w+)\)} $line -> name]} {
            set line "library (${name}_early) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set type ""
            set table ""
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            set table ""
        } elseif {$type eq "rising_edge" && [regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(} $line -> first second]} {
            set table [expr {$second eq "transition" ? "slew_$first" : "delay_$second"}]
        } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
            lassign [split $table _] kind transition
            if {![dict exists $arrival $pin min $transition] || ![dict exists $arrival $pin max $transition]} {
                error "views: no $transition arrival at $pin for the early model"
            }
            if {$kind eq "delay"} {
                set offset [expr {[dict get $arrival $pin min $transition] - [dict get $arrival $pin max $transition]}]
                dict set shift $pin $transition $offset
            } else {
                set port [get_ports $pin]
                set offset [expr {[get_property $port slew_min_$transition] - [get_property $port slew_max_$transition]}]
            }
            set values {}
            foreach number [split $numbers ,] {
                lappend values [format %.5f [expr {$number + $offset}]]
            }
            set line $head[join $values ,]$tail
            set table ""
        }
        lappend early_lines $line
    }

    set channel [open $views/${design_name}_${corner}_early.lib w]
    puts -nonewline $channel [join $early_lines "\n"]
    close $channel

    set offsets {}
    dict for {pin transitions} $shift {
        lappend offsets {*}[dict values $transitions]
    }
    set offsets [lsort -real $offsets]
    puts [format "views: early model %s, %d outputs, clock to output %.1f to %.1f ps below the late model" \
              $corner [dict size $shift] [expr {-[lindex $offsets end]}] [expr {-[lindex $offsets 0]}]]
}

# ------------------------------------------------------------------
# Netlist and abstract
# ------------------------------------------------------------------

if {$session eq "model" && $corner eq "TT"} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$design_name.v
    write_verilog -include_pwr_gnd $views/${design_name}_power.v
    write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
}

if {$session eq "model"} {
    puts "views: model $corner, SPEF and Liberty written"
    exit
}

# ------------------------------------------------------------------
# Constraints of a mode
# ------------------------------------------------------------------

# The SDC loads every port, the supply ports of the database among them.
# The hand-off netlist has no supply ports, so their load is not set.
set ::SIGNOFF_MODE $session
rename set_load sdc_set_load
proc set_load {args} {
    set ports {}
    foreach port [lindex $args end] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports $port
        }
    }
    sdc_set_load {*}[lrange $args 0 end-1] $ports
}
read_sdc $::env(SDC_FILE)

# The SDC of a mode is written at the slow corner, where its port delays
# count from the register nearest the mean clock arrival of that corner.
# It names that register, so it needs no helper to be read.
if {$corner eq "SS"} {
    set sdc_file $views/${design_name}_$session.sdc
    write_sdc -no_timestamp $sdc_file.body

    set channel [open $sdc_file w]
    puts $channel "# Port delays count from the clock arrival at these register pins"
    foreach clock {core_clk fabric_clk} {
        set pin [get_full_name [lindex [at_mean_arrival $clock] end]]
        set mean [mean_clock_arrival $clock]
        puts $channel [format "#   %-10s  %-48s  mean arrival at SS %.1f ps" $clock $pin $mean]
    }
    set body [open $sdc_file.body r]
    fcopy $body $channel
    close $body
    close $channel
    file delete $sdc_file.body
}

# ------------------------------------------------------------------
# Timing of the final layout
# ------------------------------------------------------------------

set report $::env(REPORTS_DIR)/6_final_timing_${session}_$corner.txt
report_worst_slack -max  >  $report
report_worst_slack -min  >> $report
report_tns -max          >> $report
report_tns -min          >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max >> $report
report_checks -path_delay min >> $report
puts [format "views: %s %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $session $corner \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
          [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
