# ------------------------------------------------------------------
# synth.tcl    Yosys synthesis onto the restricted libraries
# ------------------------------------------------------------------

# Tcl's own proc and rename hide the Yosys passes of those names, which are
# therefore called through the yosys command.
yosys -import

set start_ms  [clock milliseconds]
set top       samtsel_ccr
set lib_dir   $::env(LIB_DIR)
set out_dir   $::env(SYNTH_OUT_DIR)
set rpt_dir   $::env(SYNTH_REPORT_DIR)
set vt_order  $::env(SYNTH_VT_ORDER)
set first_vt  [dict get {RVT R LVT L} [lindex $vt_order 0]]
file mkdir $out_dir $rpt_dir

proc read_list {path} {
    set channel [open $path r]
    set items {}
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend items $line
        }
    }
    close $channel
    return $items
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Slow corner, restricted views. Cells and macros are read as black boxes
# so that the synthesis views and the memory wrappers can instantiate them.
set liberty [read_list $lib_dir/liberty_SS.txt]
foreach path $liberty {
    read_liberty -lib $path
}

set flop_lib ""
set map_libs {}
foreach vt $vt_order {
    foreach path $liberty {
        if {[string match "*_SEQ_${vt}_SS_*" [file tail $path]]} {
            if {$flop_lib eq ""} {
                set flop_lib $path
            }
        } elseif {[string match "*_${vt}_SS_*" [file tail $path]]} {
            lappend map_libs $path
        }
    }
}

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_slang --top $top --single-unit --keep-hierarchy --ignore-assertions \
    --threads $::env(NUM_THREADS) {*}[read_list $::env(SYNTH_RTL_LIST)]
hierarchy -check -top $top
yosys proc

# The clock gate and tie cell views name RVT cells, and take the first flavour
yosys chtype -map ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_$first_vt
yosys chtype -map TIEHIx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_$first_vt
yosys chtype -map TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_$first_vt

# Synchronizer stages must survive as separate flops even where two
# synchronizers sample the same signal.
# Each selection term is an argument of its own: a braced list of terms
# reaches Yosys as one pattern, which matches nothing.
setattr -set keep 1 {ccr_sync*/t:$*dff*} {ccr_reset_sync*/t:$*dff*}
# The rate engine registers its read-cycle selects in copies, one for
# each field they steer (plan, record loop); kept, or they merge again.
setattr -set keep 1 {ccr_rate_engine*/w:select_copy*} %ci1 {ccr_rate_engine*/t:$*dff*} %i

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# FSM recoding is off, so that state registers keep their RTL encoding and names
set synth_args [list -top $top -flatten -nofsm -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}$::env(SYNTH_OPTIONS)]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check

# ------------------------------------------------------------------
# Flop names and mapping
# ------------------------------------------------------------------

# Every flop is named after its register bit. This must come before any
# purging clean-up, which lets an output port's name replace the register's.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

dfflibmap -liberty $flop_lib -dont_use SDF* -dont_use ICG*
opt -purge
setundef -zero

# ------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------

# The load stands for four BUFx2 inputs
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $channel "set_load 3.9"
close $channel

set abc_libs {}
foreach path $map_libs {
    lappend abc_libs -liberty $path
}

