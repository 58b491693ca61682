# Barinas-LTM detailed routing settings

# Route on 14 threads, leaving one core for the rest of the machine.
set detail_route_threads 14
