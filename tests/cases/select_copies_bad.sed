# Select copies, bad case
# Feed the aux half flag of both lanes from the read stage, and reset the idle select of macro 7 to zero.
s/^        half_aux <= op_macro\.half;$/        half_aux <= op_read.half;/
s/^      port_idle <= 8'hff;$/      port_idle <= 8'h7f;/
