# Barinas-LTM sign-off configuration
include = ["signoff/barinas_ltm.limits.toml", "signoff/barinas_ltm.bumps.toml"]
design = "design.json"

# build folder of the flow; another with -D build=FOLDER
[vars]
build = "build/barinas_ltm"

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

# pixel framing after a reset of the block alone, and assertions in scan shift
[[extra_bench]]
top = "barinas_ltm_ports_tb"
files = ["tb/barinas_ltm_ports_tb.sv"]
plusargs = ["+test=reset_frame +seed=1", "+test=reset_wait +seed=2", "+test=scan_idle +seed=3"]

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
reason = "rst_n may come from an unaligned source; ltm_reset_sync samples it twice before any logic sees it, in both modes"

# Release 2.0 targets. Release 1.2's figures from full-14's sign-off: clock_power_mw 15.95 and
# power_mw 89.57. The insertion plan is doc/spec.rst's for full-16 (Floorplan and clocking); the
# first plan, 378.7 ps, missed full-15 by 18.2 ps.
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max = 0.430

[[goal]]
figure = "insertion_from_plan_ps"
value = "clock_arrival_clk_func_SS_ns * 1000 - 391.5"
min = -15
max = 15

[[goal]]
figure = "clock_skew_ns"
max = 0.080

[[goal]]
figure = "arrival_ratio_TT_SS"
value = "clock_arrival_clk_func_TT_ns / clock_arrival_clk_func_SS_ns"

[[goal]]
figure = "arrival_ratio_FF_SS"
value = "clock_arrival_clk_func_FF_ns / clock_arrival_clk_func_SS_ns"

# 20% below release 1.2's clock power, and release 1.2's power less 20% of its clock power
[[goal]]
figure = "clock_power_mw"
max = 12.76

[[goal]]
figure = "power_mw"
max = 86.38

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0001

[[goal]]
figure = "utilisation_pct"
min = 51.0
max = 55.0

[[goal]]
figure = "ir_drop_pct"
max = 2.0
