# Synthesis of one level
#
# gatesyn tools/synth.tcl -top NAME -out DIR -files LIST -sdc FILE -libs LIST
#                         [-macro_libs LIST] [-blackboxes LIST] [-resets LIST] [-threads N]
array set option {-macro_libs {} -blackboxes {} -resets {} -threads 4}
array set option $argv
set top $option(-top)
set out $option(-out)
file mkdir $out
set_thread_count $option(-threads)

# Read the standard cells, then the macros, so that the cells set ps and fF
read_liberty {*}$option(-libs)
foreach lib $option(-macro_libs) {
    read_liberty $lib
}

# Bar the platform's usual list, and flops and latches without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*}
set clock_gate ICGx1_ASAP7_75t_R
unset_dont_use $clock_gate

# Keep every register of the text under its own name and polarity, so that equivalence
# checking and sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[llength $option(-resets)]} {
    set_reset_inputs $option(-resets)
}

# Gate the clock of enabled register groups
set_clock_gating -cells $clock_gate -min_bits 4

# Read the design; partitions and macros stay black boxes
set blackbox_options {}
foreach module $option(-blackboxes) {
    lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}$option(-files)
read_sdc -read_dir /opt/signoff $option(-sdc)

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

# Reports
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt

# Count cells, flops, area and the SLVT share; macros and black boxes apart
set counts [dict create cells 0 buffers 0 flops 0 gates 0 slvt 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> kind flavour]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(BUF|HB|TIE)} $kind]} { dict incr counts buffers }
    if {[regexp {^(DFF|SDF)} $kind]} { dict incr counts flops }
    if {[regexp {^ICG} $kind]} { dict incr counts gates }
    if {$flavour eq "SL"} { dict incr counts slvt }
}
set cells [dict get $counts cells]
set summary [open $out/summary.txt w]
puts $summary "level $top"
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - [dict get $counts buffers]}]"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts gates]"
puts $summary "macros [dict get $counts macros]"
if {[llength $option(-blackboxes)]} {
    puts $summary "stubs $option(-blackboxes)"
}
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "slvt_pct %.1f" [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0.0}]]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
puts [read [open $out/summary.txt]]
