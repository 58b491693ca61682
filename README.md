# Barinas-LTM

Barinas-LTM is the weighted-least-squares base-layer solver of a phone
tone-mapping engine. Per frame it takes a 40x30 grid of log2 luminance,
solves the edge-preserving smoothing problem with four red-black Gauss-Seidel
V-cycles over four levels, and turns the smoothed base into a log2 gain for
every pixel, two pixels per clock, through bilinear upsampling and an
8-segment compression curve. It is one flat block on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with ten fakeram_256x64 macros.

![Routed barinas_ltm: cells, macros, M9 straps and the clock nets' wires](runs/full-7-route.png)

The picture shows the routed block of run full-7 (464.4 x 92.9 um): standard
cells in blue, the macros in dark red, the M9 power straps in green and the
routed wires of the clock nets in black (scripts/layout_png.py on
6_final.def). runs/full-3-congestion.png maps full-3's global routes.

**The block is not signed off.** Run full-7 (commit 1b77bb0) is the default
`make signoff SIGNOFF_FLAGS=--record` with the timing ECO in the flow, on
stages 1 to 5 that full-6 rebuilt from an empty build folder. Its verdict is
SIGNOFF OPEN: 25 checks pass, and slack (setup -49.3 ps, hold -3.1 ps),
electrical (189 slew misses) and mutants fail only on their pending rows.
Full-6 (0449323), the same flow without repair after the ECO's new global
route, gave FAIL with setup -62.1 ps. Of the own checks, the stall path,
scan shift, reset and sweep time pass; utilization (57.1%) and skew at SS
(80.3 ps) fail. The table gives the figures.

**RTL freeze.** The RTL is frozen at commit 7532b07 (79,615 cells after
synthesis, LANES = 2). It differs from the earlier freeze (088dae6) by one
change with its reason from full-1's global routes: the configuration loads
and the lanes' and windows' gate enables come from local registers, with
every cycle unchanged (runs/full-4.rst). The outline that 53% utilization
gives is unchanged: a die of 464.4 x 92.9 um (43,133 um2) and a core of
460.1 x 88.6 um (40,745 um2), 5:1, sized as doc/spec.rst (Outline) states.
Later RTL changes need a reason from a report, a review or a failing test.

Main is ahead of full-7 only in documents.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack 0 or more at sign-off | -49.3 ps, 15 of 30,298 endpoints, the setup unit into the stall registers (listed miss); -62.1 ps on full-6 | full-7, 1b77bb0 |
| Hold at FF, 8 ps uncertainty | slack 0 or more | -3.1 ps, 25 endpoints, scan inputs (listed miss) | full-7, 1b77bb0 |
| Port budgets | 380 ps in, 400 ps out (func); 2.0 ns (shift); BUFx4 driver, 5 fF | sdc, constrained and exceptions pass | full-7, 1b77bb0 |
| Port register arrival | within 50 ps of the mean | 44.4 ps at SS | full-7, 1b77bb0 |
| Stall path | positive slack at SS to every enable | +83.9 ps over 969 endpoints, extracted (own script) | full-7, 1b77bb0 |
| Skew | 80 ps | 80.3 ps at SS (listed miss), 45.7 ps at FF, extracted (own script) | full-7, 1b77bb0 |
| Clock slew | 60 ps | 38.6 ps | full-7, 1b77bb0 |
| Slew, capacitance | Liberty and SDC limits | 189 pins over 320 ps (listed miss); capacitance passes | full-7, 1b77bb0 |
| SLVT share | 28% of cells at most | 1.2% | full-7, 1b77bb0 |
| Utilization | 53% | 52.6% placed; 57.1% routed (listed miss) | full-7, 1b77bb0 |
| Static IR drop | 2% per rail, 1.8 mW per macro | 1.75% (12.2 mV) at 110 bump points a rail | full-7, 1b77bb0 |
| Power | (reported) | 96.6 mW on the workload, 46.4 mW of it the macros | full-7, 1b77bb0 |
| Routing, DRC, LVS | no marker, no open or short | 0 router markers; drc, lvs and routing pass | full-7, 1b77bb0 |
| Equivalence, gate-level simulation, RTL match | final netlist equal to synthesis and RTL; bench passes on both netlists | equiv, gatesim and rtl pass | full-7, 1b77bb0 |
| Cells | about 50,000 (estimate); ceiling 100,000 | 79,615 synthesized, 109,536 routed, with LANES = 2 | full-7, 1b77bb0 |
| Solve time | solve cycles x lanes at most 47,999 | 18,383 x 2 = 36,766 | bench, full-7 sign-off run |
| Level-0 sweep | 1,200 / LANES cycles | 600 (steady state) | tb/ltm_sweep_tb.sv, full-7 own checks |
| Pixel-to-gain latency | 16 cycles at most | 14 | bench, full-7 sign-off run |
| Function | bit-exact to the model, also under back-pressure | 15 of 15 bench items pass | full-7 sign-off run |
| Coverage | 90% of lines and branches | pass (99.3% of lines, 98.7% of branches) | full-7 sign-off run |
| Mutants | 26 of 30 overall, 14 of 20 in control | 24 of 30 overall (2 more proved equivalent; the six survivors change no port, listed miss); 18 of 20 in control | full-7 sign-off run |
| Reset | no unknown control output after reset | pass, 20,084 cycles from an all-X start | scripts/reset_xcheck.sh, full-7 own checks |
| Scan | 12 chains balanced within one flop, shifting | 12 chains of 1,200 to 1,201 flops; a pattern shifts through every chain of the final netlist | full-7 own checks |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), port-level behaviour and integration
  notes with the power feed (doc/interface.rst) and the design review table
  (doc/design_review.rst).
