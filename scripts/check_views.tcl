# ------------------------------------------------------------------
# check_views.tcl    Timing figures for the view comparison
# ------------------------------------------------------------------

set step         $::env(CHECK_VIEWS_STEP)
set views        $::env(VIEWS_DIR)
set figures      $::env(CHECK_VIEWS_FIGURES)
set library_dir  [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_name  samtsel_ccr

proc read_list {path} {
    set channel [open $path r]
    set items [split [string trim [read $channel]] "\n"]
    close $channel
    return $items
}

proc record {args} {
    puts $::output [join $args "\t"]
}

# Steps flat_CORNER, model_CORNER and sdc_MODE_SOURCE
lassign [split $step _] kind first second
if {$kind eq "sdc"} {
    set corner SS
    set mode   $first
    set source $second
} else {
    set corner $first
}
if {$kind ni {flat model sdc} || $corner ni {SS TT FF}} {
    error "check_views: unknown step $step"
}
set output [open $figures/$step.tsv w]

# ------------------------------------------------------------------
# Sample of ports
# ------------------------------------------------------------------

set sample {
    bus_in     {bus_in_data[0] bus_in_data[1023] bus_in_side[63]}
    bus_out    {bus_out_data[0] bus_out_data[1023] bus_out_side[63]}
    events     {evt_valid evt_data[0] evt_data[63] evt_ready}
    membership {mbr_valid mbr_data[0] mbr_data[31] mbr_ready}
    rate       {rate_ready rate_valid rate_lane_valid[3] rate_qp[8] rate_qp[43] rate_value[95]}
    ahb        {ahb_hsel ahb_haddr[11] ahb_hwdata[0] ahb_hready ahb_hreadyout ahb_hrdata[13] ahb_hresp}
    scan       {scan_in[0] scan_in[8] scan_out[0] scan_out[8]}
}
# The loads are points of the port drivers' own load axis
set sample_loads {1.44 5.76 23.04}
set clocks       {core_clk fabric_clk}

# Sampled inputs and outputs, each a dictionary of name and port
proc sample_ports {} {
    set ports {input {} output {}}
    foreach {interface names} $::sample {
        foreach name $names {
            set port [get_ports $name]
            set direction [get_property $port direction]
            record sample $name $interface $direction
            dict set ports $direction $name $port
        }
    }
    return [list [dict get $ports input] [dict get $ports output]]
}

# An input arc is the model's margin: arrival less capture latency plus the
# check's own margin for setup, and the reverse for hold.
proc measure_inputs {ports} {
    dict for {name port} $ports {
        foreach clock $::clocks {
            set_input_delay 0 -clock $clock $port
            foreach transition {rise fall} {
                foreach {side check} {max setup min hold} {
                    set worst {}
                    foreach path [find_timing_paths -${transition}_from $port -path_delay $side \
                                      -group_path_count 100000 -endpoint_path_count 1] {
                        if {[$path is_path_delay] || [$path is_output_delay] || [$path is_unconstrained]} {
                            continue
                        }
                        if {[sta::get_name [$path target_clk]] ne $clock} {
                            continue
                        }
                        set arrival [sta::time_sta_ui [$path data_arrival_time]]
                        set latency [sta::time_sta_ui [$path target_clk_delay]]
                        set margin  [sta::time_sta_ui [$path margin]]
                        if {$side eq "max"} {
                            set value [expr {$arrival - $latency + $margin}]
                        } else {
                            set value [expr {$latency - $arrival + $margin}]
                        }
                        if {$worst eq "" || $value > $worst} {
                            set worst $value
                        }
                    }
                    if {$worst ne ""} {
                        record arc $name $check $clock $transition - [format %.4f $worst]
                    }
                }
            }
            unset_input_delay -clock $clock $port
        }
    }
}

# An output arc is the arrival at the port for each load. A port load set
# after the parasitics were read is timed as the old one until they are
# read again.
proc measure_outputs {ports spef} {
    foreach load $::sample_loads {
        dict for {name port} $ports {
            set_load -pin_load $load $port
        }
        if {$spef ne ""} {
            read_spef $spef
        }
        dict for {name port} $ports {
            foreach clock $::clocks {
                set_output_delay 0 -clock $clock $port
                foreach transition {rise fall} {
                    foreach {side arc} {max clock_to_output min clock_to_output_early} {
                        foreach path [find_timing_paths -${transition}_to $port -path_delay $side] {
                            if {[$path is_output_delay] && [sta::get_name [$path target_clk]] eq $clock} {
                                set arrival [sta::time_sta_ui [$path data_arrival_time]]
                                record arc $name $arc $clock $transition $load [format %.4f $arrival]
                            }
                        }
                    }
                }
                unset_output_delay -clock $clock $port
            }
        }
    }
}

# ------------------------------------------------------------------
# Liberty model in a wrapper
# ------------------------------------------------------------------

# The model is read as the level above reads it: the abstract, the late
# model for max and the early one for min analysis, one instance in a
# wrapper, with propagated clocks.
if {$kind eq "model"} {
    foreach lef [read_list $library_dir/lef.txt] {
        read_lef $lef
    }
    read_lef $views/$design_name.lef
    define_corners $corner
    sta::redirect_string_begin
    read_liberty -corner $corner -max $views/${design_name}_$corner.lib
    read_liberty -corner $corner -min $views/${design_name}_${corner}_early.lib
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} {
            record message $line
        }
    }
    read_verilog $figures/wrapper_$corner.v
    link_design ${design_name}_sample

    # The clocks are kept apart, as the flow's SDC bounds its crossings
    # with exceptions that leave no check between them
    foreach clock $clocks period {1176 2500} {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_clock_groups -asynchronous -group core_clk -group fabric_clk

    lassign [sample_ports] inputs outputs
    measure_inputs $inputs
    measure_outputs $outputs ""
    close $output

    # Hold through the model
    set port [get_ports rate_valid]
    set_output_delay 0 -clock core_clk $port
    set_load -pin_load [lindex $sample_loads 1] $port
    report_checks -path_delay min -to $port -fields {slew cap} -digits 2
    puts "check_views: $step done"
    exit
}

