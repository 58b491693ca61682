# Barinas-LTM

Barinas-LTM is the weighted-least-squares base-layer solver of a phone
tone-mapping engine. Per frame it takes a 40x30 grid of log2 luminance,
solves the edge-preserving smoothing problem with four red-black Gauss-Seidel
V-cycles over four levels, and turns the smoothed base into a log2 gain for
every pixel, two pixels per clock, through bilinear upsampling and an
8-segment compression curve. It is one flat block on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with ten fakeram_256x64 macros.

![Placed barinas_ltm](runs/place-5.png)

The picture shows the placed block of run place-5 (464.4 x 92.9 um): the
macros in dark red (red-node solver macros and the even base macro along the
north edge, black-node solver macros and the odd base macro along the south
edge), standard cells in blue and the M9 power straps in green.

**The block is not signed off.** It has been taken through global placement
with timing repair; clock tree, routing and the full sign-off run are still
to come. The table below gives what is measured so far.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack 0 or more at sign-off; within 50 ps at placement | -5.6 ps worst, -34.6 ps total, with placement-estimated wires (estimate, ideal clock) | place-6, 13ecc91 |
| Hold at FF, 8 ps uncertainty | slack 0 or more | -9.1 ps before any hold repair (estimate) | place-6, 13ecc91 |
| Port budgets | 380 ps in, 400 ps out (func); 2.0 ns (shift); BUFx4 driver, 5 fF | constraints pass `signoff --early` (lock, sdc, constrained, exceptions, taps) | early run on place-2's database, 4e4f206 |
| Stall path | positive slack at SS to every enable | +31.7 ps over 1,676 endpoints, 10 macro enables (own script, estimate) | place-5, a39f7e7 |
| Skew | 80 ps | not measured: no clock tree yet | |
| SLVT share | 28% of cells at most | 0.7% | place-6, 13ecc91 |
| Utilization | 53% at RTL freeze | 52.6% placed (core sized for 53%) | place-6, 13ecc91 |
| Static IR drop | 2% per rail, 1.8 mW per macro | not run | |
| Cells | about 50,000 (estimate); ceiling 100,000 | 79,435 synthesized, 94,462 placed, with LANES = 2 (place-6, 13ecc91); LANES = 4 was 77,827 against 66,175 for LANES = 2 before the flow (Yosys and ABC alone) | place-5, a39f7e7 |
| Solve time | solve cycles x lanes at most 47,999 | 18,383 x 2 = 36,766 | bench workload, a39f7e7 |
| Level-0 sweep | 1,200 / LANES cycles | 600 (steady state; the first post-correction sweep takes 668) | tb/ltm_sweep_tb.sv, a39f7e7 |
| Pixel-to-gain latency | 16 cycles at most | 14 | bench workload, 13ecc91 |
| Function | bit-exact to the model, also under back-pressure | 12 of 12 bench runs pass | signoff bench, 3516fab |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.8% of branches | signoff coverage, 3516fab |
| Mutants | 26 of 30 overall, 14 of 20 in control | 24 of 30 overall (missed, listed in signoff/pending); 18 of 20 in control | signoff mutants, 3516fab |
| Reset | no unknown control output after reset | pass, 20,084 cycles from an all-X start | scripts/reset_xcheck.sh, 3516fab |
| Scan | 12 chains balanced within one flop | 12 chains of 1,154 to 1,155 flops, stitched by location | place-5, a39f7e7 |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), port-level behaviour (doc/interface.rst)
  and design review table (doc/design_review.rst), with both cases of the
  second review settled in the specification and covered by bench runs.
- The bit-exact Python model with six generated cases and a reset case, and
  the full RTL of every unit of the plan.
- The self-checking bench of twelve runs, the sweep and macro-wrapper unit
  tests and coverage, all passing through `signoff`.
- LANES is 2, the count nearest the 50,000-cell estimate.
- The flow through global placement with timing repair, scan replacement and
  twelve stitched chains, which passes the floorplan and scan rules and the
  early sign-off run, with a positive stall-path slack.

Open, each listed in signoff/pending with its figure:

- Clock tree, routing, GDS and every check that needs them (skew, IR,
  antennas, DRC, LVS, extracted timing at every corner, gate-level
  simulation, equivalence). The flow ends at global placement.
- Setup slack at placement is -98.4 ps on the final commit (place-5), outside
  the 50 ps that the trial netlist allows; place-3 reached -41.9 ps on a
  logically equal netlist. Hold has not been repaired.
- The scan shift simulation through every chain is not written yet.
- Mutants: 24 of 30 caught overall against the bar of 26.
- The cell count is well over the 50,000 estimate even with two lanes (the
  100,000 ceiling holds). The exact arithmetic of the lanes and the curve
  path is most of it.

Known weaknesses:

- The mutants check misses its bar: 24 of 30 caught overall against 26
  (control logic passes, 18 of 20). The solver
  timing changes redrew the sample. The survivors are an address bit of the
  red solution macro while idle, and a write-enable reset value in setup,
  whose writes are always overwritten before use; a reciprocal bit that is
  zero for every divisor; two write-queue mutants and one queue-forwarding
  mutant in queues that never hold an entry with two lanes; a reset term of
  the prolongation buffer load, which the sequencer's own reset already
  covers; and a product bit below the rounding point that cannot change the
  weight. None of them changes an output in any bench run; better tests, or
  proofs where the logic is redundant, are the next work.
- The bench holds every unstalled solve to its exact length (18,383 cycles),
  so a schedule change must update that figure in the specification and the
  bench together.
- Placement results move by tens of picoseconds between logically equal
  netlists (-41.9 and -84.3 ps in place-3 and place-4), so one run is no
  margin.
- The block is not signed off: no `signoff run` without `--only` has been
  made.

## Test

The test command, which CI runs on every landing:

    signoff run signoff/barinas_ltm.toml --only lock,design,bench,mutants

`bash .ci/run` runs it, then the flow through global placement, `signoff run
--early` on the placed database and the floorplan and scan rule check.

Other project checks:

| Command | What it checks |
|---|---|
| `python3 -m pytest tests/test_model.py` | the reference model's arithmetic against hand-worked values, and that the cases regenerate |
| `bash tb/run_unit_tests.sh` | the macro wrapper (overwrite, catch register) and the level-0 sweep time |
| `bash scripts/reset_xcheck.sh` and `--bad` | the four-state reset simulation in Icarus, and that it fails on a planted bug |
| `make stall-slack` and `make test-stall-slack` | the stall path's worst setup slack at SS on the placed database, and that a tightened clock fails it |
| `make check-floorplan` and `make test-check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers, and that a damaged database fails |

## Build

    make place          # synthesis, floorplan, placement (build/barinas_ltm)
    python3 -m model.gen_cases    # regenerate tests/cases from the model

build/ should be a link to a folder under /var/cache. A stage reruns only
when the content of its inputs changes (flow/stamp.py).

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
