# Scan shift, bad input
# Swap the loads of scan_in[4] and scan_in[7], so that each of the two chains
# starts at the other's scan input.
s/(scan_in\[4\])/(scan_in[swap])/
s/(scan_in\[7\])/(scan_in[4])/
s/(scan_in\[swap\])/(scan_in[7])/