# ------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------

define_corners $corner
foreach liberty [read_list $library_dir/liberty_$corner.txt] {
    read_liberty -corner $corner $liberty
}
if {$kind eq "sdc" && $source eq "handoff"} {
    foreach lef [read_list $library_dir/lef.txt] {
        read_lef $lef
    }
    read_verilog $views/$design_name.v
    link_design $design_name
} else {
    read_db $::env(RESULTS_DIR)/6_final.odb
    source $platform_dir/setRC.tcl
}
set spef $views/${design_name}_$corner.spef
read_spef $spef

set ::clock_tree_built 1

# ------------------------------------------------------------------
# Flat timing of the sample
# ------------------------------------------------------------------

# The timer writes the model without port delays, port loads, drivers and
# derates, so the flat timing is taken without them as well. The wrapper
# for the model, which passes every sampled bus through whole, is written
# here, where the bus widths are known.
if {$kind eq "flat"} {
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

    lassign [sample_ports] inputs outputs
    set buses {}
    foreach name [concat [dict keys $inputs] [dict keys $outputs]] {
        set direction [get_property [get_ports $name] direction]
        if {[regexp {^([^\[]+)\[\d+\]$} $name -> bus]} {
            dict set buses $bus [list $direction "\[[expr {[llength [get_ports $bus\[*\]]] - 1}]:0\] "]
        } else {
            dict set buses $name [list $direction ""]
        }
    }

    set channel [open $figures/wrapper_$corner.v w]
    puts $channel "module ${design_name}_sample ([join [concat $clocks [dict keys $buses]] {, }]);"
    set connections {}
    foreach clock $clocks {
        puts $channel "  input $clock;"
        lappend connections ".$clock\($clock\)"
    }
    dict for {name declaration} $buses {
        lassign $declaration direction range
        puts $channel "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    puts $channel "  $design_name u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    measure_inputs $inputs
    measure_outputs $outputs $spef
    close $output
    puts "check_views: $step done"
    exit
}

# ------------------------------------------------------------------
# Slack of a mode at SS
# ------------------------------------------------------------------

# The source is the flow's SDC on the final database (flow), the written
# SDC on the final database (written) or the written SDC on the hand-off
# netlist (handoff). Warnings while the SDC is read are kept, since a name
# that matches nothing is reported only as a warning.
set ::SIGNOFF_MODE $mode
if {$source eq "flow"} {
    set sdc_file $::env(SDC_FILE)
} else {
    set sdc_file $views/${design_name}_$mode.sdc
}
sta::redirect_string_begin
read_sdc $sdc_file
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        record message $line
    }
}

record wns setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
record tns setup [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
record wns hold  [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
record tns hold  [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# The worst slack through each port catches a port delay that differs
# without setting the worst path
foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    record port $name [get_property $port slack_max] [get_property $port slack_min]
}
close $output
puts "check_views: $step done"
