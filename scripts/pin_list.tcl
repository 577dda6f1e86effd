# ------------------------------------------------------------------
# pin_list.tcl    Die area and pins of a DEF, listed or compared
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------

# Corner of a pin shape after the pin's orientation, relative to its place
proc turn {x y orientation} {
    switch -- $orientation {
        N  { return [list $x $y] }
        S  { return [list [expr {-$x}] [expr {-$y}]] }
        W  { return [list [expr {-$y}] $x] }
        E  { return [list $y [expr {-$x}]] }
        FN { return [list [expr {-$x}] $y] }
        FS { return [list $x [expr {-$y}]] }
        FW { return [list $y $x] }
        FE { return [list [expr {-$y}] [expr {-$x}]] }
    }
    error "pin_list: orientation $orientation unknown"
}

# Points of the form ( x y ) from a token list, starting at index
proc points {tokens index} {
    set result {}
    while {[lindex $tokens $index] eq "("} {
        lappend result [lindex $tokens [expr {$index + 1}]] [lindex $tokens [expr {$index + 2}]]
        incr index 4
    }
    return [list $result $index]
}

# One line of the list for every shape of every port:
# pin NAME DIRECTION USE PORT LAYER XL YL XH YH X Y ORIENTATION
# with the rectangle absolute and the place and orientation as in the DEF
proc pin_lines {name direction use port shapes place} {
    lassign $place x y orientation
    set lines {}
    foreach shape $shapes {
        lassign $shape layer corners
        set xs {}
        set ys {}
        foreach {corner_x corner_y} $corners {
            lassign [turn $corner_x $corner_y $orientation] turned_x turned_y
            lappend xs [expr {$x + $turned_x}]
            lappend ys [expr {$y + $turned_y}]
        }
        lappend lines [list pin $name $direction $use $port $layer \
                           [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                           [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
                           $x $y $orientation]
    }
    return $lines
}

# A pin statement, from "-" to ";", as lines of the list
proc parse_pin {statement} {
    set tokens [regexp -all -inline {\S+} $statement]
    set name [lindex $tokens 1]
    set direction INPUT
    set use SIGNAL
    set port 0
    set shapes {}
    set lines {}
    set index 2
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        if {$token ne "+"} {
            incr index
            continue
        }
        set keyword [lindex $tokens [expr {$index + 1}]]
        incr index 2
        switch -- $keyword {
            DIRECTION { set direction [lindex $tokens $index] }
            USE       { set use [lindex $tokens $index] }
            PORT {
                if {[llength $shapes]} {
                    error "pin_list: pin $name has a port without a place"
                }
                incr port
            }
            LAYER {
                set layer [lindex $tokens $index]
                incr index
                while {[lindex $tokens $index] in {MASK SPACING DESIGNRULEWIDTH}} {
                    incr index 2
                }
                lassign [points $tokens $index] corners index
                lappend shapes [list $layer $corners]
            }
            POLYGON {
                set layer [lindex $tokens $index]
                incr index
                while {[lindex $tokens $index] in {MASK SPACING DESIGNRULEWIDTH}} {
                    incr index 2
                }
                lassign [points $tokens $index] corners index
                lappend shapes [list $layer $corners]
            }
            VIA {
                set via [lindex $tokens $index]
                lassign [points $tokens [expr {$index + 1}]] corners index
                lappend shapes [list via:$via [concat $corners $corners]]
            }
            PLACED - FIXED - COVER {
                lassign [points $tokens $index] place index
                lappend place [lindex $tokens $index]
                lappend lines {*}[pin_lines $name $direction $use [expr {max($port, 1)}] $shapes $place]
                set shapes {}
            }
        }
    }
    if {[llength $shapes]} {
        error "pin_list: pin $name has shapes without a place"
    }
    if {![llength $lines]} {
        lappend lines [list pin $name $direction $use 0 none - - - - - - -]
    }
    return $lines
}

# Units, die area and pin lines of a DEF. The reading stops at END PINS.
proc read_def {path} {
    set channel [open $path r]
    set units ""
    set die ""
    set lines {}
    set in_pins 0
    set statement ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {!$in_pins} {
            if {[regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
                continue
            }
            if {[string match "DIEAREA *" $line]} {
                set die [lindex [points [regexp -all -inline {\S+} $line] 1] 0]
                continue
            }
            if {[regexp {^PINS\s+\d+} $line]} {
                set in_pins 1
            }
            continue
        }
        if {[string match "END PINS*" $line]} {
            break
        }
        append statement " " $line
        if {[string match "*;" $line]} {
            lappend lines {*}[parse_pin $statement]
            set statement ""
        }
    }
    close $channel
    if {$units eq "" || $die eq "" || !$in_pins} {
        error "pin_list: $path has no UNITS, DIEAREA or PINS section"
    }
    return [list $units $die [lsort -dictionary -index 1 [lsort -dictionary $lines]]]
}

# Units, die area and pin lines of a list written by this script
proc read_list {path} {
    set channel [open $path r]
    set units ""
    set die ""
    set lines {}
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            units { set units [lindex $fields 1] }
            die   { set die [lrange $fields 1 end] }
            pin   { lappend lines $fields }
        }
    }
    close $channel
    return [list $units $die [lsort -dictionary -index 1 [lsort -dictionary $lines]]]
}

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

