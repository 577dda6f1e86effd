# ------------------------------------------------------------------
# openroad_setup.tcl    Technology, libraries, corners and layers
# ------------------------------------------------------------------

set library_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_name samtsel_ccr

proc read_list {path} {
    set channel [open $path r]
    set items [split [string trim [read $channel]] "\n"]
    close $channel
    return $items
}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# The macros have a typical view only, so the same file serves both corners.
define_corners SS FF
foreach corner {SS FF} {
    foreach liberty [read_list $library_dir/liberty_$corner.txt] {
        read_liberty -corner $corner $liberty
    }
}

# ------------------------------------------------------------------
# Design, parasitics and layers
# ------------------------------------------------------------------

# Every stage starts here, from the netlist or from the last checkpoint.
proc load_design {path} {
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        foreach lef [read_list $::library_dir/lef.txt] {
            read_lef $lef
        }
        read_verilog $path
        link_design $::design_name
    }

    source $::platform_dir/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the power analysis
    # (PSM-0021). The figures are the extraction rules' for a minimum-width wire.
    set_layer_rc -layer M8 -resistance 8.45e-3 -capacitance 1.14e-01
    set_layer_rc -layer M9 -resistance 8.89e-3 -capacitance 1.14e-01

    # M8 and M9 carry only the supply straps. The netlist has no tracks yet.
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal M2-M7 -clock M4-M7
    }

    # The locked edge cells (pass-through ranks and their port buffers) keep
    # their size, because a resized one grows into its locked neighbour and
    # no legalizer may move either.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
            $inst setDoNotTouch 1
        }
    }
}

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

# Cells that repair and placement add are not on the supply nets until
# global_connect runs again. Any supply pin still off a net of its kind
# stops the flow.
proc connect_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins off their nets, first [lrange $open 0 4]"
    }
}
