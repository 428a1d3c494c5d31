# Second-offset ECO settings

# Registers that the second offset adds or whose next state it changes
set eco_registers {
    {*u_command.row_flag$*}
    {*u_command.layer_flag$*}
    {*u_config.flag_offset\[*}
    {*u_config.cfg_rdata\[0\]$*}
    {*u_config.cfg_rdata\[1\]$*}
    {*u_config.cfg_rdata\[2\]$*}
    {*u_check.codeword_flag_offset\[*}
    {*u_check.layer_offset\[*}
}

# New cells start at the window of free sites that the placement kept beside the
# layer-offset register, and move no further than this (um)
set eco_max_displacement 40

# Hold mux of a new register whose ECO netlist gates its clock where the layout does not
set eco_hold_cells {NOR2x1_ASAP7_75t_R AO21x1_ASAP7_75t_R}
