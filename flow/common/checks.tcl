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

# Ports that reach logic with no buffer between: an input must feed buffers alone, and
# an output must not feed logic of its own
proc bare_ports {} {
    set bare {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set input [expr {[$port getIoType] eq "INPUT"}]
        if {$input && [sta::is_clock_src [sta::find_pin [$port getName]]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {!$input || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend bare $port
                break
            }
        }
    }
    return $bare
}

# Put a buffer on each input port that meets logic, at the port, and keep it there
proc buffer_bare_ports {cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set count 0
    foreach port [bare_ports] {
        if {[$port getIoType] ne "INPUT"} continue
        set box [[lindex [$port getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        set buffer [insert_buffer -buffer_cell $cell -net [$port getNet] -location [list $x $y] \
            -buffer_name port_buffer_$count -net_name port_net_$count]
        set_dont_touch $buffer
        incr count
    }
    puts "ports: $count input ports buffered"
}

proc check_port_buffers {} {
    set bare [bare_ports]
    if {[llength $bare]} {
        error "ports: [llength $bare] meet logic with no buffer, such as [lmap port [lrange $bare 0 5] { $port getName }]"
    }
    puts "ports: every port that switches has a buffer"
}
