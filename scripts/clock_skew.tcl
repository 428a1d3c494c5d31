# Clock insertion delay and skew of a routed layout at one corner
set corner $::env(SKEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                      AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
foreach lib $::env(SKEW_LIBS) { read_liberty $lib }

# Routed layout with its tree propagated and its extracted parasitics
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

# Take the derates off, so that the figures are the tree's own
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Latency of each sink's rising clock edge, flip-flops and macros apart
foreach clock [all_clocks] {
    set latency [dict create flop {} macro {} partition {}]
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind flop
        if {[string match fakeram* $master]} { set kind macro }
        if {[string match ldpc_* $master]} { set kind partition }
        dict lappend latency $kind [get_property $pin arrival_max_rise]
    }
    dict for {kind values} $latency {
        if {![llength $values]} continue
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "latency %s %s %d %.1f %.1f %.1f" [get_name $clock] $kind [llength $values] $low $high \
                  [expr {$high - $low}]]
    }
}
puts "clock skew: done"
