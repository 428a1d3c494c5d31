# Top settings after placement

# Scan: the top's own flops make a short head at each scan input and a tail behind each
# partition chain, cut from a serpentine of bands this high (um)
set scan_band 5.4
set scan_head 1
set scan_end 1

# No chain ends on a reset sampler, the first register behind a reset port, nor on a
# control port register, which runs on axi_clk while scan_out is timed on clk
set scan_no_end {u_reset.core_root* u_reset.axi_root* u_regs.*}

# Clock trees in SLVT buffers, skew bound in ps. The partitions' pins join the trees
# with their own insertion delays; the SRAM hangs on the register tree.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set partition_masters {ldpc_slice_ns ldpc_slice_we ldpc_xbar}

# axi_clk is delayed at its port by cells of this kind until its mean arrival is this
# close (ps) to that of clk
set clock_delay_cell BUFx2_ASAP7_75t_R
set clock_balance 10

# The slices' clock pins are evened out and delayed by this margin (ps) more, in
# cells of about this delay, for hold on the span paths into the crossbar at FF
set slice_clock_margin 15
set slice_delay_cell BUFx2_ASAP7_75t_SL
set slice_delay_step 15
set hold_margin 5
set eco_hold_margin 8

# Setup margin (ps) of the repair at global routing
set groute_setup_margin 60

# Buffer for input ports left bare by the repairs
set port_buffer BUFx4_ASAP7_75t_R

# Global routing: capacity kept back on each layer, and rounds against overflow
set routing_adjustment 0.25
set routing_iterations 100

# Fill: plain fillers of each flavour, and no decaps, which can clash with M1 wires
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Inputs of the slices that the base design leaves unread and the ECO revision reads
# (the row flag of the command bus): the base slices' views give them no timing arc, so
# repair would leave their nets untimed, and the top would miss setup with the ECO
# slices. The flow bounds each such net by the budget of the slices' command inputs,
# 60 % of the period after the clock reaches the slice's clk pin (constraints document,
# Partition port budgets), from the tree's latencies when it is built.
set reserved_slice_inputs {cmd_rd_row_flag}
set reserved_input_budget 0.6
proc bound_reserved_inputs {} {
    set period [get_property [get_clocks clk] period]
    set bounded 0
    foreach inst [get_cells g_slice*] {
        if {![string match ldpc_slice_* [get_property $inst ref_name]]} continue
        set clock_pin ""
        set inputs {}
        foreach pin [get_pins -of_objects $inst] {
            set name [get_property $pin lib_pin_name]
            if {$name eq "clk"} { set clock_pin $pin }
            if {$name in $::reserved_slice_inputs} { lappend inputs $pin }
        }
        if {$clock_pin eq "" || [llength $inputs] != [llength $::reserved_slice_inputs]} {
            error "reserved inputs: [get_full_name $inst] lacks its clk pin or one of $::reserved_slice_inputs"
        }
        set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
        set latency [expr {$built ? [get_property $clock_pin arrival_max_rise] : 0.0}]
        foreach pin $inputs {
            set_max_delay [expr {$latency + $::reserved_input_budget * $period}] -to $pin
            incr bounded
        }
    }
    if {$bounded != 4 * [llength $::reserved_slice_inputs]} { error "reserved inputs: $bounded pins bounded" }
    puts "reserved inputs: $bounded slice pins bounded to [expr {$::reserved_input_budget * $period}] ps after their clock"
}
