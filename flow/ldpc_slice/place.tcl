# Slice placement steps

# Reserve free sites beside the layer-offset register: a hard blockage of the given
# share of a window centred on it, which the second-offset ECO removes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $eco_register [$inst getName]]} {
        lappend registers $inst
    }
}
if {[llength $registers] == 0} { error "no register matches $eco_register" }
set x 0
set y 0
foreach inst $registers {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
}
set x [expr {$x / [llength $registers]}]
set y [expr {$y / [llength $registers]}]
set side [expr {round(sqrt($eco_free_share) * $eco_window * $dbu)}]
set core [$block getCoreArea]
set y [expr {max([$core yMin], min([$core yMax] - $side, $y - $side / 2))}]

# Slide the box sideways off taps and macros, which stay where they are
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} { lappend fixed [$inst getBBox] }
}
set found 0
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set left [expr {max([$core xMin], min([$core xMax] - $side, $x - $side / 2 + $step * $side / 2))}]
    set clear 1
    foreach box $fixed {
        if {[$box xMin] < $left + $side && $left < [$box xMax] && [$box yMin] < $y + $side && $y < [$box yMax]} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set found 1
        break
    }
}
if {!$found} { error "no room clear of taps and macros beside $eco_register" }
odb::dbBlockage_create $block $left $y [expr {$left + $side}] [expr {$y + $side}]
puts [format "eco: %.1f um2 kept free at %.1f %.1f beside %d registers of %s" \
    [expr {double($side) * $side / $dbu / $dbu}] [expr {double($left) / $dbu}] [expr {double($y) / $dbu}] \
    [llength $registers] $eco_register]
