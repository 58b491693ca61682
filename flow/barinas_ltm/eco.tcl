# Barinas-LTM timing ECO settings

# Repair hold on the extracted parasitics with a margin for the whole reroute that follows.
# With 5 ps, full-7 ended at -3.1 ps on 25 scan inputs at FF after the reroute.
set eco_hold_margin 12
set eco_hold_buffer_percent 5
