# ------------------------------------------------------------------
# trace_chains.tcl    Scan chains of a flat netlist
# ------------------------------------------------------------------

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh trace_chains.tcl NETLIST OUTPUT_DIR"
    exit 2
}
lassign $argv netlist output_dir

set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "scanshift: FAIL $message"
}

# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------

if {![file readable $netlist]} {
    puts "scanshift: FAIL netlist $netlist is missing"
    exit 1
}
set channel [open $netlist r]
set text [read $channel]
close $channel

regsub -all {\(\*.*?\*\)} $text " " text
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
regsub -all {`[^\n]*} $text " " text

set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\S} $text]
unset text
set count [llength $tokens]

# ------------------------------------------------------------------
# Parsing
# ------------------------------------------------------------------

# Names are kept without the escape, and a bit of a vector as name[i]
proc plain {token} {
    if {[string index $token 0] eq "\\"} {
        return [string range $token 1 end]
    }
    return $token
}

proc constant_bits {token} {
    if {![regexp {^([0-9]*)'[sS]?([bBoOdDhH])(.+)$} $token -> width base digits]} {
        return [list $token]
    }
    set digits [string tolower [string map {_ ""} $digits]]
    set bits {}
    foreach digit [split $digits ""] {
        switch -- [string tolower $base] {
            b {set size 1}
            o {set size 3}
            h {set size 4}
            d {set size 32}
        }
        if {$digit in {x z ?}} {
            lappend bits {*}[lrepeat $size x]
        } elseif {$size == 32} {
            binary scan [binary format I [scan $digits %d]] B32 word
            set bits [split $word ""]
            break
        } else {
            binary scan [binary format c [scan $digit %x]] B8 byte
            lappend bits {*}[split [string range $byte end-[expr {$size - 1}] end] ""]
        }
    }
    if {$width eq ""} {
        set width 32
    }
    while {[llength $bits] < $width} {
        set bits [linsert $bits 0 0]
    }
    set result {}
    foreach bit [lrange $bits end-[expr {$width - 1}] end] {
        lappend result "1'b$bit"
    }
    return $result
}

# Expression at index i, as a list of bits from the most significant
proc expression {i} {
    global tokens ranges
    set token [lindex $tokens $i]
    if {$token eq "\{"} {
        set bits {}
        incr i
        while {[lindex $tokens $i] ne "\}"} {
            lassign [expression $i] part i
            lappend bits {*}$part
            if {[lindex $tokens $i] eq ","} {
                incr i
            }
        }
        return [list $bits [expr {$i + 1}]]
    }
    if {[string match {*'*} $token]} {
        return [list [constant_bits $token] [expr {$i + 1}]]
    }
    if {$token eq ")" || $token eq ","} {
        return [list {} $i]
    }
    set name [plain $token]
    incr i
    if {[lindex $tokens $i] eq "\["} {
        set high [lindex $tokens [expr {$i + 1}]]
        if {[lindex $tokens [expr {$i + 2}]] eq ":"} {
            set low [lindex $tokens [expr {$i + 3}]]
            incr i 5
        } else {
            set low $high
            incr i 3
        }
        set bits {}
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
        return [list $bits $i]
    }
    if {[dict exists $ranges $name]} {
        lassign [dict get $ranges $name] high low
        set bits {}
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
        return [list $bits $i]
    }
    return [list [list $name] $i]
}

set modules      {}
set instantiated {}
set ranges       [dict create]
set directions   [dict create]
set port_order   {}
set instances    [dict create]
set aliases      [dict create]

set i 0
while {$i < $count} {
    set token [lindex $tokens $i]
    switch -- $token {
        module {
            lappend modules [plain [lindex $tokens [expr {$i + 1}]]]
            if {[llength $modules] > 1} {
                puts "scanshift: FAIL $netlist holds more than one module, a flat netlist is needed"
                exit 1
            }
            while {[lindex $tokens $i] ne ";"} {
                incr i
            }
            incr i
        }
        input - output - inout - wire - reg - tri - supply0 - supply1 {
            set kind $token
            incr i
            if {[lindex $tokens $i] in {wire reg signed}} {
                incr i
            }
            set range {}
            if {[lindex $tokens $i] eq "\["} {
                set range [list [lindex $tokens [expr {$i + 1}]] [lindex $tokens [expr {$i + 3}]]]
                incr i 5
            }
            while {[lindex $tokens $i] ne ";"} {
                set name [plain [lindex $tokens $i]]
                if {$name ne ","} {
                    if {$range ne {}} {
                        dict set ranges $name $range
                    }
                    if {$kind in {input output inout}} {
                        dict set directions $name $kind
                        lappend port_order $name
                    }
                }
                incr i
            }
            incr i
        }
        assign {
            lassign [expression [expr {$i + 1}]] left i
            lassign [expression [expr {$i + 1}]] right i
            foreach target $left source [lrange $right end-[expr {[llength $left] - 1}] end] {
                dict set aliases $target $source
            }
            incr i
        }
        endmodule {
            incr i
        }
        parameter - localparam - defparam {
            while {[lindex $tokens $i] ne ";"} {
                incr i
            }
            incr i
        }
        default {
            # Instance: MASTER [#(...)] NAME ( .PIN(expression), ... );
            set master $token
            incr i
            if {[lindex $tokens $i] eq "#"} {
                set depth 0
                incr i
                while {1} {
                    set token [lindex $tokens $i]
                    if {$token eq "("} {
                        incr depth
                    } elseif {$token eq ")"} {
                        incr depth -1
                        if {$depth == 0} {
                            break
                        }
                    }
                    incr i
                }
                incr i
            }
            set name [plain [lindex $tokens $i]]
            incr i
            if {[lindex $tokens $i] ne "("} {
                puts "scanshift: FAIL cannot read the netlist near '$master $name'"
                exit 1
            }
            incr i
            set pins [dict create]
            while {[lindex $tokens $i] ne ")"} {
                if {[lindex $tokens $i] eq "."} {
                    set pin [plain [lindex $tokens [expr {$i + 1}]]]
                    lassign [expression [expr {$i + 3}]] bits i
                    dict set pins $pin $bits
                    incr i
                } else {
                    incr i
                }
                if {[lindex $tokens $i] eq ","} {
                    incr i
                }
            }
            incr i
            if {[lindex $tokens $i] eq ";"} {
                incr i
            }
            dict set instances $name [list $master $pins]
            dict set instantiated $master 1
        }
    }
}
unset tokens

if {[llength $modules] != 1} {
    puts "scanshift: FAIL $netlist holds no module"
    exit 1
}
set top [lindex $modules 0]

# ------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------

set output_pins {Y QN Q GCLK CON SN H L rd_out rdata_out}

set drivers [dict create]
dict for {name entry} $instances {
    lassign $entry master pins
    dict for {pin bits} $pins {
        if {$pin ni $output_pins} {
            continue
        }
        foreach bit $bits {
            if {[dict exists $drivers $bit]} {
                fail "net $bit has two drivers"
            }
            dict set drivers $bit [list $name $pin]
        }
    }
}

proc input_port {net} {
    global directions
    set base [regsub {\[[0-9]+\]$} $net ""]
    return [expr {[dict exists $directions $base] && [dict get $directions $base] eq "input"}]
}

proc pin_net {instance pin} {
    set pins [lindex [dict get $::instances $instance] 1]
    if {![dict exists $pins $pin]} {
        return ""
    }
    return [lindex [dict get $pins $pin] 0]
}

# Whether a net comes from the input port through buffers alone
proc from_port {net port} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq $port} {
            return 1
        }
        if {[dict exists $::aliases $net]} {
            set net [dict get $::aliases $net]
            continue
        }
        if {![dict exists $::drivers $net]} {
            return 0
        }
        lassign [dict get $::drivers $net] instance pin
        if {[cell_class [lindex [dict get $::instances $instance] 0]] ne "buffer"} {
            return 0
        }
        set net [pin_net $instance A]
    }
    return 0
}

proc cell_class {master} {
    if {[regexp {^(BUF|HB)[^_]*_ASAP7} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINVDC)[^_]*_ASAP7} $master]} {
        return inverter
    }
    if {[regexp {^SDFH[^_]*_ASAP7} $master]} {
        return scan_flop
    }
    if {[regexp {^AND2[^_]*_ASAP7} $master]} {
        return and_gate
    }
    if {[regexp {^ICG[^_]*_ASAP7} $master]} {
        return clock_gate
    }
    if {[regexp {^(SDFL|DFF|DHL|DLL)[^_]*_ASAP7} $master]} {
        return other_storage
    }
    return other
}

# ------------------------------------------------------------------
# Clock of each flop
# ------------------------------------------------------------------

set clock_roots [dict create]

# Returns {port inversions} or {"" reason}
proc clock_root {net} {
    global clock_roots aliases drivers
    set start $net
    set inversions 0
    set visited [dict create]
    while {1} {
        if {[dict exists $clock_roots $net]} {
            lassign [dict get $clock_roots $net] port more
            if {$port eq ""} {
                return [list "" $more]
            }
            set result [list $port [expr {$inversions + $more}]]
            break
        }
        if {[dict exists $visited $net]} {
            return [list "" "clock loop at $net"]
        }
        dict set visited $net 1
        if {[input_port $net]} {
            set result [list $net $inversions]
            break
        }
        if {[dict exists $aliases $net]} {
            set net [dict get $aliases $net]
            continue
        }
        if {![dict exists $drivers $net]} {
            return [list "" "clock net $net has no driver"]
        }
        lassign [dict get $drivers $net] instance pin
        set master [lindex [dict get $::instances $instance] 0]
        switch -- [cell_class $master] {
            buffer {
                set net [pin_net $instance A]
            }
            inverter {
                incr inversions
                set net [pin_net $instance A]
            }
            clock_gate {
                set net [pin_net $instance CLK]
            }
            default {
                return [list "" "clock net $net comes from $instance ($master)"]
            }
        }
    }
    dict set clock_roots $start $result
    return $result
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

if {![dict exists $ranges scan_in] || ![dict exists $ranges scan_out]} {
    puts "scanshift: FAIL $top has no scan_in and scan_out vectors"
    exit 1
}
lassign [dict get $ranges scan_in] high low
set chain_count [expr {abs($high - $low) + 1}]
lassign [dict get $ranges scan_out] high low
if {abs($high - $low) + 1 != $chain_count} {
    fail "scan_in and scan_out differ in width"
}

# Each chain is followed from scan_out back to scan_in, because a net has
# one driver but may have many loads.
set chained [dict create]
set chains  {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_out\[$chain\]"
    set flops {}
    set inversions 0
    set broken ""
    set visited [dict create]

    while {1} {
        if {[dict exists $visited $net]} {
            set broken "loop at $net"
            break
        }
        dict set visited $net 1
        if {[input_port $net]} {
            if {$net ne "scan_in\[$chain\]"} {
                set broken "reaches input $net instead of scan_in\[$chain\]"
            }
            break
        }
        if {[dict exists $aliases $net]} {
            set net [dict get $aliases $net]
            continue
        }
        if {[string match "1'b*" $net]} {
            set broken "tied to $net"
            break
        }
        if {![dict exists $drivers $net]} {
            set broken "net $net has no driver"
            break
        }
        lassign [dict get $drivers $net] instance pin
        set master [lindex [dict get $instances $instance] 0]
        set class [cell_class $master]
        if {$class eq "buffer"} {
            set net [pin_net $instance A]
        } elseif {$class eq "inverter"} {
            incr inversions
            set net [pin_net $instance A]
        } elseif {$class eq "and_gate" && [from_port [pin_net $instance B] scan_en]} {
            # The scan-out gate passes the chain while scan_en is high
            set net [pin_net $instance A]
        } elseif {$class eq "scan_flop" && $pin eq "QN"} {
            if {[dict exists $chained $instance]} {
                set broken "$instance is already on chain [dict get $chained $instance]"
                break
            }
            dict set chained $instance $chain
            incr inversions
            set flops [linsert $flops 0 $instance]
            set net [pin_net $instance SI]
            if {$net eq ""} {
                set broken "SI of $instance is open"
                break
            }
        } else {
            set broken "net $net comes from $instance ($master/$pin)"
            break
        }
    }

    if {$broken ne ""} {
        fail "chain $chain is broken after [llength $flops] flops: $broken"
        lappend chains [list $chain 0 0 "" {}]
        continue
    }
    if {[llength $flops] == 0} {
        fail "chain $chain is empty"
        lappend chains [list $chain 0 0 "" {}]
        continue
    }

    # One clock per chain, on the rising edge
    set clocks [dict create]
    foreach flop $flops {
        lassign [clock_root [pin_net $flop CLK]] port clock_inversions
        if {$port eq ""} {
            fail "chain $chain: $flop: $clock_inversions"
        } elseif {$clock_inversions % 2} {
            fail "chain $chain: $flop sees an inverted $port"
        } else {
            dict incr clocks $port
        }
    }
    if {[dict size $clocks] > 1} {
        fail "chain $chain changes clock ([dict keys $clocks])"
    }
    lappend chains [list $chain [llength $flops] [expr {$inversions % 2}] [lindex [dict keys $clocks] 0] $flops]
}

# ------------------------------------------------------------------
# Flops outside the chains
# ------------------------------------------------------------------

# Whether a net is a constant or comes from a tie cell
proc tied {net} {
    for {set depth 0} {$depth < 16 && [dict exists $::aliases $net]} {incr depth} {
        set net [dict get $::aliases $net]
    }
    if {[regexp {^1'b[01]$} $net]} {
        return 1
    }
    if {![dict exists $::drivers $net]} {
        return 0
    }
    set instance [lindex [dict get $::drivers $net] 0]
    return [regexp {^TIE(HI|LO)[^_]*_ASAP7} [lindex [dict get $::instances $instance] 0]]
}

# Spare flops (names from spare_) stay off the chains with D, SI and SE
# tied. Every other scan flop must be on a chain.
set unchained {}
set spare_flops 0
set other_storage 0
dict for {name entry} $instances {
    set class [cell_class [lindex $entry 0]]
    if {$class eq "scan_flop" && [string match spare_* $name]} {
        incr spare_flops
        if {[dict exists $chained $name]} {
            fail "spare flop $name is on chain [dict get $chained $name]"
        }
        foreach pin {D SI SE} {
            if {![tied [pin_net $name $pin]]} {
                fail "spare flop $name has $pin untied"
            }
        }
    } elseif {$class eq "scan_flop" && ![dict exists $chained $name]} {
        lappend unchained $name
    } elseif {$class eq "other_storage"} {
        incr other_storage
    }
}
if {[llength $unchained] > 0} {
    fail "[llength $unchained] scan flops are on no chain, first [lindex [lsort $unchained] 0]"
}
puts "scanshift: $spare_flops spare flops outside the chains"

# ------------------------------------------------------------------
# Report and bench files
# ------------------------------------------------------------------

puts [format "scanshift: %s, top %s, %d chains, %d chained scan flops, %d other flops and latches" \
          $netlist $top $chain_count [dict size $chained] $other_storage]
set longest 0
foreach entry $chains {
    lassign $entry chain length inverted clock flops
    if {$length > 0} {
        puts [format "scanshift: chain %d  %5d flops  %-10s  %s  %s ... %s" $chain $length $clock \
                  [expr {$inverted ? "inverting " : "in phase  "}] [lindex $flops 0] [lindex $flops end]]
    }
    set longest [expr {max($longest, $length)}]
}

if {[llength $failures] > 0} {
    exit 1
}

file mkdir $output_dir
set channel [open [file join $output_dir chains.vh] w]
puts $channel "localparam CHAINS     = $chain_count;"
puts $channel "localparam MAX_LENGTH = $longest;"
puts $channel ""
puts $channel "initial begin"
foreach entry $chains {
    lassign $entry chain length inverted clock
    puts $channel "    chain_length\[$chain\]   = $length;"
    puts $channel "    chain_inverted\[$chain\] = $inverted;"
}
puts $channel "end"
close $channel

# Shift mode: every clock on the shift clock, scan controls high, resets
# (names ending in _n) inactive, other inputs low
set shift_clocks [dict create]
foreach entry $chains {
    dict set shift_clocks [regsub {\[[0-9]+\]$} [lindex $entry 3] ""] 1
}
set connections {}
foreach port [lsort -unique $port_order] {
    set direction [dict get $directions $port]
    if {$port eq "scan_in"} {
        set value scan_in_drive
    } elseif {$port eq "scan_out"} {
        set value scan_out_seen
    } elseif {$direction ne "input"} {
        set value ""
    } elseif {[dict exists $shift_clocks $port] || [string match *clk $port]} {
        set value shift_clock
    } elseif {$port in {scan_en test_mode}} {
        set value "1'b1"
    } elseif {[string match *_n $port]} {
        set value "'1"
    } else {
        set value "'0"
    }
    lappend connections "    .\\$port ($value)"
}
set channel [open [file join $output_dir dut.vh] w]
puts $channel "\\$top dut ("
puts $channel [join $connections ",\n"]
puts $channel ");"
close $channel
