# Floorplan check on the ECO, bad input
# List the unused flop of the ECO's spare group in place of the one that holds drop, so that
# a connected spare is not listed and a listed spare drives nothing.
s/_flop0$/_flop1/
