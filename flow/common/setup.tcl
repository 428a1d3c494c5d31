# Session setup
set level $::env(LEVEL)
set layout $::env(LAYOUT)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $results
set_thread_count $::env(THREADS)

source $flow_dir/$level/setup.tcl
source $::env(PNR_HOOKS)
if {[file exists $flow_dir/$level/backend.tcl]} { source $flow_dir/$level/backend.tcl }

# Library files of a corner: the kit's three flavours, then the SRAMs' only view
proc corner_libraries {corner} {
    set files {}
    set lib_dir $::platform/lib/NLDM
    foreach flavour {RVT LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
        lappend files $lib_dir/$macro.lib
    }
    foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
        if {$lib ne ""} { lappend files [string map [list _SS.lib _$corner.lib] $lib] }
    }
    return $files
}

# Corners: the slow one unless a stage or a view asks for others. The first is the
# one that setup repair and the stage reports time.
set corners SS
if {[info exists ::env(CORNERS)] && [string trim $::env(CORNERS)] ne ""} {
    set corners [string trim $::env(CORNERS)]
} elseif {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corners $::env(CORNER)
}
set corner [lindex $corners 0]

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend lef_files $platform/lef/$macro.lef
}
foreach lef [split [string trim $::env(BLOCK_LEFS)]] { if {$lef ne ""} { lappend lef_files $lef } }

# Read the standard cells first, so that they set ps and fF
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [corner_libraries $name] {
            read_liberty -corner $name $lib
        }
    }
} else {
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
}

# Stop on a constraint that matches nothing; -quiet queries may come back empty.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unchecked_$query
    proc $query args {
        set query [lindex [info level 0] 0]
        set found [::unchecked_$query {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "constraint matches nothing: $query $args"
        }
        return $found
    }
}

# Read the functional constraints with scan_en free, so that repair sees shift paths too
proc read_constraints {{sdc ""}} {
    set ::scan_free 1
    read_sdc [expr {$sdc eq "" ? $::env(SDC) : $sdc}]
    source $::platform/setRC.tcl
    if {[info exists ::layer_resistance]} {
        foreach {layer resistance} $::layer_resistance {
            set_layer_rc -layer $layer -resistance $resistance
        }
    }
    # scan_en is left free only so that repair sees the hold of the shift paths. It is
    # 0 in functional mode and has 10 ns in shift mode, so its setup at the functional
    # period is no path; timed, it builds an SLVT tree that decides the worst slack.
    # The views for the top keep it.
    if {![info exists ::keep_scan_enable_setup]} {
        set_false_path -setup -from [get_ports scan_en]
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICG*}
}

# Repair hold with the hold buffers freed. They cover the zero-delay hold of an input
# register in one cell where BUFx2 takes two or three, but they are barred elsewhere:
# as plain buffers they are slow and weak (one left a 300 ps slew on a setup path).
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells

    # Mend the slew of hold buffers put on long wires, with room for the routes
    repair_design -slew_margin 10
}

# Save a stage as database and DEF
proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    puts "saved $::results/$name.odb and .def"
}
