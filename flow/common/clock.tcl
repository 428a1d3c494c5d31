# Clock tree helpers

# Hang each SRAM clock pin on the leaf net of its clock's register tree that is driven
# nearest to it, with no inversion on the way; pins is a list of {iterm net}
proc hang_on_register_tree {pins} {
    foreach entry $pins {
        lassign $entry iterm root
        set leaves {}
        set queue [list [list $root 0]]
        while {[llength $queue]} {
            set queue [lassign $queue head]
            lassign $head net inverted
            set deeper 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    set next [$inst findITerm Y]
                    lappend queue [list [$next getNet] $inverted]
                    set deeper 1
                } elseif {[regexp {^INV} $master]} {
                    set next [$inst findITerm Y]
                    lappend queue [list [$next getNet] [expr {!$inverted}]]
                    set deeper 1
                }
            }
            if {!$deeper && !$inverted && $net ne $root} { lappend leaves $net }
        }
        if {![llength $leaves]} { error "clock tree: no register leaf under [$root getName]" }

        # Nearest leaf driver
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach net $leaves {
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                lassign [[$driver getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        $iterm connect $best
    }
    if {[llength $pins]} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        puts [format "clock tree: %d SRAM clock pins on register leaves, the last %.1f um from its driver" \
            [llength $pins] [expr {double($best_distance) / $dbu}]]
    }
}

# Skew and insertion delay of every clock, into a report and the log
proc report_clock_tree {file} {
    set handle [open $file w]
    foreach name $::corners {
        set scene [expr {[llength $::corners] > 1 ? [list -scenes $name] : {}}]
        with_output_to_variable skew { report_clock_skew -setup -digits 1 {*}$scene }
        with_output_to_variable hold_skew { report_clock_skew -hold -digits 1 {*}$scene }
        with_output_to_variable latency { report_clock_latency -digits 1 {*}$scene }
        puts $handle "== $name\n$skew\n$hold_skew\n$latency"
        puts "clock tree at $name:"
        puts $latency
    }
    close $handle
}
