# Top scan stitching stage
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
read_db $results/place.odb

# Router settings of the top, kept in the database for the later stages
source $::env(PNR_SETTINGS)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Top flops, each with its place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
if {![llength $flops]} { error "scan: the top has no scan flop" }

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0} { error "scan: the design has no scan_in port" }

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

proc port_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads of a net behind buffers and inverters
proc loads_behind_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend found $port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_repeater [$iterm getInst]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}
# Each partition's chains as its own layout's report gives them
proc partition_chain {inst chain} {
    set master [[$inst getMaster] getName]
    set level [expr {[string match ldpc_slice* $master] ? "ldpc_slice" : $master}]
    set file build/$level/$master/reports/scan_chains.rpt
    if {![info exists ::partition_report($master)]} {
        if {![file exists $file]} { error "scan: no chain report $file of $master" }
        set handle [open $file]
        set ::partition_report($master) {}
        foreach line [split [read $handle] "\n"] {
            if {[string match #* $line] || [string trim $line] eq ""} continue
            lassign $line number position name
            dict lappend ::partition_report($master) $number $name
        }
        close $handle
    }
    if {![dict exists $::partition_report($master) $chain]} { error "scan: $file has no chain $chain" }
    dict get $::partition_report($master) $chain
}

# Follow each chain through the partitions: from scan_in[k] into a partition's
# scan_in[c], out of its scan_out[c], and on until scan_out[k]
for {set chain 0} {$chain < $chains} {incr chain} {
    set loads [loads_behind_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {[llength $loads] != 1 || ![string match *dbITerm* [lindex $loads 0]]} {
        error "scan: scan_in\[$chain\] reaches [llength $loads] pins"
    }
    set pin [lindex $loads 0]
    set segments {}
    set length 0
    while {[string match *dbITerm* $pin] && [[[$pin getInst] getMaster] isBlock]} {
        set inst [$pin getInst]
        if {![regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> number]} {
            error "scan: chain $chain meets [$inst getName]/[[$pin getMTerm] getName]"
        }
        set names [partition_chain $inst $number]
        lappend segments [list $inst $number $names]
        incr length [llength $names]
        set exit [$inst findITerm "scan_out\[$number\]"]
        set loads [loads_behind_buffers [$exit getNet]]
        if {[llength $loads] != 1} { error "scan: [$inst getName]/scan_out\[$number\] reaches [llength $loads] pins" }
        set pin [lindex $loads 0]
    }
    if {![string match *dbBTerm* $pin] || [$pin getName] ne "scan_out\[$chain\]"} { error "scan: chain $chain leaves the partitions elsewhere than scan_out\[$chain\]" }
    if {![llength $segments]} { error "scan: chain $chain passes no partition" }
    set entry_pin($chain) [[lindex $segments 0 0] findITerm "scan_in\[[lindex $segments 0 1]\]"]
    set exit_pin($chain) $exit
    set segments_of($chain) $segments
    set partition_length($chain) $length
    puts [format "scan chain %d: %s, %d partition flops" $chain \
        [join [lmap s $segments { format "%s chain %d" [[lindex $s 0] getName] [lindex $s 1] }] ", "] $length]
}

# Take the flops nearest a point out of the pool
proc take_nearest {count x y {barred {}}} {
    set ranked {}
    foreach flop $::flops {
        lassign $flop inst flop_x flop_y
        set skip 0
        foreach pattern $barred {
            if {[string match $pattern [$inst getName]]} { set skip 1 }
        }
        if {!$skip} { lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop] }
    }
    set taken [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }]
    foreach flop $taken {
        set index [lsearch -exact $::flops $flop]
        set ::flops [lreplace $::flops $index $index]
    }
    return $taken
}

# Heads beside each scan input, ends beside each scan output; the nearest head flop
# stands first, the nearest end flop last
for {set chain 0} {$chain < $chains} {incr chain} {
    set head($chain) [lreverse [take_nearest $scan_head {*}[port_centre "scan_in\[$chain\]"]]]
    set end($chain) [lreverse [take_nearest $scan_end {*}[port_centre "scan_out\[$chain\]"] $scan_no_end]]
}

# Share the rest so that the longest chain is as short as it can be: each chain's
# tail fills it up to a common level, and chains above that level get none
set fixed {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend fixed [expr {$partition_length($chain) + $scan_head + $scan_end}]
}
set rest [llength $flops]
set fill_level [tcl::mathfunc::min {*}$fixed]
while 1 {
    set room 0
    foreach length $fixed { incr room [expr {max(0, $fill_level - $length)}] }
    if {$room >= $rest} break
    incr fill_level
}
set tail_length {}
set shared 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {max(0, $fill_level - 1 - [lindex $fixed $chain])}]
    lappend tail_length $length
    incr shared $length
}
# Hand out what the level leaves over, one flop a chain
for {set chain 0} {$shared < $rest} {incr chain} {
    if {[lindex $fixed $chain] < $fill_level} {
        lset tail_length $chain [expr {[lindex $tail_length $chain] + 1}]
        incr shared
    }
}

