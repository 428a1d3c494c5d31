# Flat timing of the top and its partitions
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set views [expr {$::env(FLAT_VIEWS) eq "1"}]
set tree [expr {$::env(FLAT_TREE) eq "1"}]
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
if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(FLAT_SDC)
if {$tree} {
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

# Drivers left without parasitics, by partition copy, with a few names of each
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create top {}]
foreach {instance layout spef} $partitions { dict set unannotated $instance {} }
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} continue
    set group top
    foreach {instance layout spef} $partitions {
        if {[string first "$instance/" $name] == 0} { set group $instance }
    }
    dict lappend unannotated $group $name
}
dict for {group names} $unannotated {
    puts "unannotated $group [llength $names] [lrange [lsearch -all -inline $names */*] 0 5]"
}

# Group of a pin: the partition copy that holds it, else the top
proc group_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    foreach {instance layout spef} $::partitions {
        if {[string first "$instance/" $name] == 0} { return $instance }
    }
    return top
}

# A name as a pattern that matches only itself
proc escaped {name} {
    return [string map {[ \[ ] \]} $name]
}

# Pin or port of a name
proc object_of {name} {
    set found [get_pins -quiet [escaped $name]]
    if {$found eq ""} { set found [get_ports -quiet [escaped $name]] }
    return $found
}

# Paths through the pins of each partition copy, the clock's own way in left out
proc crossing_paths {kind} {
    set found {}
    foreach {instance layout spef} $::partitions {
        set cell [get_cells [escaped $instance]]
        set ends [find_timing_paths -path_delay $kind -through [get_pins -of_objects $cell] \
                      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
        foreach path_end $ends {
            set pins {}
            foreach pin [[$path_end path] pins] {
                if {![sta::is_clock $pin]} { lappend pins $pin }
            }
            set groups {}
            foreach pin $pins {
                set group [group_of $pin]
                if {[lindex $groups end] ne $group} { lappend groups $group }
            }
            if {[llength $groups] < 2} continue
            set start [get_full_name [lindex $pins end]]
            set end [get_full_name [lindex $pins 0]]
            dict set found "$start $end" [list [expr {[$path_end slack] * 1e12}] $start $end \
                                            [join [lreverse $groups] " > "]]
        }
    }
    return [lsort -real -index 0 [dict values $found]]
}

# Worst slack, total negative slack and the worst paths that cross a partition's edge
proc report_kind {kind} {
    set worst [sta::worst_slack_cmd $kind]
    set total [sta::total_negative_slack_cmd $kind]
    puts [format "figure %s wns %.1f tns %.1f" $kind [expr {$worst * 1e12}] [expr {$total * 1e12}]]
    set path_end [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
    set pins {}
    foreach pin [[$path_end path] pins] {
        if {![sta::is_clock $pin]} { lappend pins $pin }
    }
    puts [format "worst %s %.1f %s %s" $kind [expr {[$path_end slack] * 1e12}] [get_full_name [lindex $pins end]] \
              [get_full_name [lindex $pins 0]]]
    set paths [crossing_paths $kind]
    set worst_by {}
    foreach path $paths {
        lassign $path slack start end route
        if {![dict exists $worst_by $route]} { dict set worst_by $route [list $slack 0] }
        lassign [dict get $worst_by $route] low count
        dict set worst_by $route [list $low [incr count]]
    }
    foreach path [lrange $paths 0 9] {
        lassign $path slack start end route
        puts [format "crossing %s %.1f %s %s (%s)" $kind $slack $start $end $route]
    }
    dict for {route entry} $worst_by {
        puts [format "route %s %.1f %d %s" $kind [lindex $entry 0] [lindex $entry 1] $route]
    }
    puts "paths $kind [llength $paths] crossing a partition's edge"
    if {[llength $paths]} {
        lassign [lindex $paths 0] slack start end route
        report_checks -path_delay $kind -from [object_of $start] -to [object_of $end] -fields {fanout cap slew}
    }
}

if {$corner eq "SS"} { report_kind max }
report_kind min

puts "flat timing: done"
