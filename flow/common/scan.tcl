# Scan stitching stage
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
read_db $results/place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops, leaving out those that must not shift
set flops {}
set excluded 0
foreach pattern $scan_exclude { set matched($pattern) 0 }
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set skip 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            incr matched($pattern)
            set skip 1
        }
    }
    if {$skip} {
        incr excluded
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
foreach pattern $scan_exclude {
    if {!$matched($pattern)} { error "scan: no flop matches $pattern" }
}

# Chains: one for each scan_in bit
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0} { error "scan: the design has no scan_in port" }
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} { error "scan: no scan_out\[$chain\]" }
}

# Order the flops in a serpentine of horizontal bands, so that neighbours in the chain
# stand close, then cut it into chains whose lengths differ by one at most
set band [expr {round($scan_band * $dbu)}]
set core [$block getCoreArea]
set rows {}
foreach flop $flops {
    lassign $flop inst x y
    dict lappend rows [expr {($y - [$core yMin]) / $band}] $flop
}
set order {}
foreach index [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $index]]
    if {$index % 2} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
}
set count [llength $order]
set chain_of {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    lappend chain_of [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# Output net of a flop, made if the flop drives nothing
proc flop_output {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# Remove buffers, inverters and ties that drive nothing any more, from a net back
proc sweep_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} return
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB|TIE)} $master]} return
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ::swept
        set net $input
    }
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to the buffer
# that drives scan_out, whose tie is then removed. SDF flops have QN alone, so every
# stage inverts.
set swept 0
set report [open $results/reports/scan_chains.rpt w]
puts $report "# chain position instance, from scan_in\[chain\] to scan_out\[chain\]; names unescaped"
puts $report "# every flop shifts through SI and drives the next from QN, so each stage inverts"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_of $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set wire 0
    set last_x ""
    foreach flop $members {
        lassign $flop inst x y
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        $pin disconnect
        $pin connect $previous
        # The placeholder may have been moved behind an inverter pair by the repairs,
        # which then drives nothing
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        } elseif {$old ne "NULL"} {
            sweep_dead_drivers $old
        }
        if {$last_x ne ""} { set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}] }
        set last_x $x
        set last_y $y
        puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
        set previous [flop_output $inst]
        incr position
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
    }
    if {$out_driver eq "" || ![string match BUF* [[$out_driver getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no buffer at its port"
    }
    foreach iterm [$out_driver getITerms] {
        if {[$iterm isInputSignal]} {
            set tie [$iterm getNet]
            $iterm disconnect
            $iterm connect $previous
            sweep_dead_drivers $tie
        }
    }
    lappend lengths [llength $members]
    puts [format "scan chain %d: %d flops, %.0f um of hops" $chain [llength $members] [expr {double($wire) / $dbu}]]
}
close $report

# Clock gates: the test enable joins the scan_en tree at the nearest flop's enable net,
# and the tie tree that held it low goes
set gates 0
set enable_nets {}
foreach flop $flops {
    lassign $flop inst x y
    lappend enable_nets [list [[$inst findITerm SE] getNet] $x $y]
}
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
}
foreach inst $clock_gates {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance ""
    foreach entry $enable_nets {
        lassign $entry net net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $best
    if {$old ne "NULL"} { sweep_dead_drivers $old }
    incr gates
}
puts "scan: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
 $excluded left out, $gates clock gates on scan_en, $swept tie and buffer cells removed"

# Rebuffer scan_en and the long scan wires, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_supplies
save_stage scan
estimate_parasitics -placement
report_stage scan
