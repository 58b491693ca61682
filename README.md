# Barinas-LTM

Barinas-LTM is the weighted-least-squares base-layer solver of a phone
tone-mapping engine. Per frame it takes a 40x30 grid of log2 luminance,
solves the edge-preserving smoothing problem with four red-black Gauss-Seidel
V-cycles over four levels, and turns the smoothed base into a log2 gain for
every pixel, two pixels per clock, through bilinear upsampling and an
8-segment compression curve. It is one flat block on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with ten fakeram_256x64 macros.

![Routed barinas_ltm: macros, M9 straps and the clock nets' wires](runs/full-3-route.png)

The picture shows the routed block of run full-3 (464.4 x 92.9 um): the
macros in dark red, the M9 power straps in green and the routed wires of
the clock nets in black (scripts/layout_png.py on 6_final.def; this picture
does not draw the standard cells). runs/full-3-congestion.png maps the
global routes' congestion.

**The block is not signed off.** Run full-3 took the frozen RTL through
detailed routing, fill, GDS and `make signoff` (commit c913d55, final stage
without the timing ECO). Sign-off's verdict was FAIL; every failed check
failed only on a stale pending row, and the checks that stay open are
slack, clocks, electrical, IR drop, mutants and the run record, each in
signoff/pending with its figure. The table gives the measured figures.

**RTL freeze.** The RTL is frozen at commit 088dae6 (79,842 cells after
synthesis, LANES = 2; the Icarus rewrite of two selects moved ABC's result
from 13ecc91's 79,435). The outline that 53% utilization gives is a die of
464.4 x 92.9 um (43,133 um2) and a core of 460.1 x 88.6 um (40,745 um2),
5:1, sized as doc/spec.rst (Outline) states. Later RTL changes need a reason
from a report, a review or a failing test. The next such change is on
branch rtl-local-loads (runs/full-4.rst): the configuration loads and the
lanes' and windows' gate enables come from local registers, for the setup
misses of full-1's global routes; every cycle is unchanged, 79,615 cells.
It has been taken to global routing only and is not on main yet.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack 0 or more at sign-off | -35.2 ps, 33 of 30,294 endpoints, extracted, no ECO (listed miss); +0.1 ps at global route | full-3, c913d55 |
| Hold at FF, 8 ps uncertainty | slack 0 or more | -48.0 ps, 1,236 endpoints, nearly all scan inputs, no ECO (listed miss); output hold -0.9 ps | full-3, c913d55 |
| Port budgets | 380 ps in, 400 ps out (func); 2.0 ns (shift); BUFx4 driver, 5 fF | sdc, constrained and exceptions pass | full-3, c913d55 |
| Port register arrival | within 50 ps of the mean | 74.9 ps at SS, 214 of 376 over (listed miss) | full-3, c913d55 |
| Stall path | positive slack at SS to every enable | +398.5 ps over 2,373 endpoints, extracted (own script) | full-3, c913d55 |
| Skew | 80 ps | 62.6 ps at SS, 33.1 ps at FF, extracted (own script) | full-3, c913d55 |
| Clock slew | 60 ps | 91.0 ps at TT on 71 of 14,409 pins (listed miss) | full-3, c913d55 |
| Slew, capacitance | Liberty and SDC limits | 257 pins over 320 ps, 3 drivers over capacitance (listed miss) | full-3, c913d55 |
| SLVT share | 28% of cells at most | 0.8% | full-3, c913d55 |
| Utilization | 53% | 52.8% placed; 56.7% routed (listed miss) | full-2; full-3 |
| Static IR drop | 2% per rail, 1.8 mW per macro | VDD 3.99%, VSS 3.83% at 55 bump points (listed miss) | full-3, c913d55 |
| Power | (reported) | 93.9 mW on the workload, 46.4 mW of it the macros | full-3, c913d55 |
| Routing, DRC, LVS | no marker, no open or short | 0 router markers; deck clean on 94 of 470 windows; LVS traced clean | full-3, c913d55 |
| Equivalence, gate-level simulation | final netlist equal to synthesis and RTL; bench passes on both netlists | equiv, rtl and gatesim pass | full-3, c913d55 |
| Cells | about 50,000 (estimate); ceiling 100,000 | 79,842 synthesized, 108,016 routed, with LANES = 2 | full-3 |
| Solve time | solve cycles x lanes at most 47,999 | 18,383 x 2 = 36,766 | bench, full-3 sign-off run |
| Level-0 sweep | 1,200 / LANES cycles | 600 (steady state) | tb/ltm_sweep_tb.sv, full-3 own checks |
| Pixel-to-gain latency | 16 cycles at most | 14 | bench, full-3 sign-off run |
| Function | bit-exact to the model, also under back-pressure | 15 of 15 bench items pass | full-3 sign-off run |
| Coverage | 90% of lines and branches | pass (99.3% of lines, 98.7% of branches at 088dae6) | full-3 sign-off run |
| Mutants | 26 of 30 overall, 14 of 20 in control | 24 of 30 overall (2 more proved equivalent; listed miss); 18 of 20 in control | full-3 sign-off run |
| Reset | no unknown control output after reset | pass, 20,084 cycles from an all-X start | scripts/reset_xcheck.sh, full-3 own checks |
| Scan | 12 chains balanced within one flop, shifting | 12 chains of 1,200 to 1,201 flops; a pattern shifts through every chain of the final netlist | full-3 own checks |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), port-level behaviour and integration
  notes with the power feed (doc/interface.rst) and the design review table
  (doc/design_review.rst).
- The bit-exact Python model with its generated cases, and the full RTL of
  every unit of the plan, frozen at 088dae6.
- The self-checking bench of twelve runs, the sweep and macro-wrapper unit
  tests, coverage and the four-state reset check, all passing.
- The first whole pass (full-3): clock tree, resistance-aware global
  routing without overflow or clock detours, detailed routing with no
  marker, fill, GDS, and `make signoff` to a verdict in both modes at every
  corner, with the own checks beside it. Routing, DRC, LVS, antennas, grid,
  macros, placement, parasitics, corners, power, gate-level simulation,
  equivalence and the RTL match pass; skew, stall slack, scan shift, reset
  and sweep time pass their own checks.

Open, each listed in signoff/pending with its figure:

- Timing: setup -35.2 ps and hold -48.0 ps (scan inputs) after extraction,
  257 slew and 3 capacitance misses, clock slew 91 ps at TT on 71 pins. The
  final stage ran without its timing ECO (FLOW_NO_ECO=1) so that the run
  would reach a verdict; the ECO stage is scripted but has never run.
- Port registers lie up to 74.9 ps from the mean clock arrival (limit 50).
- Static IR drop 3.99% (VDD) and 3.83% (VSS) against 2% per rail.
- Utilization 56.7% against 53% +/- 2: hold buffers of the tree stage.
- Mutants: 24 of 30 caught overall against the bar of 26.
- runs/signoff.csv: the run was not made with --record.

Known weaknesses:

- The mutants check misses its bar on the default draw: 24 of 30 caught
  overall against 26 (control logic passes, 18 of 20). Each survivor was
  simulated against the unmutated design over the twelve runs and 20 more
  runs with random mid-run resets, and none changed a port: two are
  equivalent (a reciprocal bit that is zero for every divisor, a product
  bit below the rounding point), two sit in write queues that never hold an
  entry with two lanes, one misplaces setup's red words that every red
  sweep rewrites before a read, and one loads a prolongation block during
  reset that is fetched again before use. The tool's proof gives up on the
  two equivalent ones at this size. On redrawn samples (seeds 2 to 5) the
  bench catches 27 or 28 of 30.
- The stage's overflow count reads the router's congestion report, which
  the router writes only when tiles overflow (full-1 wrote none, and the
  router's own final report on the same database showed no overflow). The
  main global route now stops on any overflow; the incremental routes
  after repair are judged only by that count.
- Full-3's global-route database was made by the stage's script outside
  make (run grt-b1) and adopted by its key; `make grt` rebuilds it in about
  72 minutes, which has not been done.
- The congestion map counts route guides, which cover more tracks than the
  wires take: it shows 6,460 tiles over 100% where the router reports none.
- The own skew script and sign-off disagree on port register arrival
  (25.1 ps against 74.9 ps); they take different register sets and means.
- The stall script traces only u_sequencer.stall, stall_west and stall_east,
  not the per-unit stall registers of branch rtl-local-loads.
- Synthesis on main re-encodes state machines one-hot (u_schedule.command_words,
  u_sequencer.phase); the RTL match passed on full-3's netlist, but the
  register names differ from the RTL's. The branch synthesizes with -nofsm.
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

    signoff run signoff/barinas_ltm.toml --only lock,design,bench,mutants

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
    make gds            # clock tree, routing, timing ECO, fill and GDS
    make signoff        # every stage, the whole sign-off run and the own checks
    python3 -m model.gen_cases    # regenerate tests/cases from the model

build/ should be a link to a folder under /var/cache. A stage reruns only
when the content of its inputs changes (flow/stamp.py). The flow pins 4
threads and detailed routing 11; on this machine synthesis takes 5
minutes, floorplan and placement 6, the clock tree and its repair 13,
global routing with pin access and repair 72, detailed routing 134, the
final stage and GDS 6, and `make signoff` 47 (sign-off on 11 cores, the
own checks beside it). `FLOW_NO_ECO=1` leaves the timing ECO out of the
final stage. `make congestion-map` and `make clock-detours` read the global
routes.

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
