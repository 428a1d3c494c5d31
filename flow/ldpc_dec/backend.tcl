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