- The bit-exact Python model with its generated cases, and the full RTL of
  every unit of the plan, frozen at 7532b07.
- The self-checking bench of twelve runs, the sweep and macro-wrapper unit
  tests, coverage and the four-state reset check, all passing.
- The default `make signoff`, from an empty build folder (full-6) and again
  with the ECO's repair on its new global routes (full-7): clock tree,
  resistance-aware global routing without overflow, detailed routing with
  no marker, the timing ECO with a whole reroute and no marker, fill, GDS,
  and the sign-off run to a verdict in both modes at every corner with
  --record (runs/signoff.csv), with the own checks beside it. Routing, DRC,
  LVS, grid, IR drop, macros, placement, parasitics, corners, clocks, power,
  gate-level simulation, equivalence, the RTL match, constraints and port
  register arrival pass; the stall path, scan shift, reset and sweep time
  pass their own checks. `make handoff` writes the hand-off views of full-7.

Open, each listed in signoff/pending with its figure:

- Setup -49.3 ps on the path from the setup unit's level register to the
  stall registers of the lanes and windows. The path crosses the die
  through ten gates and nine buffers, and extraction reads it at least
  70 ps slower than the global-route estimate that the last repair used.
  It needs an RTL change (fewer levels or a register on the way).
- Hold -3.1 ps on 25 scan inputs, and 189 slew misses.
- Utilization 57.1% against 53% +/- 2, and skew at SS 80.3 ps against 80.
- Mutants: 24 of 30 caught overall against the bar of 26. None of the six
  survivors can change a port (below), so no test can catch them.

Known weaknesses:

- The mutants check misses its bar on the default draw: 24 of 30 caught
  overall against 26 (control logic passes, 18 of 20). None of the six
  survivors can change a port with LANES = 2. Two are equivalent in
  exhaustive model runs (a reciprocal bit over every 13-bit divisor, a
  product bit over all 65,536 table and strength pairs), which the tool's
  proof gives up on at this size. The solve schedule depends only on the
  stall and reset, and with monitors on the queues over all twelve runs, the
  red right-hand-side queue never held an entry (mutant 8), no read found its
  word still queued (29), and every red solution read was of a word written
  in the same solve (3). Resets forced onto the coarse-row fetch that mutant
  13 needs changed no port. On redrawn samples (seeds 2 to 5) the bench
  catches 27 or 28 of 30.
- With two lanes the write queues never hold more than one entry, so the
  sequencer's over-full holds (rtl/ltm_sequencer.sv, the room checks on the
  solution and right-hand-side loads) never fire. The lines that coverage
  leaves unreached are likely of the same cause.
- Full-5's rtl check failed on 708 registers and 9 macro inputs with the
  same RTL and flow. Full-6's passed, and the check run alone passed on each
  earlier stage of full-6. The cause of full-5's failure was not found.
- The timing ECO repairs with extracted parasitics, but its detailed routing
  redoes every net along a new global route, so the repaired nets do not
  keep their extracted wires.
