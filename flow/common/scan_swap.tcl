# Scan flop swap
# Each flop becomes its scan twin of the same size and flavour (DFFHQNx* to SDFHx*,
# DFFLQNx* to SDFLx*), under the same name and on the same nets. SE goes to scan_en, and
# SI to the flop's own QN until the chains are stitched. Clock gates stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan swap: the design has no scan_en port" }
set enable_net [$enable_port getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master]} continue
    if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} {
        lappend refused "[$inst getName] ($master)"
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        lappend refused "[$inst getName] ($master)"
        continue
    }

    # Note the signal nets, then put the twin in the flop's place
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    $inst rename "${name}_swapped"
    set twin [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable_net
    if {[dict exists $nets QN]} {
        [$twin findITerm SI] connect [dict get $nets QN]
    } else {
        [$twin findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}
if {[llength $refused]} {
    error "scan swap: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
puts "scan swap: $swapped flops became scan flops"
