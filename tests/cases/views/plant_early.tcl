# ------------------------------------------------------------------
# plant_early.tcl    SS early model with one output arc late
# ------------------------------------------------------------------

lassign $argv views planted
set pin rate_valid

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# Tables of the pin, in the order written
proc pin_tables {lines pin} {
    set inside 0
    set tables {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set inside [expr {$name eq $pin}]
        }
        if {$inside && [regexp {^\s*values\(} $line]} {
            lappend tables $line
        }
    }
    return $tables
}

set late_tables [pin_tables [read_lines $views/samtsel_ccr_SS.lib] $pin]
set early_lines [read_lines $views/samtsel_ccr_SS_early.lib]
if {![llength $late_tables] || [llength $late_tables] != [llength [pin_tables $early_lines $pin]]} {
    error "plant_early: the tables of $pin differ in number"
}

set inside 0
set index 0
set planted_lines {}
foreach line $early_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set inside [expr {$name eq $pin}]
    }
    if {$inside && [regexp {^\s*values\(} $line]} {
        set line [lindex $late_tables $index]
        incr index
    }
    lappend planted_lines $line
}

file delete $planted/samtsel_ccr_SS_early.lib
set channel [open $planted/samtsel_ccr_SS_early.lib w]
puts -nonewline $channel [join $planted_lines "\n"]
close $channel
puts "plant_early: $index tables of $pin in the SS early model taken from the late one"
