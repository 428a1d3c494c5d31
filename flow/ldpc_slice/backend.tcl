# Slice settings after placement

# Scan: chains cut from a serpentine of bands this high (um); no synchroniser to leave out
set scan_band 5.4
set scan_exclude {}

# Clock tree in SLVT buffers, skew bound in ps
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set hold_margin 5

# Hold margin (ps) of the repair on the routed database
set eco_hold_margin 5

# Buffer for input ports left bare by the repairs
set port_buffer BUFx4_ASAP7_75t_R

# Global routing: capacity kept back on each layer
set routing_adjustment 0.25

# Fill: plain fillers of each flavour, since a gap takes the flavour of its neighbours,
# and no decaps, which can clash with M1 wires once routed
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
