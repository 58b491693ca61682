# Barinas-LTM release 1.2 sign-off: grid frame realignment in metal on the release 1.1 database
include = ["signoff/barinas_ltm.limits.toml", "signoff/barinas_ltm.bumps.toml"]
design = "$design"

# ECO build folder and the release 1.1 build it starts from; the locked bench on the patched RTL
# with -D design=eco/design_locked_bench.json
[vars]
build = "build/barinas_ltm_eco"
base = "build/barinas_ltm"
design = "eco/design.json"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# functional mode at 1.0 GHz
[[mode]]
name = "func"
sdc = ["constraints/barinas_ltm_func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/barinas_ltm_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan, and the chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n may come from an unaligned source; ltm_reset_sync samples it twice before any logic sees it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the synchronizer's second stage takes its scan input, so the first stage drives nothing; rst_n is held inactive while the chains shift"

# Metal-only change: every cell of release 1.1 stays in place with its size. The changed nets
# are routed on M2 to M5 and were all within those layers before, so M6 to M9 stay as they
# are. M1 cannot be held, because each new pin connection lands a VIA12 whose bottom enclosure
# is M1 metal.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["M6", "M7", "M8", "M9"]
reason = "release 1.2 connects spare cells of release 1.1 with wires on M2 to M5 only"

# Targets of the metal-only change: the 22 nets whose pins it changes are the only ones
# routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22
