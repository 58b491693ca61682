# Barinas-LTM routing settings

# Route the tree's nets on M5 to M7, the layers its wires were estimated on: from M4,
# clock nets across an SRAM went around it at up to ten times their span (full-3).
set min_clock_layer M5
set routing_adjustment 0.25
set route_threads 8
set route_iterations 64

# Fill after routing with plain fillers only, since decaps placed after the router could
# break spacing to its wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
