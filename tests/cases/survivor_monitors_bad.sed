# Survivor monitors, bad case
# Count every push of the red right-hand-side queue as a shift, and never mark a red solution word written.
s/^    if (rhs_shift === 1'b1)$/    if (rhs_push === 1'b1)/
s/^          written\[red_addr\] = 1'b1;$/          written[red_addr] = 1'b0;/
