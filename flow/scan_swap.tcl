# ------------------------------------------------------------------
# scan_swap.tcl    Plain flops to scan flops by odb
# ------------------------------------------------------------------

# scan_replace crashes on ASAP7, so every flop is rebuilt here as its scan twin.
# The synchronizer stages keep their plain flops.

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Scan controls
# ------------------------------------------------------------------

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan_swap: the netlist has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Every SI pin is tied low until the chains are stitched, first to one net
# that repair_tie_fanout then splits into a tie cell for each pin.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set scan_in_tie [odb::dbNet_create $block scan_in_tie]
set tie [odb::dbInst_create $block $tie_master scan_in_tie_low]
[$tie findITerm L] connect $scan_in_tie

set inverter_master [$db findMaster INVx1_ASAP7_75t_R]

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# Synchronizer stages are the stage_q register of ccr_sync and ccr_reset_sync.
# A flat netlist keeps only the register name, a hierarchical one the module.
proc synchronizer_stage {inst} {
    set module [$inst getModule]
    if {$module ne "NULL" && [regexp {^ccr_(reset_)?sync(_|$)} [$module getName]]} {
        return 1
    }
    set name [string map {\\ ""} [$inst getName]]
    return [regexp {(^|[./])stage_q(\[[0-9]+\])*(\$[^./]*)?$} $name]
}

# First-rank flops drive a wire across the whole die and take at least x3.
proc first_rank {inst} {
    set name [string map {\\ ""} [$inst getName]]
    return [regexp {(^|[./])u_passthru[./]rank1_q(_reg)?\[[0-9]+\]} $name]
}

set swapped      0
set inverted     0
set skipped      {}
set first_ranked 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
        continue
    }
    if {[synchronizer_stage $inst]} {
        lappend skipped [$inst getName]
        continue
    }
    if {![regexp {^DFF(H|L)Q(N?)x([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge inverting drive flavour]} {
        error "scan_swap: [$inst getName] ($master_name) has no scan twin"
    }

    if {[first_rank $inst] && $drive < 3} {
        set drive 3
        incr first_ranked
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDF${edge}x${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    # Connections of the old flop
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set output_pin [expr {$inverting eq "N" ? "QN" : "Q"}]
    foreach pin [list CLK D $output_pin] {
        if {![dict exists $nets $pin]} {
            dict set nets $pin NULL
        }
    }
    set clock_net  [dict get $nets CLK]
    set data_net   [dict get $nets D]
    set output_net [dict get $nets $output_pin]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]

    # A Q-output flop gets an inverter ahead of D, so that its QN gives the old Q.
    if {$inverting eq ""} {
        set inverted_net [odb::dbNet_create $block ${name}_d_inverted]
        set inverter [odb::dbInst_create $block $inverter_master ${name}_d_inverter]
        [$inverter findITerm A] connect $data_net
        [$inverter findITerm Y] connect $inverted_net
        set data_net $inverted_net
        incr inverted
    }

    foreach {pin net} [list CLK $clock_net D $data_net QN $output_net SE $scan_enable SI $scan_in_tie] {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

# ------------------------------------------------------------------
# SI ties
# ------------------------------------------------------------------

# The split would replace each revision tie by a new cell named after its
# load, so they are dont_touch for it alone. The power grid stage connects
# no supply pin of a dont_touch cell, hence the reset afterwards.
source flow/spare_plan.tcl
set revision_cells [revision_ties $block]
foreach inst $revision_cells {
    $inst setDoNotTouch 1
}

repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]

foreach inst $revision_cells {
    $inst setDoNotTouch 0
}

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

puts "scan_swap: $swapped flops swapped ($first_ranked raised to x3, $inverted behind a D inverter)"
puts "scan_swap: [llength $skipped] synchronizer stages kept"
puts "scan_swap: [llength $revision_cells] revision tie cells kept whole"
foreach name [lsort $skipped] {
    puts "scan_swap:   $name"
}
