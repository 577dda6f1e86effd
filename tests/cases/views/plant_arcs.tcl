# ------------------------------------------------------------------
# plant_arcs.tcl    SS early model without one hold arc
# ------------------------------------------------------------------

lassign $argv views planted
set pin evt_valid

set channel [open $views/samtsel_ccr_SS_early.lib r]
set lines [split [read $channel] "\n"]
close $channel

# Timing groups are held back until their type is known
set inside 0
set group {}
set removed 0
set planted_lines {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set inside [expr {$name eq $pin}]
    }
    if {$inside && [string trim $line] eq "timing() \{"} {
        set group [list $line]
        set depth 1
        continue
    }
    if {[llength $group]} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            if {[lsearch -regexp $group {timing_type : hold_rising;}] >= 0} {
                incr removed
            } else {
                lappend planted_lines {*}$group
            }
            set group {}
        }
        continue
    }
    lappend planted_lines $line
}
if {$removed != 1} {
    error "plant_arcs: $removed hold arcs of $pin found, not one"
}

file delete $planted/samtsel_ccr_SS_early.lib
set channel [open $planted/samtsel_ccr_SS_early.lib w]
puts -nonewline $channel [join $planted_lines "\n"]
close $channel
puts "plant_arcs: hold arc of $pin removed from the SS early model"
