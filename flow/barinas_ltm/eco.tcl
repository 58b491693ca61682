# Barinas-LTM timing ECO settings

# Repair hold with a small margin on the routed database, where each buffer costs a reroute.
set eco_hold_margin 5
set eco_hold_buffer_percent 5
