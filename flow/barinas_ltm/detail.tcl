# Barinas-LTM detailed routing settings

# Route on 11 threads, leaving four cores for a stage of another build.
set detail_route_threads 11
