# Barinas-LTM

Barinas-LTM is the weighted-least-squares base-layer solver of a phone
tone-mapping engine. Per frame it takes a 40x30 grid of log2 luminance,
solves the edge-preserving smoothing problem with four red-black Gauss-Seidel
V-cycles over four levels, and turns the smoothed base into a log2 gain for
every pixel, two pixels per clock, through bilinear upsampling and an
8-segment compression curve. It is one flat block on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with ten fakeram_256x64 macros.

![Placed barinas_ltm with its clock tree](runs/full-1-cts.png)

The picture shows the block of run full-1 (RTL 13ecc91) after the clock
tree and its repair (464.4 x 92.9 um): the macros in dark red (red-node solver macros and
the even base macro along the north edge, black-node solver macros and the
odd base macro along the south edge), standard cells in blue and the M9
power straps in green.

**The block is not signed off.** It has been taken through the clock tree
and global routing; detailed routing, the GDS and the whole sign-off run
are still to come. The table gives what is measured so far.

**RTL freeze.** The RTL is frozen at commit 088dae6 (79,842 cells after
synthesis, LANES = 2; the Icarus rewrite of two selects moved ABC's result
from 13ecc91's 79,435). The outline that 53% utilization gives is a die of
464.4 x 92.9 um (43,133 um2) and a core of 460.1 x 88.6 um (40,745 um2),
5:1, sized as doc/spec.rst (Outline) states. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack 0 or more at sign-off; within 50 ps at placement | frozen RTL: placement -0.1 ps (TNS -0.1 ps), after the tree +0.6 ps, both with estimated wires; at global route (RTL 13ecc91) -90.8 ps, TNS -26.7 ns with global-route parasitics; not yet extracted | full-2 (00a1f12); global route full-1 (97f7db0) |
| Hold at FF, 8 ps uncertainty | slack 0 or more | after the tree +6.7 ps (estimated wires, 7,895 hold buffers); at global route (RTL 13ecc91) -169 ps before repair | full-2; full-1 |
| Port budgets | 380 ps in, 400 ps out (func); 2.0 ns (shift); BUFx4 driver, 5 fF | constraints pass `signoff --early` on the tree's database (lock, sdc, constrained, exceptions, taps) | full-1 |
| Stall path | positive slack at SS to every enable | +8.3 ps over 2,373 endpoints, 749 clock-gate enables, 10 macro enables after the tree; +158.0 ps at placement (own script, estimated wires) | full-2 |
| Skew | 80 ps | 68.7 ps at SS, 54.1 ps at FF after the tree (own script, estimated wires); port registers within 25.4 ps of the mean | full-2 |
| SLVT share | 28% of cells at most | 0.7% | full-2 |
| Utilization | 53% | 52.8% placed; 56.6% after the tree and hold repair (listed miss) | full-2 |
| Static IR drop | 2% per rail, 1.8 mW per macro | not run: no routed database | |
| Cells | about 50,000 (estimate); ceiling 100,000 | 79,842 synthesized, 94,872 placed, 107,842 after the tree, with LANES = 2; LANES = 4 was 77,827 against 66,175 for LANES = 2 before the flow (Yosys and ABC alone) | full-2 |
| Solve time | solve cycles x lanes at most 47,999 | 18,383 x 2 = 36,766 | bench workload, 088dae6 |
| Level-0 sweep | 1,200 / LANES cycles | 600 (steady state) | tb/ltm_sweep_tb.sv, full-2 own checks |
| Pixel-to-gain latency | 16 cycles at most | 14 | bench workload, 088dae6 |
| Function | bit-exact to the model, also under back-pressure | 12 of 12 bench runs pass | signoff bench, 088dae6 |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.7% of branches | signoff coverage, 088dae6 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 24 of 30 overall (missed, listed in signoff/pending); 18 of 20 in control | signoff mutants, 3382d3b |
| Reset | no unknown control output after reset | pass, 20,084 cycles from an all-X start | scripts/reset_xcheck.sh, 088dae6 (full-2 own checks) |
| Scan | 12 chains balanced within one flop, shifting | 12 chains of 1,200 to 1,201 flops; a pattern shifts through every chain of the tree's netlist | full-2 |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), port-level behaviour and integration
  notes with the power feed (doc/interface.rst) and the design review table
  (doc/design_review.rst).
- The bit-exact Python model with its generated cases, and the full RTL of
  every unit of the plan, frozen at 088dae6.
- The self-checking bench of twelve runs, the sweep and macro-wrapper unit
  tests, coverage and the four-state reset check, all passing.
- Placement at 1.0 GHz within 5% of the period (-0.1 ps for the frozen
  RTL, full-2).
- The clock tree: clock gates copied to the leaves, one tree on M5 with
  leaf balancing; skew 68.7 ps at SS with estimated wires; stall path
  +8.3 ps; scan shifts through all twelve chains of the tree's netlist
  (full-2).
- Global routing without overflow (full-1, RTL 13ecc91).

Open, each listed in signoff/pending with its figure:

- Detailed routing, the timing ECO, fill, GDS and every check that needs
  them (extracted timing at every corner, IR drop, power, antennas, DRC,
  LVS, gate-level simulation, equivalence). The first full pass stopped at
  global routing, where hold repair with global-route parasitics did not
  finish its first report in 50 minutes; the flow now leaves hold to the
  tree stage and the routed ECO (c78bce0). No `make signoff` has completed.
- Setup at global route is -90.8 ps: the configuration write behind the
  stall and the clock-gate enables, which fan out to every gate copy.
- Hold at global route is -169 ps on scan shift paths: the clock nets'
  global routes differ from the M5 estimate the tree was built for.
- Utilization after the tree is 56.6%, over 53% +/- 2: hold buffers.
- The stall path keeps only 8.3 ps after the tree: each gate's enable is
  strung through a chain of repair buffers across its copies.
- Mutants: 24 of 30 caught overall against the bar of 26.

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
threads, pin access 8 and detailed routing 14; on this machine synthesis
takes 5 minutes, floorplan and placement 6, the clock tree and its repair
13, pin access 12 and global routing about 50; detailed routing has not been run yet.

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
