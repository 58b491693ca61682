# Barinas-LTM detailed routing settings

# Route on 14 threads, leaving one core for checks beside it.
set detail_route_threads 14

# Detailed routing stops after 20 iterations. Full-9's first attempt reached one M3 spacing
# marker at iteration 14 and spent the next 40 on it, the last one for over half an hour, without
# a change; the ECO reroutes every net in any case. This takes the place of route.tcl's
# route_iterations for both detailed routing stages.
set detail_route_iterations 20
