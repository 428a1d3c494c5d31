# Clock tree procedures

# Hang each SRAM clock pin on a buffer of its own, a twin of the register leaf buffer
# driven nearest to it, so that the pin's 25 fF slows no register leaf; pins is a
# list of {iterm net}. Only buffers are followed down from the clock's root net.
proc hang_on_register_tree {pins cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach entry $pins {
        lassign $entry iterm root

        # Leaf buffers whose nets reach a register
        set leaves {}
        set queue [list $root]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            set registers 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[regexp {^(BUF|HB)} [$master getName]]} {
                    lappend queue [[[$load getInst] findITerm Y] getNet]
                } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                    set registers 1
                }
            }
            if {$registers && $net ne $root} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} { lappend leaves [$driver getInst] }
                }
            }
        }
        if {![llength $leaves]} { error "clock tree: no register leaf under [$root getName]" }

        # Twin of the nearest leaf buffer, beside the pin
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set name [[$iterm getInst] getName]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "sram_clock_buffer_$count"]
        set net [odb::dbNet_create $block "sram_clock_net_$count"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {$x - 2 * $dbu}] $y
        $buffer setPlacementStatus PLACED
        incr count
        puts [format "clock tree: %s on a twin of %s, %.1f um away" $name [$best getName] \
            [expr {double($best_distance) / $dbu}]]
    }
    global_connect
}

# Skew and insertion delay of every clock, into a report and the log
proc report_clock_tree {file} {
    set handle [open $file w]
    foreach name $::corners {
        set corner [expr {[llength $::corners] > 1 ? [list -corner $name] : {}}]
        with_output_to_variable skew { report_clock_skew -setup -digits 1 {*}$corner }
        with_output_to_variable hold_skew { report_clock_skew -hold -digits 1 {*}$corner }
        with_output_to_variable latency { report_clock_latency -digits 1 {*}$corner }
        puts $handle "== $name\n$skew\n$hold_skew\n$latency"
        puts "clock tree at $name:"
        puts $latency
    }
    close $handle
}
