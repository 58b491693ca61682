# Barinas-LTM timing ECO settings

# Repair hold on the extracted parasitics with a margin for the route that follows.
# With 5 ps, full-7 ended at -3.1 ps on 25 scan inputs at FF after the whole reroute.
set eco_hold_margin 12
set eco_hold_buffer_percent 5

# Route again after the repair: "all" removes every signal wire and routes the whole block again,
# "freed" routes only the nets that the ECO frees around every kept wire, as the last ECO does.
# On full-13's routed database (RTL without the lane_half broadcast) the freed route of 4,766
# nets kept setup at +28.6 ps at SS and hold at -3.4 ps at FF with 0 router markers, against
# +27.3 and -4.2 ps for the whole reroute of the same repair, and left 97 pins over the slew
# limit for the last ECO (runs/eco-incremental.rst, trial F2).
set eco_reroute freed

# Global routing of the freed nets keeps no reserve for the detailed router, for the reason
# given in fix.tcl.
set eco_routing_adjustment 0.0