# An empty script setting selects Yosys's own mapping script, which takes the
# delay target. The scripts of the flow tools ignore it.
set script {}
if {$::env(SYNTH_ABC_SCRIPT) ne ""} {
    set script [list -script $::env(SYNTH_ABC_SCRIPT)]
}
abc {*}$script -D $::env(SYNTH_DELAY_PS) -constr $constraints {*}$abc_libs {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y
check -assert -mapped

# ------------------------------------------------------------------
# Netlist and reports
# ------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Scan flops have no asynchronous reset, so only the reset synchronizers may
# keep flops with one.
set channel [open $out_dir/1_synth.v r]
set netlist [read $channel]
close $channel
set misplaced {}
foreach {match cell name} [regexp -all -inline -line {^\s+(DFFASR\S+)\s+(\S+)\s*\($} $netlist] {
    if {![regexp {reset_sync[^.]*\.stage_q} $name]} {
        lappend misplaced $name
    }
}
if {[llength $misplaced]} {
    error "asynchronous-reset flops outside the reset synchronizers: [join [lrange $misplaced 0 9] { }]"
}

# The kept registers are still apart: 24 select copies in the rate engine
set copies [llength [regexp -all -inline -line {^\s+DFF\S+\s+\\u_engine\.select_copy\S+\s*\($} $netlist]]
if {$copies != 24} {
    error "the rate engine's select copies were merged: $copies flops, not 24"
}

# The revision mark keeps one tie cell for each of its eight bits
set revision_ties [llength [regexp -all -inline -line {^\s+TIE(?:HI|LO)x1\S+\s+\\u_ahb_regs\.g_revision_bit\S+u_tie\S+u_cell\s*\($} $netlist]]
if {$revision_ties != 8} {
    error "the revision mark has $revision_ties tie cells, not 8"
}

set stat_libs {}
foreach path $liberty {
    lappend stat_libs -liberty $path
}
tee -q -o $rpt_dir/synth_stat.txt stat {*}$stat_libs
tee -q -o $rpt_dir/synth_check.txt check

# Cell counts, area and threshold mix from the written netlist
set area [dict create]
foreach path $liberty {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    foreach {match name value} [regexp -all -inline {cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^\}]*?area\s*:\s*([0-9.eE+-]+)} $text] {
        dict set area $name $value
    }
}

set count [dict create]
foreach {match cell} [regexp -all -inline -line {^\s+(\S+)\s+\S+\s*\($} $netlist] {
    if {[dict exists $area $cell]} {
        dict incr count $cell
    }
}

set figures [dict create instances 0 standard_cells 0 buffers 0 inverters 0 flops 0 \
    clock_gates 0 ties 0 macros 0 cell_area_um2 0.0 macro_area_um2 0.0 RVT 0 LVT 0 SLVT 0]
dict for {cell number} $count {
    dict incr figures instances $number
    if {[string match fake* $cell]} {
        dict incr figures macros $number
        dict set figures macro_area_um2 [expr {[dict get $figures macro_area_um2] + $number * [dict get $area $cell]}]
        continue
    }
    dict incr figures standard_cells $number
    dict set figures cell_area_um2 [expr {[dict get $figures cell_area_um2] + $number * [dict get $area $cell]}]
    dict incr figures [dict get {R RVT L LVT SL SLVT} [regsub {.*_ASAP7_75t_} $cell ""]] $number
    foreach {pattern key} {BUF* buffers INV* inverters DFF* flops ICG* clock_gates TIE* ties} {
        if {[string match $pattern $cell]} {
            dict incr figures $key $number
        }
    }
}

set standard [dict get $figures standard_cells]
set channel [open $rpt_dir/synth_cells.txt w]
puts $channel [format "%-32s %10d" "Instances" [dict get $figures instances]]
puts $channel [format "%-32s %10d" "Standard cells" $standard]
puts $channel [format "%-32s %10d" "Standard cells without buffers" [expr {$standard - [dict get $figures buffers]}]]
puts $channel [format "%-32s %10d" "Buffers" [dict get $figures buffers]]
puts $channel [format "%-32s %10d" "Inverters" [dict get $figures inverters]]
puts $channel [format "%-32s %10d" "Flops" [dict get $figures flops]]
puts $channel [format "%-32s %10d" "Clock gates" [dict get $figures clock_gates]]
puts $channel [format "%-32s %10d" "Tie cells" [dict get $figures ties]]
puts $channel [format "%-32s %10d" "Macros" [dict get $figures macros]]
puts $channel [format "%-32s %10.1f" "Standard cell area (um2)" [dict get $figures cell_area_um2]]
puts $channel [format "%-32s %10.1f" "Macro area (um2)" [dict get $figures macro_area_um2]]
foreach vt {RVT LVT SLVT} {
    set number [dict get $figures $vt]
    puts $channel [format "%-32s %10d %5.1f%%" "$vt cells" $number [expr {$standard ? 100.0 * $number / $standard : 0.0}]]
}
puts $channel [format "%-32s %10.1f" "Synthesis time (s)" [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
puts $channel ""
foreach cell [lsort [dict keys $count]] {
    puts $channel [format "%-32s %10d" $cell [dict get $count $cell]]
}
close $channel
