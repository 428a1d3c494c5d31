# Flat timing of the top and its partitions
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set views [expr {$::env(FLAT_VIEWS) eq "1"}]
set routed [expr {$::env(FLAT_ROUTED) eq "1"}]
set partitions $::env(FLAT_PARTITIONS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries of the corner, then the SRAMs' only view
foreach flavour {RVT LVT SLVT} {
    foreach name [list INVBUF_${flavour}_${corner}_nldm_220122.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                      AO_${flavour}_${corner}_nldm_211120.lib.gz OA_${flavour}_${corner}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
set srams {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64}
foreach sram $srams { read_liberty $lib_dir/$sram.lib }
if {$views} {
    foreach view $::env(FLAT_VIEW_LIBS) { read_liberty $view }
}
puts "libraries: $corner read"

# Netlists: the top alone against the views, or the top with every partition
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design ldpc_dec
puts "linked: [llength [get_cells -hierarchical *]] instances"

# Constraints of the top's mode. Without a clock tree the top's clocks stay ideal up to
# the partitions' clock pins, and each partition's own tree is propagated from there.
if {$routed} { set ::clock_tree_built 1 }
read_sdc $::env(FLAT_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
} elseif {!$views} {
    foreach {instance layout spef} $partitions { set_propagated_clock [get_pins $instance/clk] }
}

# The partitions' SRAMs take the partitions' own derate
if {!$views} {
    set partition_srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
    set_timing_derate -early 0.90 -cell_delay $partition_srams
    set_timing_derate -late 1.10 -cell_delay $partition_srams
}

# Parasitics: the top's own, then each partition copy's at its path
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    puts "parasitics: top from $::env(FLAT_TOP_SPEF)"
} else {
    puts "parasitics: top has none"
}
if {!$views} {
    foreach {instance layout spef} $partitions {
        read_spef -path $instance $spef
        puts "parasitics: $instance ($layout) from $spef"
    }
}

# Drivers left without parasitics, by partition copy
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create top 0]
foreach {instance layout spef} $partitions { dict set unannotated $instance 0 }
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set group top
    foreach {instance layout spef} $partitions {
        if {[string first "$instance/" $name] == 0} { set group $instance }
    }
    dict incr unannotated $group
}
dict for {group count} $unannotated { puts "unannotated $group $count" }

# Group of a pin: the partition copy that holds it, else the top
proc group_of {pin} {
    set name [get_full_name $pin]
    foreach {instance layout spef} $::partitions {
        if {[string first "$instance/" $name] == 0} { return $instance }
    }
    return top
}

# Worst slack, total negative slack and the worst paths that cross a partition's edge
proc report_kind {kind} {
    set worst [sta::worst_slack_cmd $kind]
    set total [sta::total_negative_slack_cmd $kind]
    puts [format "figure %s wns %.1f tns %.1f" $kind [expr {$worst * 1e12}] [expr {$total * 1e12}]]
    set ends [find_timing_paths -path_delay $kind -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
    set crossing 0
    set worst_by {}
    foreach path_end $ends {
        set pins [[$path_end path] pins]
        set groups {}
        foreach pin $pins {
            set group [group_of $pin]
            if {[lindex $groups end] ne $group} { lappend groups $group }
        }
        if {[llength $groups] < 2} continue
        set slack [expr {[$path_end slack] * 1e12}]
        set route [join [lreverse $groups] " > "]
        if {![dict exists $worst_by $route]} {
            dict set worst_by $route [list $slack 0]
        }
        dict set worst_by $route [list [lindex [dict get $worst_by $route] 0] \
            [expr {[lindex [dict get $worst_by $route] 1] + 1}]]
        if {$crossing == 0} {
            set first [list [lindex $pins end] [lindex $pins 0]]
        }
        if {$crossing < 10} {
            puts [format "crossing %s %.1f %s %s (%s)" $kind $slack [get_full_name [lindex $pins end]] \
                      [get_full_name [lindex $pins 0]] $route]
        }
        incr crossing
    }
    dict for {route entry} $worst_by {
        puts [format "route %s %.1f %d %s" $kind [lindex $entry 0] [lindex $entry 1] $route]
    }
    puts "paths $kind [llength $ends] endpoints, $crossing crossing a partition's edge"

    # Report the worst crossing path in full once the path list is no longer needed
    if {$crossing} {
        report_checks -path_delay $kind -from [lindex $first 0] -to [lindex $first 1] -fields {fanout cap slew}
    }
}

if {$corner eq "SS"} { report_kind max }
report_kind min

puts "flat timing: done"