lassign $argv mode def_path list_path
if {$mode ni {write check} || $list_path eq ""} {
    puts stderr "usage: tclsh scripts/pin_list.tcl write|check DEF LIST"
    exit 2
}

lassign [read_def $def_path] units die pins

# List
if {$mode eq "write"} {
    set note "read from $def_path"
    set command "tclsh scripts/pin_list.tcl write $def_path $list_path"
    if {[info exists ::env(PIN_LIST_SOURCE)]} {
        set note $::env(PIN_LIST_SOURCE)
        set command "PIN_LIST_SOURCE=\"$note\" tclsh scripts/pin_list.tcl write <that 6_final.def> $list_path"
    }
    set channel [open $list_path w]
    puts $channel "# Die area and pins of samtsel_ccr, $note"
    puts $channel "# Written by scripts/pin_list.tcl. Regenerate with"
    puts $channel "# $command"
    puts $channel "# DEF units. Rectangles are absolute, place and orientation as the DEF gives them."
    puts $channel "# pin NAME DIRECTION USE PORT LAYER XL YL XH YH X Y ORIENTATION"
    puts $channel "units $units"
    puts $channel "die $die"
    foreach pin $pins {
        puts $channel [join $pin " "]
    }
    close $channel
    puts [format "pin_list: %d pin shapes of %d pins, die %s, written to %s" [llength $pins] \
              [llength [lsort -unique [lmap pin $pins {lindex $pin 1}]]] $die $list_path]
    exit 0
}

# Comparison
lassign [read_list $list_path] expected_units expected_die expected_pins
set failures 0

proc result {passed item detail} {
    puts [format "check_pins: %s  %-8s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {values units} {
    return [join [lmap value $values {format %.3f [expr {$value / double($units)}]}] " "]
}

if {![llength $expected_pins] || $expected_units eq "" || $expected_die eq ""} {
    result 0 list "$list_path holds no pins, units or die"
    exit 1
}

result [expr {$units eq $expected_units && $die eq $expected_die}] outline \
    "die [microns $die $units] um (list [microns $expected_die $expected_units] um)"

# Shapes by pin
foreach {side lines} [list layout $pins list $expected_pins] {
    set shapes_$side [dict create]
    foreach pin $lines {
        dict lappend shapes_$side [lindex $pin 1] [lrange $pin 2 end]
    }
}

# Each differing pin named with its fields on both sides
set differences {}
foreach name [lsort -dictionary -unique [concat [dict keys $shapes_layout] [dict keys $shapes_list]]] {
    if {![dict exists $shapes_layout $name]} {
        lappend differences "$name missing"
        continue
    }
    if {![dict exists $shapes_list $name]} {
        lappend differences "$name not in the list"
        continue
    }
    set found [dict get $shapes_layout $name]
    set wanted [dict get $shapes_list $name]
    if {$found eq $wanted} {
        continue
    }
    set changes {}
    if {[llength $found] != [llength $wanted]} {
        lappend changes "[llength $found] shapes, list [llength $wanted]"
    } else {
        foreach shape $found target $wanted {
            lassign $shape direction use port layer xl yl xh yh x y orientation
            lassign $target want_direction want_use want_port want_layer want_xl want_yl want_xh want_yh \
                want_x want_y want_orientation
            if {$direction ne $want_direction || $use ne $want_use} {
                lappend changes "$direction $use, list $want_direction $want_use"
            }
            if {$layer ne $want_layer} {
                lappend changes "layer $layer, list $want_layer"
            }
            if {[list $xl $yl $xh $yh] ne [list $want_xl $want_yl $want_xh $want_yh]} {
                lappend changes "at ([microns [list $xl $yl $xh $yh] $units]), list ([microns [list $want_xl $want_yl $want_xh $want_yh] $units])"
            } elseif {[list $x $y $orientation] ne [list $want_x $want_y $want_orientation]} {
                lappend changes "placed $x $y $orientation, list $want_x $want_y $want_orientation"
            }
        }
    }
    lappend differences "$name [join [lsort -unique $changes] {, }]"
}

foreach difference [lrange $differences 0 19] {
    puts "check_pins: DIFF  $difference"
}
set names [dict size $shapes_list]
result [expr {[llength $differences] == 0}] pins \
    [expr {[llength $differences]
           ? "[llength $differences] of $names pins differ from $list_path, first [lindex [split [lindex $differences 0]] 0]"
           : "$names pins ([llength $pins] shapes) at their places and layers in $list_path"}]

if {$failures} {
    puts "check_pins: FAIL, $failures checks missed on $def_path"
    exit 1
}
puts "check_pins: PASS on $def_path"
