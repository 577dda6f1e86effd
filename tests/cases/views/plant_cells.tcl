# ------------------------------------------------------------------
# plant_cells.tcl    Netlist view with one spare cell left out
# ------------------------------------------------------------------

lassign $argv views planted

set channel [open $views/samtsel_ccr.v r]
set lines [split [read $channel] "\n"]
close $channel

set removed ""
set skipping 0
set planted_lines {}
foreach line $lines {
    if {$removed eq "" && [regexp {^\s*\w+\s+\\?(spare_\S+)\s*\(} $line -> name]} {
        set removed $name
        set skipping 1
    }
    if {$skipping} {
        if {[string match {*);} [string trim $line]]} {
            set skipping 0
        }
        continue
    }
    lappend planted_lines $line
}
if {$removed eq ""} {
    error "plant_cells: no spare cell in the netlist view"
}

file delete $planted/samtsel_ccr.v
set channel [open $planted/samtsel_ccr.v w]
puts -nonewline $channel [join $planted_lines "\n"]
close $channel
puts "plant_cells: $removed left out of the netlist view"
