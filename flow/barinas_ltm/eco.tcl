# Barinas-LTM timing ECO settings (flow/lib/eco_repair.tcl)

# Setup margin on the extracted parasitics. The repair reads each net that it changes from a
# placement estimate, and estimates have read the worst path better than extraction on every
# run so far (runs/estimate-vs-extraction.rst); the changed nets are then routed again. The
# last ECO repairs setup once more on the extraction of this route.
set eco_setup_margin 10

# Hold margin on the extracted parasitics. Only the changed nets and the nets with a wire along
# a pin across a gcell line are routed again, around every other wire. Such a route moved hold
# by 4.8 ps in full-7's incremental trial (runs/eco-incremental.rst) and by 6.7 ps in the first
# trial of the last ECO on full-9 (runs/eco-fix.rst), so the margin is 10 ps, as there.
set eco_hold_margin 10
set eco_hold_buffer_percent 5

# Global routing of the freed nets keeps no reserve for the detailed router, since the kept
# wires already take their tracks in the router's capacity (the last ECO's setting, with its
# reason in fix.tcl).
set eco_routing_adjustment 0.0
