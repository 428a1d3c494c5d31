# Units' strips and the top power grid

# Hold each unit in the strip beside its pins during global placement. Its registers
# are known by name, and a gate joins a strip when its neighbours on small nets lie in
# that strip alone; gates between the strips stay free, so that a path crosses once. The strips are set here, after the scan swap, because the swap's new
# flops would leave any group set before it; the top's place.tcl lifts them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set side_of [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach side {west east} {
        foreach unit $strip_units($side) {
            if {[string match "$unit.*" $name] && ![[$inst getMaster] isBlock]} { dict set side_of $name $side }
        }
    }
}

# Let the gates join in rounds, each from the sides known before it
for {set round 0} {$round < 30} {incr round} {
    set joined {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $side_of $name] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
        set votes [dict create west 0 east 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $strip_max_fanout} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $side_of $other_name]} { dict incr votes [dict get $side_of $other_name] }
            }
        }
        set west [dict get $votes west]
        set east [dict get $votes east]
        if {$west > 0 && $east == 0} { lappend joined $name west }
        if {$east > 0 && $west == 0} { lappend joined $name east }
    }
    if {[llength $joined] == 0} break
    foreach {name side} $joined { dict set side_of $name $side }
}

# Cluster's extent across the die; the strips lie on either side of it
set low {}
set high {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $macro_masters} continue
    lappend low [[$inst getBBox] xMin]
    lappend high [[$inst getBBox] xMax]
}
set strip_edges [list west [$core xMin] [tcl::mathfunc::min {*}$low] east [tcl::mathfunc::max {*}$high] [$core xMax]]
foreach {side low high} $strip_edges {
    set region [odb::dbRegion_create $block strip_$side]
    odb::dbBox_create $region $low [$core yMin] $high [$core yMax]
    set group($side) [odb::dbGroup_create $region strip_$side]
    set count($side) 0
}
dict for {name side} $side_of {
    $group($side) addInst [$block findInst $name]
    incr count($side)
}
foreach {side low high} $strip_edges {
    if {$count($side) == 0} { error "strip $side: no cell of $strip_units($side)" }
    puts [format "strip %s: %d cells of %s, from %.1f to %.1f um" $side $count($side) $strip_units($side) \
        [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps in the strips and channels; M7 straps join the partitions'
# M6 pins; M8 and M9 straps, the supply pins that the bumps land on, alternate every
# 6.25 um. At a 25 um pitch of each net the partitions' current, about 160 mA a slice,
# dropped 1.9 % in the top's M7 to M9 grid before the slice's own 0.36 %; at 12.5 um
# the own estimate (make ir-estimate) gives about 0.6 %. M7 carries the top's signals
# and keeps its pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins join the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells {ldpc_slice_ns ldpc_slice_we ldpc_xbar} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Schedule SRAM: its M4 rails join M5 straps of its own
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
