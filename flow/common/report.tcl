# Stage reports

# Cell area without taps, fill and macros, over the core area left free by macros
proc utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set free [expr {double([$core dx]) * [$core dy]}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set free [expr {$free - $area}]
        } elseif {[$master getType] eq "CORE" || [$master getType] eq "CORE_TIELOW" || [$master getType] eq "CORE_TIEHIGH"} {
            set cells [expr {$cells + $area}]
        }
    }
    list [expr {$cells / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]
}

# Timing, area and flavour figures of a stage
proc report_stage {stage} {
    set reports $::results/reports
    file mkdir $reports
    lassign [utilization] cells free
    set slvt 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr total
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    }
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set summary [open $reports/$stage.summary w]
    puts $summary [format "cells %d" $total]
    puts $summary [format "cell_area_um2 %.1f" $cells]
    puts $summary [format "free_area_um2 %.1f" $free]
    puts $summary [format "utilization %.3f" [expr {$cells / $free}]]
    puts $summary [format "slvt_share %.3f" [expr {$total ? double($slvt) / $total : 0}]]
    puts $summary [format "wns_ps %.1f" [expr {min(0.0, $wns)}]]
    puts $summary [format "tns_ps %.1f" $tns]
    puts $summary [format "worst_slack_ps %.1f" $wns]
    foreach name $::corners {
        set corner [expr {[llength $::corners] > 1 ? [list -corner $name] : {}}]
        puts $summary [format "setup_%s_ps %.1f" $name [worst_slack -max {*}$corner]]
        puts $summary [format "hold_%s_ps %.1f" $name [worst_slack -min {*}$corner]]
        puts $summary [format "hold_tns_%s_ps %.1f" $name [total_negative_slack -min {*}$corner]]
    }
    close $summary
    puts [string trim [read [set file [open $reports/$stage.summary]]]][close $file]
    report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
        -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold.rpt
    if {[llength $::corners] > 1} {
        foreach name $::corners {
            report_checks -path_delay min -corner $name -group_path_count 5 -digits 1 > $reports/$stage.hold_$name.rpt
        }
    }
    report_design_area > $reports/$stage.area.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
    set handle [open $reports/$stage.limits.rpt]
    set violations [regexp -all {\(VIOLATED\)} [read $handle]]
    close $handle
    puts "limits: $violations pins over their slew, capacitance or fanout limit"
}

# Overflow figures from a congestion report
# Count the router's markers in its report; a missing report is no count
proc report_router_markers {file} {
    set handle [open $file]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    puts "drc: $markers router markers left"
    return $markers
}

proc report_overflow {file} {
    if {![file exists $file]} {
        puts "overflow: no congestion report, so no gcell is over its capacity"
        return
    }
    set handle [open $file]
    set excess [lmap {- value} [regexp -all -inline {congestion:(\d+)} [read $handle]] { set value }]
    close $handle
    set worst [tcl::mathfunc::max 0 {*}$excess]
    puts "overflow: [llength $excess] gcells over the adjusted capacity, the worst by $worst tracks"
}
