# Barinas-LTM timing ECO settings

# Repair hold on the extracted parasitics with a margin for the route that follows.
# With 5 ps, full-7 ended at -3.1 ps on 25 scan inputs at FF after the whole reroute.
set eco_hold_margin 12
set eco_hold_buffer_percent 5

# Route again after the repair: "all" removes every signal wire and routes the whole block again,
# "freed" routes only the nets that the ECO frees around every kept wire, as the last ECO does.
# The whole reroute stays the default: on full-12's routed database the freed route left setup
# at -151.7 ps at SS and 6 router markers (runs/eco-incremental.rst, fifth attempt).
set eco_reroute all

# Global routing of the freed nets keeps no reserve for the detailed router, for the reason
# given in fix.tcl.
set eco_routing_adjustment 0.0
