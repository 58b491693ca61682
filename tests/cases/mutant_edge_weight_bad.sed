# Mutant equivalence, edge weight, bad input
# Bit 6 of entry * strength stuck at 1, which is bit 0 of the weight.
s/^\(    product <= \)entry \* strength + 16'd32;$/\1(entry * strength | 16'h0040) + 16'd32;/
