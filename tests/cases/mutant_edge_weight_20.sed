# Mutant equivalence, edge weight
# Bit 4 of entry * strength stuck at 1 before the rounding constant.
s/^\(    product <= \)entry \* strength + 16'd32;$/\1(entry * strength | 16'h0010) + 16'd32;/
