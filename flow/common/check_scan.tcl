# Scan chain check
source $::env(FLOW_DIR)/common/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $results/$stage.odb
set block [ord::get_db_block]

# Chain order as the scan stage wrote it
set expected {}
set handle [open $results/reports/scan_chains.rpt]
foreach line [split [read $handle] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line chain position name
    dict lappend expected $chain $name
}
close $handle

# Loads of a net behind buffers and inverters: scan inputs and scan outputs
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

# Trace each chain from its scan_in port and compare it with the report
set faults {}
set seen 0
dict for {chain names} $expected {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set traced {}
    set end ""
    while {$end eq "" && [llength $traced] <= [llength $names]} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] + [llength $ports] != 1} {
            lappend faults "chain $chain forks or ends after [llength $traced] flops: $loads"
            break
        }
        if {[llength $ports]} {
            set end [lindex $ports 0 1]
            break
        }
        set inst [lindex $flops 0 1]
        lappend traced [string map {\\ {}} [$inst getName]]
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at '$end'" }
    if {$traced ne $names} {
        lappend faults "chain $chain holds [llength $traced] flops in the layout, [llength $names] in the report"
    }
    incr seen [llength $traced]
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
if {$seen != $flops} { lappend faults "$seen of $flops scan flops are on a chain" }
if {[llength $faults]} { error "scan check: [join [lrange $faults 0 4] {; }]" }
puts "scan check: [dict size $expected] chains from scan_in to scan_out hold all $flops scan flops in the reported order"
