# Hand-off views of the top
source $::env(FLOW_DIR)/common/setup.tcl
read_db $results/final.odb
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $out $work

if {$::env(VIEW) eq "lef"} {
    # Blockages over every layer in use, as in the partitions' abstracts
    write_abstract_lef -bloat_occupied_layers $work/$layout.lef
    file rename -force $work/$layout.lef $out/$layout.lef
    puts "handoff: wrote $out/$layout.lef"
} else {
    # Drop set_driving_cell from the functional constraints: the timing model would
    # count the slow library's driver into every arc
    set handle [open $::env(SDC)]
    set lines [split [read $handle] "\n"]
    close $handle
    set sdc $work/$layout.$corner.sdc
    set handle [open $sdc w]
    puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
    close $handle

    # Time the routed top at this corner alone, with its trees and extracted wires
    set ::clock_tree_built 1
    set ::keep_scan_enable_setup 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    read_spef $results/final.spef

    write_timing_model -cell_name $layout -library_name ${layout}_$corner $work/${layout}_$corner.lib
    file rename -force $work/${layout}_$corner.lib $out/${layout}_$corner.lib
    puts "handoff: wrote $out/${layout}_$corner.lib"
}