- The stage's overflow count reads the router's congestion report, which
  the router writes only when tiles overflow (full-1 wrote none, and the
  router's own final report on the same database showed no overflow). The
  main global route now stops on any overflow; the incremental routes
  after repair are judged only by that count.
- The own skew and stall checks read routed parasitics from a session of
  their own only since 3d29bf0. Their earlier passing figures (full-3: skew
  62.6 ps, stall +398.5 ps) came from extraction inside the check's session,
  which reads setup about 140 ps too good, and are void.
- The tree stage's leaf balancing works from estimated wires and counts the
  ungated leaves 50 ps early, from full-3's routed latencies. Timing repair
  at the tree stage sees that offset as real skew and adds hold buffers for
  it.
- The congestion map counts route guides, which cover more tracks than the
  wires take: it shows 6,460 tiles over 100% where the router reports none.
- The scan chains carry a buffer on every hop (16,231 buffers, about 17% of
  the cells), from design repair splitting the flops' outputs; twelve scan
  flops hold constant zeros.
- Placement results move by tens of picoseconds between logically equal
  netlists, so one run is no margin.
- The bench holds every unstalled solve to its exact length (18,383
  cycles), so a schedule change must update that figure in the
  specification and the bench together.

## Test

The test command, which CI runs on every landing:

    signoff run signoff/barinas_ltm.toml --only lock,design,bench,coverage,mutants

`bash .ci/run` runs it, then the flow through global placement, `signoff run
--early` on the placed database, the floorplan and scan rule check, the
stall-path slack and the scan shift simulation, each own check with its
bad-input case.

Other project checks. They cover only what `signoff` does not measure;
`make signoff` runs them all on the final database (scripts/own_checks.sh).

| Command | What it checks |
|---|---|
| `python3 -m pytest tests/test_model.py` | the reference model's arithmetic against hand-worked values, and that the cases regenerate |
| `bash tb/run_unit_tests.sh` | the macro wrapper (overwrite, catch register) and the level-0 sweep time |
| `bash scripts/reset_xcheck.sh` and `--bad` | the four-state reset simulation in Icarus, and that it fails on a planted bug |
| `make stall-slack` and `make test-stall-slack` | the stall path's worst setup slack at SS, and that a tightened clock fails it |
| `make check-floorplan` and `make test-check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers and SLVT share, and that a damaged database fails |
| `make clock-skew` and `make test-clock-skew` | register clock skew (80 ps) and port register arrivals against the mean after the tree, and that a 1 ps limit fails |
| `make scan-shift` and `make test-scan-shift` | a pattern pushed through each of the twelve chains of the netlist to scan_out, and that two swapped chains fail |

The block is flat, so there is no hierarchy to time flat.

## Build

    make place          # synthesis, floorplan, placement (build/barinas_ltm)
    make gds            # clock tree, routing, timing ECO, ECO routing, fill and GDS
    make handoff        # GDS, abstract LEF, netlist, SPEF, SDC and a Liberty model per corner
    make signoff        # every stage, the whole sign-off run and the own checks
    python3 -m model.gen_cases    # regenerate tests/cases from the model

build/ should be a link to a folder under /var/cache. A stage reruns only
when the content of its inputs changes (flow/stamp.py). The flow pins 4
threads, and 14 for pin access and detailed routing. The timing ECO repairs
the routed database with extracted parasitics, removes every signal wire,
routes the block globally again and repairs on those routes as the
global-route stage does (6_1_eco). A session of its own then routes the
whole block in detail (6_2_eco_route), because routing only the touched
nets around the old wires stopped on DRT-1231 in all three trials.
`FLOW_NO_ECO=1` leaves the timing ECO out. `make congestion-map` and
`make clock-detours` read the global routes. Stage times on this machine are in runs/.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout's
Python module, the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME,
Python 3.11 with pytest, and GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (spec.rst), port-level behaviour (interface.rst), design review (design_review.rst) |
| rtl/ | SystemVerilog RTL, one module per file, top barinas_ltm |
| model/ | Python reference model and the case generator |
| tb/ | the self-checking bench, unit tests and simulation models of the macro and clock gate |
| tests/ | model tests, generated cases, the reset simulation and bad-input cases |
| constraints/ | SDC by mode (func, shift) |
| flow/ | the Tcl flow library and the block's setup, floorplan, power grid and clock files |
| scripts/ | project checks and the layout picture generator |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the run table and a record of each run that decided something |
