# ------------------------------------------------------------------
# plant_pins.tcl    DEF copies with a pin or the outline changed
# ------------------------------------------------------------------

lassign $argv source_path moved_path layer_path outline_path

# One line changed by copy: the place of a pin's port, the layer of a
# pin's shape, or the die area. Pin is empty for the die area.
proc plant {source_path target_path pin pattern replacement} {
    set input  [open $source_path r]
    set output [open $target_path w]
    set in_pin 0
    set edited 0
    while {[gets $input line] >= 0} {
        if {$pin ne "" && [string first "    - $pin + NET " $line] == 0} {
            set in_pin 1
        } elseif {!$edited && ($in_pin || $pin eq "") && [regexp $pattern $line]} {
            set line [subst [regsub $pattern $line $replacement]]
            set edited 1
        }
        if {$in_pin && [string match "*;" $line]} {
            set in_pin 0
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$edited} {
        error "plant_pins: [expr {$pin eq "" ? "die area" : $pin}] not found in $source_path"
    }
    puts "plant_pins: [expr {$pin eq "" ? "die area" : $pin}] changed in $target_path"
}

# ahb_hsel 0.192 um east on the north edge
plant $source_path $moved_path ahb_hsel {^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+)( )} {\1[expr {\2 + 192}]\3}

# Bus bit 5 from M6 to M4 at the same height
plant $source_path $layer_path {bus_in_data[5]} {\+ LAYER M6 } {+ LAYER M4 }

# Die one row taller
plant $source_path $outline_path "" {^(DIEAREA \( 0 0 \) \( \d+ )(\d+)( \) ;)$} {\1[expr {\2 + 270}]\3}
