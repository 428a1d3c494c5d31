# Top scan chain check
source $::env(FLOW_DIR)/common/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $results/$stage.odb
set block [ord::get_db_block]

# Chain order as the scan stage wrote it
proc read_report {file} {
    set chains {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line chain position name
        dict lappend chains $chain $name
    }
    close $handle
    return $chains
}
set expected [read_report $results/reports/scan_chains.rpt]

# Loads of a net behind buffers and inverters: top flops, partition scan inputs and scan outputs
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
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> number]} {
                lappend found [list partition $inst $number]
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

# Trace each chain from its scan_in port, through the partitions by their own reports,
# and compare it with the top's report
set faults {}
set seen 0
dict for {chain names} $expected {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set traced {}
    set end ""
    while {$end eq "" && [llength $traced] <= [llength $names]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain forks or ends after [llength $traced] flops: $loads"
            break
        }
        lassign [lindex $loads 0] kind what number
        if {$kind eq "port"} {
            set end $what
        } elseif {$kind eq "flop"} {
            lappend traced [string map {\\ {}} [$what getName]]
            incr seen
            set net [[$what findITerm QN] getNet]
        } else {
            set master [[$what getMaster] getName]
            set level [expr {[string match ldpc_slice* $master] ? "ldpc_slice" : $master}]
            set partition [read_report build/$level/$master/reports/scan_chains.rpt]
            foreach name [dict get $partition $number] {
                lappend traced "[string map {\\ {}} [$what getName]]/$name"
            }
            set net [[$what findITerm "scan_out\[$number\]"] getNet]
        }
    }
    if {$end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at '$end'" }
    if {$traced ne $names} {
        lappend faults "chain $chain holds [llength $traced] flops in the layout, [llength $names] in the report"
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
if {$seen != $flops} { lappend faults "$seen of the top's $flops scan flops are on a chain" }
if {[llength $faults]} { error "scan check: [join [lrange $faults 0 4] {; }]" }
puts "scan check: [dict size $expected] chains from scan_in to scan_out hold all $flops of the top's scan flops\
 and the partitions' chains in the reported order"
