# Crossbar settings

# Layers
set top_layer M6
set supply_layer M6

# No macros
set macro_masters {}
set macro_halo 1.0

# Utilization: cell area over the core area
set utilization_target 0.48
set utilization_tolerance 0.02
set placed_utilization_margin 0.10

# Outline in um, a square fixed at the RTL freeze, a multiple of 0.216 so that its pins
# stay on the top's tracks
set outline(ldpc_xbar) {81.864 81.864}
set core_margin 0.54

# Pins: slice N on its own edge, in the slice's order; the rotations and scan at the
# north end of the west edge, which faces the channel to the controller
set slice_edge(0) top
set slice_edge(1) right
set slice_edge(2) bottom
set slice_edge(3) left
set span_margin 1.0

# Each span ends at the corner where the slice's far end stands, so that the slices
# stand one channel apart around the cluster; the span is as long as the slices' own
set span_length 76.68
set control_region left:64.0-75.6

# Placement
set place_density 0.58