# Order the rest in a serpentine of horizontal bands, the flops east of the cluster's
# centre first, so that each tail stays on one side of the die where it can
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_xbar"} {
        set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    }
}
set band [expr {round($scan_band * $dbu)}]
set order {}
foreach side {east west} {
    set rows {}
    foreach flop $flops {
        lassign $flop inst x y
        if {($x >= $centre) != ($side eq "east")} continue
        dict lappend rows [expr {($y - [$core yMin]) / $band}] $flop
    }
    foreach index [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $index]]
        if {$index % 2} { set sorted [lreverse $sorted] }
        lappend order {*}$sorted
    }
}

# Tails go first to the chains that leave the partitions furthest east; each starts
# at the end nearer its partition's scan output
set by_exit {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [$exit_pin($chain) getAvgXY] found x y
    lappend by_exit [list $chain $x $y]
}
set start 0
foreach entry [lsort -integer -decreasing -index 1 $by_exit] {
    lassign $entry chain x y
    set length [lindex $tail_length $chain]
    set piece [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    if {[llength $piece] > 1} {
        lassign [lindex $piece 0] - first_x first_y
        lassign [lindex $piece end] - last_x last_y
        if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
            set piece [lreverse $piece]
        }
    }
    set tail($chain) $piece
}
if {$start != [llength $order]} { error "scan: [expr {[llength $order] - $start}] flops left on no chain" }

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

# Remove buffers and inverters that drive nothing any more, from a net back
proc sweep_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || $driver eq ""} return
        if {![regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} return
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

# Put a pin on a new net, and drop its old net if nothing else is on it
proc move_pin {pin net} {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    if {$old eq "NULL" || $old eq $net} return
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    } else {
        sweep_dead_drivers $old
    }
}

# Stitch: scan_in[k], the head, the partitions' chains, the tail and the end, then the
# buffer that drives scan_out[k]. Every stage inverts, the partitions' flops too.
set swept 0
set report [open $results/reports/scan_chains.rpt w]
puts $report "# chain position instance, from scan_in\[chain\] to scan_out\[chain\]; names unescaped"
puts $report "# every flop shifts through SI and drives the next from QN, so each stage inverts"
puts $report "# a partition's flop is PARTITION/NAME, with NAME as in that partition's own report"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set position 0
    set wire 0

    # Head, then the partitions behind it
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $head($chain) {
        lassign $flop inst
        move_pin [$inst findITerm SI] $previous
        puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
        set previous [flop_output $inst]
    }
    move_pin $entry_pin($chain) $previous
    foreach segment $segments_of($chain) {
        lassign $segment inst number names
        foreach name $names {
            puts $report "$chain $position [string map {\\ {}} [$inst getName]]/$name"
            incr position
        }
    }

    # Buffer at scan_out[k], taken off the partition's pin
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set out_driver [$iterm getInst] }
    }
    if {$out_driver eq "" || ![is_buffer $out_driver]} { error "scan: scan_out\[$chain\] has no buffer at its port" }
    set old [[$out_driver findITerm A] getNet]
    [$out_driver findITerm A] disconnect
    sweep_dead_drivers $old
    set previous [$exit_pin($chain) getNet]

    # Tail and end, then the port's buffer
    set last_x ""
    foreach flop [concat $tail($chain) $end($chain)] {
        lassign $flop inst x y
        move_pin [$inst findITerm SI] $previous
        if {$last_x ne ""} { set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}] }
        set last_x $x
        set last_y $y
        puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
        set previous [flop_output $inst]
    }
    [$out_driver findITerm A] connect $previous
    lappend lengths $position
    puts [format "scan chain %d: %d flops, %d of the top's, %.0f um of hops in the tail" $chain $position \
        [expr {$position - $partition_length($chain)}] [expr {double($wire) / $dbu}]]
}
close $report

# Clock gates: the test enable joins the scan_en net of the nearest flop, and the tie
# tree that held it low goes
set gates 0
set enable_nets {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend enable_nets [list [[$inst findITerm SE] getNet] $x $y]
}
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
}
foreach inst $clock_gates {
    lassign [$inst getLocation] x y
    set best ""
    foreach entry $enable_nets {
        lassign $entry net net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    move_pin [$inst findITerm SE] $best
    incr gates
}
puts "scan: [llength $order] tail flops, [expr {2 * $chains}] at the ports, in $chains chains of\
 [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $gates clock gates on scan_en,\
 $swept tie and buffer cells removed"

# Buffer the scan inputs, now bare at their head flops, and the scan_en tree and long
# scan wires; then repair setup, since the heads and tails make new paths
buffer_bare_ports $port_buffer
estimate_parasitics -placement
bound_reserved_inputs
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
check_supplies
save_stage scan
estimate_parasitics -placement
report_stage scan
