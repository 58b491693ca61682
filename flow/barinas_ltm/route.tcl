# Barinas-LTM routing settings

# Routing: the tree's nets start on M4, over the cells' own M1-M3 pins and rails.
set min_clock_layer M4
set routing_adjustment 0.25
set route_threads 4
set route_iterations 64

# Fill after routing with plain fillers only, since decaps placed after the router could
# break spacing to its wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
