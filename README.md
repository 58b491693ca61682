# Barinas-LTM

Barinas-LTM is the weighted-least-squares base-layer solver of a phone
tone-mapping engine. Per frame it takes a 40x30 grid of log2 luminance,
solves the edge-preserving smoothing problem with four red-black Gauss-Seidel
V-cycles over four levels, and turns the smoothed base into a log2 gain for
every pixel, two pixels per clock, through bilinear upsampling and an
8-segment compression curve. It is one flat block on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with ten fakeram_256x64 macros and two solver lanes, on a
fixed die of 464.4 x 92.88 um between the statistics block to the north and
the tone-apply block to the south.

![Routed barinas_ltm: cells, macros, M9 straps and the clock nets' wires](runs/full-19-route.png)

Run full-19's routed block (scripts/layout_png.py on 6_final.def): cells in
blue, macros in dark red, M9 straps in green and clock wires in black.

**The block is not signed off, and release 2.0 has not been released.**
Release 2.0 is an all-layer revision of release 1.2 (commit 7e1ae47, run
full-14). The grid frame realignment is in the RTL, and the clock tree is
built again by the flow from the plan in doc/spec.rst (Floorplan and
clocking). The RTL is frozen at commit 5d9c79e, where the pixel input starts
a frame only at a beat with s_pix_tuser, so that frames are found again
after a reset of the block alone, and the RTL's assertions are off in scan
shift. The shift mode now leaves scan_en free, so sign-off times every scan
flop and scan_en itself (runs/shift-mode.rst). Run full-15, one clean `make
signoff` of commit 9ac0000, gave SIGNOFF FAIL on routing, drc and goals
(runs/full-15.rst). Run full-16 gave SIGNOFF FAIL on slack, clocks and
goals (runs/full-16.rst), and run full-17 (a9b8581) SIGNOFF FAIL on
routing, with 119 spacing markers beside the wide-rule clock wires on M6
and M7 (runs/full-17.rst). Run full-18 built every layer again at daba62d,
with the clock rule's spacing raised to 0.104 um, and its sign-off gave
SIGNOFF OPEN on mutants alone (runs/full-18.rst). Run full-19 (05acf31)
took full-18's routed database through the timing ECO again with the
freed-net route, so that every ECO of the flow routes only the nets that it
frees. Its `make signoff`, run alone after a first run beside `make
handoff` had failed the rtl check (Known weaknesses), gives SIGNOFF OPEN on
mutants alone, the 'tool:' row below: routing passes with 0 markers, setup
+41.7 ps, hold +14.0 ps at FF, skew 67.2 ps, port registers 39.5 ps and
insertion 393.5 ps against the plan's 391.5 ps (runs/full-19.rst). SIGNOFF
OPEN is not SIGNOFF PASS, so the block is not signed off. Release 1.2 stays the latest
release. Releases are named by commit, and doc/release.rst gives each one and how it rebuilds.

## Targets and measured results

Timing is read with extracted parasitics and 5% OCV, setup at SS and hold
at every corner. Figures that rest on the typical-only SRAM model are estimates.
The release 2.0 targets on the clock and power are goals in
signoff/barinas_ltm.toml, and release 1.2's clock figures come from
runs/baseline-1.2.rst.

| Target | Specification | Measured (full-19) | Full-18 | Release 1.2 (full-14) |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, 30 ps uncertainty | slack 0 or more; a loss over 10 ps from +27.8 ps traced to its cause | +41.7 ps | +37.0 ps | +27.8 ps |
| Hold, 8 ps uncertainty | slack 0 or more; 10 ps at FF | +14.0 ps at FF, +21.9 ps at TT, +19.2 ps at SS | +13.3 ps at FF, +23.0 ps at TT, +30.7 ps at SS | +10.4 ps at FF, +18.0 ps at TT, +18.9 ps at SS |
| Slew, capacitance | 5% under every limit at every corner | slew 10.5% under the limit at SS, 10.0% at TT, 7.4% at FF; capacitance 13.9% under at FF, the worst corner | slew 9.9% under the limit at SS, 10.4% at TT, 8.5% at FF; capacitance 18.4% under at FF, the worst corner | slew 285.9 ps against 320 (10.7% under), 16.62 fF against 23.04 |
| Port budgets | 380 ps in, 400 ps out (func); 2.0 ns (shift) | pass (sdc, constrained) | pass (sdc, constrained) | pass |
| Port registers | within 50 ps of the mean arrival | 39.5 ps at SS, 23.2 ps at FF | 34.3 ps at SS, 19.1 ps at FF | 20.9 ps at SS |
| Mean register insertion at SS | at most 430 ps, and within 15 ps of the plan (391.5 ps for full-17 to full-19) | 393.5 ps; 2.0 ps over the plan of 391.5 ps | 378.9 ps; 12.6 ps under the plan of 391.5 ps | 471.4 ps |
| Mean register insertion at TT and FF | reported, with the ratio to SS | 305.4 ps (0.78), 255.5 ps (0.65) | 292.9 ps (0.77), 244.0 ps (0.64) | 359.5 ps (0.76), 295.6 ps (0.63) |
| Mean arrival behind the clk pin | reported at SS, TT and FF for the SoC's tree | 389.3, 302.3, 253.1 ps (58.9, 41.6 and 31.2 ps earlier than release 1.2) | 374.7, 289.8, 241.6 ps (73.5, 54.1 and 42.7 ps earlier than release 1.2) | 448.2, 343.9, 284.3 ps |
| Register skew | 80 ps at SS and FF | 67.2 ps at SS, 41.8 ps at FF | 61.4 ps at SS, 38.6 ps at FF | 60.6 ps at SS, 44.8 ps at FF |
| SRAM clock arrival | within 25 ps of the plan at SS (full-15: the register mean; from then on 15 ps before it) | 18.7 ps early to 5.0 ps late of the plan | 11.3 ps early to 4.3 ps late of the plan | 28 to 65 ps early |
| Clock slew | 60 ps | 56.2 ps at TT | 53.6 ps at TT | 37.7 ps at TT |
| Clock power | at most 12.76 mW (20% under release 1.2) | 8.06 mW (-49.5%) | 8.04 mW (-49.6%) | 15.95 mW |
| Power | at most 86.38 mW | 81.80 mW (estimate) | 81.79 mW (estimate) | 89.57 mW (estimate) |
| Static IR drop | 2% per rail, 1.8 mW per macro | 1.51% at the worse rail (estimate) | 1.51% at the worse rail (estimate) | 1.43% VDD, 1.59% VSS (estimate) |
| Utilization | 53% +/- 2 | 53.2% routed | 53.3% routed | 54.2% routed |
| SLVT share | 28% of cells at most | 0.9% | 1.0% | 1.7% |
| Routing, DRC, LVS | no marker, open or short | routing pass (0 markers); DRC pass; LVS pass | routing pass (0 markers); DRC pass; LVS pass | pass |
| Equivalence, gate-level simulation | final netlist equal to synthesis and RTL | pass; the first sign-off, beside make handoff, failed rtl on a second read of the RTL (runs/full-19.rst) | pass | pass |
| Cells | about 50,000 (estimate); ceiling 100,000 | 80,922 synthesized, 93,084 routed | 80,922 synthesized, 93,316 routed | 80,791 synthesized, 95,627 routed |
| Stall path | positive slack at SS to every enable | +93.2 ps | +201.0 ps | +94.7 ps |
| Solve time | solve cycles x lanes at most 47,999 | 18,383 x 2 = 36,766 | 18,383 x 2 = 36,766 | 18,383 x 2 = 36,766 |
| Level-0 sweep | 1,200 / LANES cycles | 600 | 600 | 600 |
| Pixel-to-gain latency | 16 cycles at most without back-pressure | 14; one more after a stall of the gain or grid term while s_pix goes on sending, until s_pix pauses, and one more for beats due at or after the edge that a frame start stalls; 16 at most, except for beats in flight during a stall (one more for each stalled cycle) | 14; one more after a stall of the gain or grid term while s_pix goes on sending, until s_pix pauses, and one more for beats due at or after the edge that a frame start stalls; 16 at most, except for beats in flight during a stall (one more for each stalled cycle) | 14 |
| Function | bit-exact to the model, also under back-pressure | 15 of 15 bench items, RTL and both netlists; 3 of 3 ports-bench runs on the RTL | 15 of 15 bench items, RTL and both netlists; 3 of 3 ports-bench runs on the RTL | 15 of 15 bench items, RTL and both netlists |
| Coverage | 90% of lines and branches | pass (99.3% lines, 98.8% branches) | pass (99.3% lines, 98.8% branches) | pass |
| Mutants | 26 of 30 overall, 14 of 20 in control | 25 of 30 (open, 'tool:' row); control 18 of 20 | 25 of 30 (open, 'tool:' row); control 18 of 20 | 25 of 30 (open, 'tool:' row); control 18 of 20 |
| Reset simulation | no unknown control output after reset | pass, 20,084 cycles from an all-X start | pass, 20,084 cycles from an all-X start | pass, 20,084 cycles from an all-X start |
| Scan shift | 12 chains within one flop; a pattern through every chain | 1,200 to 1,201 flops a chain, pass | 1,200 to 1,201 flops a chain, pass | 1,200 to 1,201 flops a chain, pass |

## Closed and open

Closed for release 2.0:

- Pixel frames start only at s_pix_tuser, so that frames are found again
  after a reset of the block alone, and the RTL's assertions are off in
  scan shift (RTL freeze 5d9c79e, runs/pixel-framing.rst). The ports bench
  checks both, and the locked bench passes on the new RTL.
- The shift mode times every scan flop and scan_en itself
  (runs/shift-mode.rst). The rst_n crossing is verified as a synchroniser
  in both modes.
- The clock trunk rule at three times the minimum width passes drc
  (full-16 to full-19), and with 0.104 um of spacing routing passes too
  (full-18 and full-19, runs/full-18.rst).
- The timing ECO routes only the nets that its repair frees, around every
  kept wire (eco_reroute freed, 05acf31), as the last ECO and the last
  repair do. Full-19 took it through sign-off: 3,398 nets routed again in
  place of every signal net, and 2 h 17 min from the routed stage to the
  GDS in place of about 2 h 50 min (runs/full-19.rst).
- Full-19's sign-off: every check passes but mutants, which stays open on
  its 'tool:' row, and all eleven own checks pass. `make handoff` passed
  with all 19 views, run beside the sign-off on the same build folder now
  that the own checks extract into files of their own (5fd1dc9).
- The clock trunk runs 12 um north of the H-tree's line, and the insertion
  plan's third attempt (391.5 ps) came within 5.1 ps of sign-off's 386.4 ps
  on full-17, 12.6 ps (378.9 ps) on full-18 and 2.0 ps (393.5 ps) on
  full-19, against 15 ps allowed. Full-18's move traced to its whole
  reroute after the timing ECO, which routed the trunk and root nets again
  with less of their length on M2 to M5 and M7 (runs/full-19.rst); the
  freed route keeps them.
- A freed-net route that leaves a kept net open (DRT-0206) runs once more
  with only that net's wire removed, along its stored global route (tried
  on full-16's database, runs/full-17.rst).

- The frame realignment in ltm_grid_in, with drop in a scan chain and the
  same port behaviour as release 1.2 (doc/interface.rst, Frame
  realignment). Its unit test and bad case run in CI.
- The locked testbench is release 1.2's, with the frame realignment runs.
- The clock plan (scripts/clock_plan.py) and the tree that the flow builds
  from it, with no balance buffer and no dummy load. In full-15's sign-off
  the clock draws 8.18 mW against release 1.2's 15.95 mW, the block
  81.66 mW against 89.57 mW, with 61.4 ps of skew at SS and 3,945 hold
  buffers against 7,035. The abstract equals release 1.2's.
- Spare cells fixed from placement, and the flow's spare check requires it.
- Review cases 27 to 30 of the change (doc/design_review.rst).

Open (the mutants row is on signoff/pending):

- Mutants, on a 'tool:' row. The check's proof runs under a CPU limit of
  20 s, too short to show the reciprocal and edge-weight survivors
  equivalent, so it can't replace them with new draws
  (runs/mutant-proofs.rst). `make mutant-equiv` stands in for that proof.
  Tried again on the RTL of 5d9c79e with the ports bench, in full-16's to
  full-19's sign-off and in a run of the check alone at c8b4315: the same
  draw and the same survivors.
- Without the SoC's rebalance, m_gain_tdata[26] has -5.2 ps of hold margin
  at FF on full-19's views, and m_gain_tdata's worst bit 0.3 ps at TT and
  8.6 ps at SS (26.0 ps at FF with it), so the rebalance stays a condition
  of release 2.0.
Conditions of using release 2.0 (doc/release.rst):

- The mean clock arrival behind the clk pin moves earlier at every corner,
  so the SoC must rebalance its tree for the neighbours' registers on the
  shared pins.
- The tone-apply and statistics owners must accept the new port timing
  (doc/integration.rst).

Known weaknesses:

- After a short grid frame or a reset of this block alone in mid-frame,
  the block recovers only if the grid source sends its next frame at once,
  and configuration beats dropped after the error are not applied. A short
  pixel frame likewise needs the next pixel frame at once, and the beats
  that complete its count get gains for the wrong positions. The locked
  bench resets the block only while the pixel stream is idle. The ports
  bench (tb/barinas_ltm_ports_tb.sv) resets it inside a pixel frame with
  the pixel source going on.
- A pause of s_grid inside a grid frame, or of s_pix inside a pixel frame,
  stalls the whole block, the curve path too, so the pixel beats in flight
  take 14 cycles plus the pause. A simulation probe outside the repository
  measured 114 cycles for a 100-cycle pause of s_grid, and 17 cycles for
  beats in flight during two cycles of back-pressure on m_gain. The
  requirement of 16 cycles without back-pressure is met only if a stall
  from the grid or pixel stream counts as back-pressure. The single stall
  bit that freezes every stage makes this so, and no committed test
  measures it.
- A beat that is transferred at the edge at which reset acts is lost with
  its frame (doc/design_review.rst, case 36).
- No committed test checks the extra stall at a pixel frame that follows
  discarded beats, the solve_done delays after a swap, or a change of W or
  H (cases 31 to 33). The ports bench holds the latency to 16 cycles only.
- The tree's drivers are sized to their level's median arrival on
  estimated wires, so skew after extraction is known only from sign-off.
- The first 30 um of the west end stay nearly empty (runs/west-end.rst).
- Each ECO frees untouched nets besides those that it changes (3,398 in
  all at the timing ECO, 964 at the last ECO and 7,131 at the last repair
  on full-19) and routes them again, and it reads the nets that it splits
  as ideal wires until routed. On full-19 the timing ECO's route left one
  71-load net with a 375 ps slew and setup at -65.7 ps, which the last
  ECO's split repaired (+44.1 ps), so the flow relies on that split.
- Hold and slew margins rest on one repair before the last route. That
  route moved hold by 0.4 ps on full-13, by up to 16 ps on full-12 and by
  about 6 ps on full-15 (runs/hold-margin.rst, runs/full-15.rst), and the
  cause of the larger moves is not traced.
- The clock rule's 0.104 um of spacing rests on how the routes of freed
  nets were seen to measure it (runs/full-18.rst), not on the router's
  documented behaviour; a run with markers beside a wide clock wire would
  show it only in sign-off's routing check.
- Full-19's first `make signoff`, run at 8 jobs beside `make handoff`,
  failed the rtl check: 34 minutes in, the check read the RTL a second time
  with Yosys's coarse optimisations, and 705 registers then found no
  partner. Run again alone on the same database, the check passed in 24
  minutes on its first read. What sent the first run to the second read is
  not known; a sign-off that fails rtl that way should be run again alone
  before the netlist is suspected (runs/full-19.rst).
- The overflow count reads a report that the router writes only when tiles
  overflow, and the congestion map counts route guides, which overstates
  use. Both detailed routes stop after 20 iterations, and a marker left
  there is seen only by sign-off's routing check.
- With two lanes the write queues never hold more than one entry, so the
  sequencer's over-full holds never fire, and the select copies are checked
  with LANES = 2 on the RTL only. Four flops of the right-hand-side write
  queues hold constant ones.
- Placement results move by tens of picoseconds between logically equal
  netlists, so one run is no margin.
- The bench holds every unstalled solve to exactly 18,383 cycles, so a
  schedule change must update that figure in the specification and the
  bench together.

## Build and test

You need the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout's
Python module, the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME,
Python 3.11 with pytest, and GNU make.

    make place          # synthesis, floorplan, placement (build/barinas_ltm)
    make gds            # clock tree, routing, timing ECO, last ECO and last repair, fill and GDS
    make signoff        # every stage, the sign-off run and the own checks (scripts/own_checks.sh)
    make handoff        # GDS, abstract LEF, netlist, SPEF, SDC per mode and corner, late and early Liberty
    python3 -m model.gen_cases    # regenerate tests/cases from the model

Link build/ to an empty folder under /var/cache, such as
/var/cache/barinas_ltm/build. A stage reruns only when the content of its
inputs changes (flow/stamp.py). The flow runs on 4 threads, and on 14 for
pin access and detailed routing.

The test command, which CI runs on every landing:

    signoff run signoff/barinas_ltm.toml --only lock,design,bench,coverage,mutants -j 8

`bash .ci/run` runs it after the model test. It then runs the unit tests,
the reset simulation, the mutant equivalence, the survivor monitors and the
select copies, the flow through global placement (`make place`),
`signoff run --early` on the placed database, the floorplan and spare rules,
the stall-path slack and the scan shift simulation, each own check with its
bad case. CI refuses to start where build/ exists and builds in a new folder
of its own, which it removes after a pass. It aims at 20 minutes.

`make signoff` also runs the own checks on the final database: floorplan
rules, skew and insertion at SS and FF, clock cells, stall path, scan shift,
reset simulation and sweep time. `make clock-skew`, `make clock-cells` and
their `test-` targets run the clock checks on the tree stage.

## Documents

- doc/spec.rst: the specification, with the floorplan and the clock plan
- doc/interface.rst: what is seen at the ports and registers
- doc/integration.rst: placing, powering and timing the block, port tables
- doc/release.rst: releases, their changes and how each rebuilds
- doc/design_review.rst: the review cases and what covers them
- runs/runs.rst: the run table, with a record of each run that decided something
