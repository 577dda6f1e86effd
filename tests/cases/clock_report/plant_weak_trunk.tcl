# ------------------------------------------------------------------
# plant_weak_trunk.tcl    Clock tree with a weak trunk buffer
# ------------------------------------------------------------------

read_db $::env(PLANT_FROM)
set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The clock buffer whose output net spans the widest box drives a trunk of
# the tree. It becomes the weakest buffer of the library.
set widest ""
set span 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width > $span} {
        set span $width
        set widest $driver
    }
}
if {$widest eq ""} {
    error "plant_weak_trunk: no buffered clock net"
}
set old [[$widest getMaster] getName]
$widest swapMaster $weak
puts [format "plant_weak_trunk: %s (%s) now BUFx2_ASAP7_75t_R, its net spans %.1f um" \
          [$widest getName] $old [expr {$span / double([$block getDbUnitsPerMicron])}]]

write_db $::env(PLANT_TO)
