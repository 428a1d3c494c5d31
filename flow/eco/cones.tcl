# Cones of the ECO registers
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/eco/setup.tcl
foreach lef $lef_files { read_lef $lef }
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)
set block [ord::get_db_block]

proc is_gate {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}
}

# Source of a net: an input port or the output pin that drives it
proc source_of {net} {
    if {$net eq "NULL"} { error "cones: an input of the cone is left open" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    error "cones: net [$net getName] has no driver"
}

# Collect the gates behind a net, up to registers, clock gates and ports
set gates {}
proc walk {net} {
    lassign [source_of $net] kind name
    if {$kind ne "pin"} return
    set driver [$::block findInst $name]
    if {![is_gate $driver] || [dict exists $::gates $name]} return
    dict set ::gates $name $driver
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { walk [$iterm getNet] }
    }
}

# A net as the ECO session finds it: made anew inside the cone, else by its source
proc reference {net} {
    set from [source_of $net]
    if {[lindex $from 0] eq "pin" && [dict exists $::gates [lindex $from 1]]} {
        return [list net [$net getName]]
    }
    return $from
}

# Find the registers by their names without escapes
proc plain {name} { string map {\\ {}} $name }
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    foreach pattern $eco_registers {
        if {[string match $pattern [plain [$inst getName]]]} {
            lappend registers $inst
            break
        }
    }
}
foreach pattern $eco_registers {
    set found 0
    foreach inst $registers { if {[string match $pattern [plain [$inst getName]]]} { set found 1 } }
    if {!$found} { error "cones: no register matches $pattern" }
}

# Walk each data input, and the enable of each clock gate in front of a register
set clocks {}
foreach inst $registers {
    walk [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    lassign [source_of $clock] kind name
    if {$kind eq "port"} {
        dict set clocks [$inst getName] [list port $name]
        continue
    }
    set gate [$block findInst $name]
    if {![string match ICG* [[$gate getMaster] getName]]} { error "cones: [$inst getName] is clocked by $name" }
    set enable [[$gate findITerm ENA] getNet]
    walk $enable
    set others {}
    foreach iterm [$clock getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { lappend others [[$iterm getInst] getName] }
    }
    dict set clocks [$inst getName] [list gate $name $enable $others]
}

# Write them as commands of the ECO session
set file [open $results/cones.tcl w]
puts $file "# Cones of [llength $registers] registers in $::env(ECO_NETLIST)"
foreach inst $registers {
    set clock [dict get $clocks [$inst getName]]
    if {[lindex $clock 0] eq "gate"} {
        lassign $clock kind name enable others
        set clock [list gate $name [reference $enable] $others]
    }
    puts $file [list eco_register [$inst getName] [[$inst getMaster] getName] \
        [reference [[$inst findITerm D] getNet]] $clock]
}
dict for {name gate} $gates {
    set pins {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [[$iterm getMTerm] getName] [reference [$iterm getNet]]
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [list net [[$iterm getNet] getName]]
        }
    }
    puts $file [list eco_gate $name [[$gate getMaster] getName] $pins]
}
close $file
puts "cones: [llength $registers] registers, [dict size $gates] gates written to $results/cones.tcl"
