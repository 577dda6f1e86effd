# ------------------------------------------------------------------
# synth_timing.tcl    Wire-free timing of the synthesized netlist
# ------------------------------------------------------------------

proc read_list {path} {
    set channel [open $path r]
    set items [split [string trim [read $channel]] "\n"]
    close $channel
    return $items
}

proc summary {path title} {
    set channel [open $path a]
    puts $channel $title
    foreach group {core_clk fabric_clk} {
        set paths [find_timing_paths -path_group $group -sort_by_slack]
        if {[llength $paths]} {
            puts $channel [format "  %-14s worst setup slack %10.1f ps" $group [get_property [lindex $paths 0] slack]]
        }
    }
    puts $channel [format "  %-14s worst setup slack %10.1f ps" all [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $channel [format "  %-14s total negative    %10.1f ps" all [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    set failing [llength [find_timing_paths -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts $channel [format "  %-14s failing endpoints %10d" all $failing]
    close $channel
}

foreach lef [read_list $::env(LIB_DIR)/lef.txt] {
    read_lef $lef
}
foreach path [read_list $::env(LIB_DIR)/liberty_SS.txt] {
    read_liberty $path
}
read_verilog $::env(SYNTH_NETLIST)
link_design samtsel_ccr
read_sdc constraints/samtsel_ccr.sdc

set mode    $::env(SIGNOFF_MODE)
set report  $::env(SYNTH_REPORT_DIR)/synth_timing.txt
set paths   $::env(SYNTH_REPORT_DIR)/synth_paths_$mode.txt

# ------------------------------------------------------------------
# Netlist as synthesized
# ------------------------------------------------------------------

summary $report "Mode $mode, slow corner, ideal clocks, no wires, netlist as synthesized"

sta::redirect_file_begin $paths
check_setup -verbose
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
sta::redirect_file_end

# ------------------------------------------------------------------
# Fanout buffered
# ------------------------------------------------------------------

# Synthesis leaves high-fanout nets unbuffered, and a few of them hide the
# slack of the logic. Here they are buffered as before placement, on a trial
# floorplan and still without wires.
initialize_floorplan -utilization 40 -aspect_ratio 1.33 -core_space 2 -site asap7sc7p5t
set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]
repair_design -pre_placement

summary $report "Mode $mode, slow corner, ideal clocks, no wires, fanout buffered"

# Worst slack into the registers of each top-level instance
set units [dict create]
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    dict lappend units $unit $register
}
set channel [open $report a]
foreach unit [lsort [dict keys $units]] {
    set worst [find_timing_paths -to [dict get $units $unit] -sort_by_slack]
    if {[llength $worst]} {
        puts $channel [format "  %-22s %10.1f ps" $unit [get_property [lindex $worst 0] slack]]
    }
}
puts $channel ""
close $channel

sta::redirect_file_append_begin $paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
sta::redirect_file_end
