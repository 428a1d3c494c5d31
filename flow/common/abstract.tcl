# Abstract views of a routed layout
source $::env(FLOW_DIR)/common/setup.tcl
read_db $results/final.odb
set work $results/abstract
set views [expr {[info exists ::env(ABSTRACT_OUT)] ? $::env(ABSTRACT_OUT) : $work}]
file mkdir $work $views

if {$::env(ABSTRACT) eq "lef"} {
    # Blockages over every layer in use
    write_abstract_lef -bloat_occupied_layers $views/$layout.lef
    puts "wrote $views/$layout.lef"
} else {
    # Timing of one corner, from constraints without the drivers that name the slow
    # library, which would otherwise be counted into every arc
    set handle [open $::env(SDC)]
    set lines [split [read $handle] "\n"]
    close $handle
    set handle [open $work/$layout.$corner.sdc w]
    puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
    close $handle
    set ::clock_tree_built 1
    set ::keep_scan_enable_setup 1
    read_constraints $work/$layout.$corner.sdc
    set_propagated_clock [all_clocks]
    read_spef $results/final.spef
    write_timing_model -cell_name $layout -library_name ${layout}_$corner $views/${layout}_$corner.lib
    puts "wrote $views/${layout}_$corner.lib"
}
