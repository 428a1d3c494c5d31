# Top settings after placement

# Scan: the top's own flops make a short head at each scan input and a tail behind each
# partition chain, cut from a serpentine of bands this high (um)
set scan_band 5.4
set scan_head 1
set scan_end 1

# Reset samplers stand first behind the reset ports; no chain may end on one
set scan_no_end {u_reset.core_root* u_reset.axi_root*}

# Clock trees in SLVT buffers, skew bound in ps. The partitions' pins join the trees
# with their own insertion delays; the SRAM hangs on the register tree.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set partition_masters {ldpc_slice_ns ldpc_slice_we ldpc_xbar}
set hold_margin 5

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
