# Layout checks that stop the flow

# Every macro inside the core, on the manufacturing grid, not turned by 90 degrees,
# and clear of every other macro's keep-out
proc check_macros {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set keep [expr {round($halo * $dbu)}]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {![$macro isFixed]} { lappend faults "$name is not fixed" }
        if {[$macro getOrient] ni {R0 R180 MX MY}} { lappend faults "$name is turned to [$macro getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $macro} continue
            set obox [$other getBBox]
            if {[$box xMin] - $keep < [$obox xMax] && [$obox xMin] < [$box xMax] + $keep &&
                [$box yMin] - $keep < [$obox yMax] && [$obox yMin] < [$box yMax] + $keep} {
                lappend faults "$name keep-out overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} { error "macro placement: [join $faults {; }]" }
    puts "macro placement: [llength $macros] macros legal"
}

# Every supply pin on its net, and each net a connected grid
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "supply: [llength $open] pins unconnected, such as [lrange $open 0 4]" }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} { error "supply: no net $net" }
        check_power_grid -net $net
    }
    puts "supply: every pin connected, VDD and VSS grids whole"
}

# Every endpoint constrained
proc check_constrained {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set lines [lsearch -all -inline -regexp [split $text "\n"] {\S}]
    if {[llength $lines]} { error "constraints: [join [lrange $lines 0 5] "\n"]" }
    puts "constraints: every endpoint constrained"
}
