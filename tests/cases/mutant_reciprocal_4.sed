# Mutant equivalence, reciprocal
# Bit 12 of minus_one in stage 3 stuck at 0.
s/^\(    assign minus_one = \)\({1'b0, shifted} - {4'd0, divisor\[s-1\]}\);$/\1(\2) \& ~((s == 3) ? 17'h1000 : 17'h0);/
