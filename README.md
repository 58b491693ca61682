# Barinas-LTM

Barinas-LTM is the weighted-least-squares base-layer solver of a phone
tone-mapping engine. Per frame it takes a 40x30 grid of log2 luminance,
solves the edge-preserving smoothing problem with four red-black Gauss-Seidel
V-cycles over four levels, and turns the smoothed base into a log2 gain for
every pixel, two pixels per clock, through bilinear upsampling and an
8-segment compression curve. It is one flat block on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with ten fakeram_256x64 macros.

![Routed barinas_ltm: cells, macros, M9 straps and the clock nets' wires](runs/full-14-route.png)

The picture shows the routed block of release 1.2, run full-14 (464.4 x
92.9 um): standard cells in blue, the macros in dark red, the M9 power
straps in green and the routed wires of the clock nets in black
(scripts/layout_png.py on the ECO's 6_final.def). runs/full-14-eco.png shows
the 22 nets of the ECO.

**The block is not signed off.** Release 1.2 adds grid frame realignment on
s_grid_tlast as a metal-only ECO on release 1.1's routed database: RTL and
bench patches in eco/, 12 spare cells connected, and 22 nets routed again
on M2 to M5 with every other wire kept (runs/eco-realign.rst). Run full-14
built release 1.1's stages from an empty build folder and then ran one
`make signoff SIGNOFF_FLAGS=--record` of commit 50c21d1, which reused those
stages by their content keys, built the ECO and signed off both
configurations. The base configuration (signoff/barinas_ltm.toml) gives
full-13's verdict and figures: SIGNOFF OPEN, 27 checks passing, mutants open
alone. The ECO's configuration (signoff/barinas_ltm_eco.toml) gives SIGNOFF
OPEN: 28 checks pass, frozen and goals among them (no cell added, removed,
moved or resized, 22 nets routed again against 22 allowed, base layers,
pins, outline, ports and M6 to M9 kept), and mutants is open alone on its
'tool:' row (25 of 30 caught, 26 needed, the same draw and survivors as the
base, since the check's proof stops at 20 s before it can replace two
equivalent survivors, runs/mutant-proofs.rst). Setup passes at +27.8 ps,
hold at +10.4 ps at FF, and the worst slew is 285.9 ps at FF against the
320 ps limit (10.7% under). Every own check passes on both final databases,
and `make handoff` passes on the ECO's.

**Releases** are named by commit (doc/release.rst). Release 1.2 is
commit 7e1ae47 and hands off full-14's ECO views. Release
1.1, commit b945d90, handed off full-13's views, and release 1.0, commit
600d5c9, full-12's. Each rebuilds from its commit with `make signoff` in an
empty build folder; `make handoff` writes release 1.2's views and `make
handoff-base` release 1.1's.

**RTL freeze.** The RTL is frozen at commit 4df8e6d (full-13 synthesized it
to 80,064 cells, LANES = 2). It differs from the earlier freeze (94db090) in
the sequencer alone, by two sets of registered select copies with the same
cycle behaviour. Full-12's setup report is the reason: its worst paths at
sign-off (+24.0 ps) started at u_sequencer.phase[1] and reached the solution
macros' write data through a decode and a 32-load buffer tree, and the
single lane_half register (merged by synthesis with the read stage's half
flag) drove 96 operand multiplexers of both lanes up to 350 um apart
(-50.4 ps before the timing ECO on full-9n, a 220 um wire bound in the last
ECO, and the failure of the fourth incremental ECO attempt). Each macro now
has its own register of the next cycle's idle decode, and each lane and
operand its own copy of the half flag (runs/west-end.rst gives the loads'
placement). `make select-copies` compares every copy with the register and
decode that it replaces in every cycle of the twelve bench runs. The outline
is fixed in the floorplan settings at a die of 464.4 x 92.88 um (43,133 um2)
and a core of 460.08 x 88.56 um, as doc/spec.rst (Outline) derives.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack 0 or more at sign-off | +27.8 ps (pass) | full-14 ECO, 50c21d1 |
| Hold, 8 ps uncertainty | slack 0 or more; 10 ps at FF in hand for the SoC's flat timing | +10.4 ps at FF, +18.0 ps at TT, +18.9 ps at SS (pass) | full-14 ECO, 50c21d1 |
| Port budgets | 380 ps in, 400 ps out (func); 2.0 ns (shift); BUFx4 driver, 5 fF | sdc, constrained and exceptions pass | full-14 ECO, 50c21d1 |
| Port register arrival | within 50 ps of the mean | 20.9 ps at SS, 17.9 ps at TT, 16.3 ps at FF (pass) | full-14 ECO, 50c21d1 |
| Stall path | positive slack at SS to every enable | +94.7 ps, extracted (own script) | full-14 ECO, 50c21d1 |
| Skew | 80 ps | 60.6 ps at SS, 44.8 ps at FF, extracted (own script, pass) | full-14 ECO, 50c21d1 |
| Clock slew | 60 ps | 37.7 ps at TT (pass) | full-14 ECO, 50c21d1 |
| Slew, capacitance | Liberty and SDC limits; 5% in hand at every corner | worst slew 282.0, 281.7 and 285.9 ps at SS, TT and FF against 320 (10.7% under at worst); worst capacitance 16.62 fF against 23.04 (pass) | full-14 ECO, 50c21d1 |
| SLVT share | 28% of cells at most | 1.7% | full-14 ECO, 50c21d1 |
| Utilization | 53% +/- 2 | 50.8% placed; 54.2% routed (pass) | full-14 ECO, 50c21d1 |
| Die area | at most 43,134 um2 | 43,133 um2 (goals pass) | full-14 ECO, 50c21d1 |
| Static IR drop | 2% per rail, 1.8 mW per macro | 1.43% VDD, 1.59% VSS (estimate: typical-only macro model) | full-14 ECO, 50c21d1 |
| Power | (reported) | 89.6 mW in the sign-off analysis, with the 1.8 mW per macro added (estimate) | full-14 ECO, 50c21d1 |
| Routing, DRC, LVS | no marker, no open or short | 0 router markers; routing, drc, lvs, placement and grid pass | full-14 ECO, 50c21d1 |
| Equivalence, gate-level simulation, RTL match | final netlist equal to synthesis and RTL; bench passes on both netlists | equiv, gatesim and rtl pass | full-14 ECO, 50c21d1 |
| Cells | about 50,000 (estimate); ceiling 100,000 | 80,064 synthesized (release 1.1 RTL), 80,791 for the patched RTL, 95,627 routed, with LANES = 2 | full-14 ECO, 50c21d1 |
| Spare cells | (hand-off) | 16 groups, 224 cells, 24.5 um2; 12 used by the ECO (setup zone 12 used, 36 left; middle 96 and curve 48 left, ties aside) | full-14 ECO, 50c21d1 |
| Solve time | solve cycles x lanes at most 47,999 | 18,383 x 2 = 36,766 | bench, full-14 ECO sign-off run |
| Level-0 sweep | 1,200 / LANES cycles | 600 (steady state) | tb/ltm_sweep_tb.sv, full-14 ECO own checks |
| Pixel-to-gain latency | 16 cycles at most | 14 | bench, full-14 ECO sign-off run |
| Function | bit-exact to the model, also under back-pressure | 15 of 15 bench items pass with the patched bench, on the patched RTL and on both netlists (gatesim) | full-14 ECO sign-off run |
| Coverage | 90% of lines and branches | pass | full-14 ECO sign-off run |
| Mutants | 26 of 30 overall, 14 of 20 in control | 25 of 30 overall (open, 'tool:' row); control passes (18 of 20) | full-14 ECO sign-off run |
| Reset | no unknown control output after reset | pass, 20,084 cycles from an all-X start | full-14 ECO own checks |
| Scan | 12 chains balanced within one flop, shifting | 12 chains of 1,200 to 1,201 flops (the 32 spare flops are in none); a pattern shifts through every chain of the ECO netlist, with drop held at 0 for all 2,482 clocks | full-14 ECO own checks |
| Metal-only change | no cell added, removed, moved or resized; only the change's nets routed again; base layers, pins, outline and ports kept | 0 added, removed, moved or resized; 22 nets routed again (goal: 22); base_layers, pins, outline, ports and M6 to M9 unchanged (frozen and goals pass) | full-14 ECO, 50c21d1 |
| Grid frame realignment | every frame that starts after the TLAST beat exact; one-cycle solve_done; no hang | short, long, restarted and reset-cut frames and TLAST on a configuration beat in five runs of the patched bench: pass, also in gatesim | full-14 ECO sign-off run |
| Locked bench on the patched RTL | passes unchanged with release 1.1's figures | pass: solve 18,383 cycles, latency 14 (eco/design_locked_bench.json) | CI on a fresh clone of 50c21d1 |

The randomized back-pressure run gives a gain stream identical, bit for bit,
to the unstalled run: on the RTL in the bench item of the sign-off run, and
on the synthesized and final netlists in its gatesim item (full-14, release 1.1 and release 1.2).

## What is closed and what is open

Closed:

- Release 1.2's grid frame realignment on s_grid_tlast (doc/interface.rst,
  Frame realignment): RTL and bench patches in eco/, applied by make to
  copies, and a metal-only ECO on release 1.1's routed database
  (runs/eco-realign.rst). 12 spare cells are connected and 22 nets routed
  again around every kept wire, and the ECO's frozen check and goals pass.
  The patched bench adds short, long, restarted and reset-cut frames and
  TLAST on a configuration beat to five of its twelve runs, and the locked
  bench still passes on the patched RTL with release 1.1's figures. Every
  own check passes on the ECO's database, and `make handoff` writes release
  1.2's views from it.
- Review cases 21 to 26 of the change, each with the test or run that covers
  it (doc/design_review.rst). Two were found against the netlist and the
  layout: drop clears only grid_count[0] and pin_valid, since synthesis
  merged the count's upper reset with s_grid_tready's, and M1 cannot be
  held, since every new pin connection lands a VIA12.
- The specification (doc/spec.rst), port-level behaviour (doc/interface.rst),
  integration notes (doc/integration.rst) and the design review table
  (doc/design_review.rst), and the release notes of releases 1.0 and 1.1
  (doc/release.rst).
- The bit-exact Python model with its generated cases, and the full RTL of
  every unit of the plan, frozen at 4df8e6d.
- The self-checking bench of twelve runs, the sweep and macro-wrapper unit
  tests and coverage, all passing; coverage runs in CI.
- Setup at sign-off (+27.8 ps on full-13) and the stall path (+94.7 ps).
- Hold (+10.4 ps at FF) and slew (worst 285.9 ps at FF, 10.7% under the limit) on full-13, with the margin
  that an SoC's flat timing takes: the last repair (6_5_last_repair) repairs
  once more on the extraction of the last ECO's freed route, with a 13 ps
  hold margin and a 296 ps slew aim (runs/hold-margin.rst). On full-12 the
  last ECO had timed the new clock input nets as ideal wires, which cost
  16 ps on every hop from the register tree into the gate-copy tree.
- One clock tree (runs/clock-trunk.rst). The gate copies and the free
  registers hang on the leaves of one tree below clkbuf_0_clk, so no worst
  path shares only the clk pin. At the tree stage this halved the hold
  buffers (9,796 to 4,442) and lowered skew at FF by 12 ps.
- Spare cells (doc/integration.rst, runs/spares.rst): 16 groups of 14 cells
  in the three zones, checked by the flow at placement, after the tree's
  repair and in the final stage.
- The lane_half broadcast and the write-data select, at their cause in the
  RTL (4df8e6d).
- Utilization 54.2% routed.
- The fixed outline, zones sized from the units' area (runs/zones.rst), the
  empty west end explained by trials (runs/west-end.rst), and the
  estimate's layer capacitance from extraction
  (runs/estimate-vs-extraction.rst).
- Routing: every detailed route and sign-off's routing, DRC and LVS checks
  are clean on full-13.
- IR drop at the workload's power: 1.27% VDD and 1.39% VSS on full-13
  against the sign-off analysis's 1.43% and 1.59% (runs/ir-workload.rst,
  doc/integration.rst).
- The hand-off scripts: stand-alone constraints per mode and corner, the port
  timing table and the context check of models and abstract (`make
  handoff`), with a late and an early model per corner. `make handoff` passes on full-14's ECO database: every port of every model
  agrees with the flat block within 5.1 ps (10 ps allowed; 4.6 ps on
  release 1.1's views), the port table meets every budget (worst hold margin
  45.6 ps at FF, s_grid_tlast 57.9 ps, doc/integration.rst), and the
  abstract equals release 1.1's.
- CI builds the flow to placement in an empty folder of its own, and runs
  release 1.2's bench and the locked bench on the patched RTL. A fresh clone
  of 50c21d1 passed its 25 steps in 1,105 s.

Open (signoff/pending lists mutants and the incremental timing ECO with
their figures):

- Mutants: 25 of 30 caught overall against the bar of 26, on a 'tool:'
  row. The check's proof runs under a CPU limit of 20 s, which `patience`
  does not raise. Given 1,500 s, the same proof showed the reciprocal and
  edge-weight survivors (3 and 20 of the present draw) equivalent in about
  40 s each, so on this block the command can't replace them with new
  draws (runs/mutant-proofs.rst). With either one replaced by a caught
  mutant the draw would meet the bar. `make mutant-equiv` stands in for
  that proof. None of the five survivors can change a port (below), so no
  test can catch them.
- The timing ECO still routes every net again in the released flow. Its
  fifth attempt at routing only the nets that it frees (trial F2 on
  full-13's routed database, runs/eco-incremental.rst) kept setup at
  +28.6 ps and hold at -3.4 ps on its own extraction with no router marker,
  against +27.3 and -4.2 ps for the whole reroute, but left 97 pins over
  the slew limit against 23 for the last ECO to repair. It was run after
  full-13 had started, so `eco_reroute` stays at `all` at release 1.1, and
  no full run with the freed route has reached sign-off yet.
- The ECO's configuration has the same mutants row
  (barinas_ltm_eco:mutants:all): the patched RTL draws the same 30 mutants
  with the same survivors, none in the realignment logic.
- Sign-off of the release: releases 1.0, 1.1 and 1.2 (doc/release.rst) went
  on without sign-off, as the block's requirements allow for a fault of the
  sign-off command. Full-14's verdicts are SIGNOFF OPEN on the mutants check
  alone in both configurations, so no release run was made on it.

Known weaknesses:

- The mutants check misses its bar on the default draw: 25 of 30 caught
  overall against 26 (control logic passes, 18 of 20). None of the five
  survivors can change a port with LANES = 2. Survivors 3 and 20 equal the
  original on every output of their unit for all 8,192 divisors and all
  65,536 table and strength pairs (`make mutant-equiv`, whose sed cases keep
  the numbers 4 and 20 of the d061988 draw), and the check's own proof
  shows both equivalent when given 40 s instead of its 20 s. The solve
  schedule depends only on the stall and reset, and with watch-only
  monitors over all twelve runs (`make survivor-monitors`, keyed by the
  d061988 draw's numbers), the red right-hand-side queue never held an
  entry (mutant 8), and no residual read found its word still queued (29,
  formerly 30). No bench reset lands on the coarse-row fetch that mutant 14
  needs, and after each of the 16 resets the block that it loads is loaded
  again before any correction takes a value from it. So no run activates
  14, and a copy of the RTL that loads that block with other data in every
  reset cycle still passed all twelve runs (a probe, not committed).
- The one tree is deeper than the two it replaced: the mean register
  insertion delay at SS rose from 447.4 ps (full-12) to 471.4 ps, and the
  SRAM clocks arrive 28 to 65 ps before the register mean at SS, because
  each SRAM's leaf buffer sits beside a register leaf that balancing then
  delays. Setup into the SRAMs pays for it (included in +27.8 ps), and the
  SoC's tree must match the deeper insertion at the ports.
- The spare cells are placed, not fixed, so a later legalization may move
  them slightly; the flow checks only that each stays in its group. A
  metal-only change must clear dont_touch on a spare gate before it
  reconnects it.
- The first 30 um of the west end stay nearly empty (runs/west-end.rst).
  A target density of 0.50 spread the dense middle but was stopped in
  global routing after 39 or more overflow passes, so its extracted timing
  is not known.
- The last ECO and the last repair each free about 1,000 nets that they did
  not touch, by the rule that frees nets whose wires run along a pin across
  a gcell line, and route them again.
- Full-14 is not one `make signoff` from an empty folder. Its base stages
  were built from an empty folder at cfdc43e, whose stage inputs equal
  50c21d1's, and `make signoff` at 50c21d1 found them up to date by their
  keys. The rebuilt DEF and netlist equal full-13's byte for byte, but the
  databases from global routing on do not, although every report of those
  stages is the same, so "byte for byte" holds for the layout, not for the
  .odb files.
- The router does not apply end-of-line and corner rules against special
  wiring, so the ECO's route needs a check of the spliced database and a
  second pass with keep-outs (8 markers, then 0). The loop stops after four
  passes.
- After a short frame or a reset of the block alone in mid-frame, the block
  recovers only if the grid source sends its next frame at once; a source
  that waits on the pixel or gain stream leaves it frozen, as in release
  1.1. Configuration beats dropped after an error are not applied.
- drop is in no scan chain and is 0 at every capture, so scan patterns do
  not test the gates that set it. The scan_en term of its clear is seen only
  by the scan shift simulation, which covers shift and not capture.
- The bench resets the block in mid-frame only while the pixel stream is
  idle, and the reset check's bad case on the patched RTL would not catch a
  missing reset of drop itself.
- spare_setup3, the group nearest the grid pins, has one INVx1 and one
  DFFHQNx1 left.
- With two lanes the write queues never hold more than one entry, so the
  sequencer's over-full holds (rtl/ltm_sequencer.sv, the room checks on the
  solution and right-hand-side loads) never fire. The lines that coverage
  leaves unreached are likely of the same cause.
- Full-5's rtl check failed on 708 registers and 9 macro inputs with the
  same RTL and flow. Full-6's passed, and the check run alone passed on each
  earlier stage of full-6. The cause of full-5's failure was not found.
- The timing ECO repairs with extracted parasitics, but its detailed routing
  redoes every net along a new global route, so the repaired nets do not
  keep their extracted wires; the last ECO repairs after it for that reason.
- Hold and slew margins rest on one repair after the last route. On
  full-13 the last ECO's freed route moved hold by 0.4 ps and the last
  repair's route left 10.4 of the 13 ps it aimed at, but on full-12 the
  same kind of route moved hold by up to 16 ps (runs/hold-margin.rst), so
  the 3 ps of aim above the hand-off rests on two runs.
- The last ECO and the last repair split slow nets by a database edit, so
  each repair session reads its own new nets as ideal wires until they are
  routed; the next repair or sign-off judges them on extraction. The clk
  input buffers are BUFx12f in LVT, while the tree uses BUFx12 and BUFx8.
- The stage's overflow count reads the router's congestion report, which
  the router writes only when tiles overflow (full-1 wrote none, and the
  router's own final report on the same database showed no overflow). The
  main global route now stops on any overflow; the incremental routes
  after repair are judged only by that count.
- The own skew and stall checks read routed parasitics from a session of
  their own only since 3d29bf0. Their earlier passing figures (full-3: skew
  62.6 ps, stall +398.5 ps) came from extraction inside the check's session,
  which reads setup about 140 ps too good, and are void.
- The tree stage's balancing works from estimated wires. Full-9's tree
  (the same as full-10's) read 39.5 ps of skew estimated, 52.1 ps extracted
  before the ECO and 62.2 ps after it at SS, and 65.2 ps after the last ECO
  on full-10 (full-8: 90.2 and 123.1 ps). The second balancing round adds about as many buffers as the
  first, and the latest leaves (u_reset_sync, the west end) are left as the
  builder makes them.
- The detailed router can spend its iterations on one marker; both routing
  stages now stop after 20, and a marker left there is seen only by
  sign-off's routing check.
- The congestion map counts route guides, which cover more tracks than the
  wires take: it shows 6,460 tiles over 100% where the router reports none.
- Four flops of the right-hand-side write queues hold constant ones
  (address bit 7 of each entry, since those queues take only coarse-level
  words); the twelve constant-zero flops of full-7 are removed.
- The select copies of 4df8e6d are checked against the single register and
  decode that they replace with LANES = 2 and on the RTL only; a copy loaded
  with the half flag gated by the operation's valid bit would pass every
  bench run, since no invalid operation carries the flag.
- Placement results move by tens of picoseconds between logically equal
  netlists, so one run is no margin.
- The bench holds every unstalled solve to its exact length (18,383
  cycles), so a schedule change must update that figure in the
  specification and the bench together.

## Test

The test command, which CI runs on every landing:

    signoff run signoff/barinas_ltm.toml --only lock,design,bench,coverage,mutants

`bash .ci/run` runs it after the model test, then the unit tests, the
reset simulation, the mutant check and the bench monitors, the flow through
global placement, `signoff run --early` on the placed database, the
floorplan, spare and scan rule checks, the stall-path slack and the scan
shift simulation, each own check with its bad-input case. CI builds in a
new, empty folder of its own on every run and refuses to start where build/
already exists, so its flow to placement shows that the committed files
build from nothing; it removes the folder after a pass. It also applies the
ECO's patches and runs release 1.2's bench, the locked bench on the patched
RTL and the reset simulation of the patched RTL. CI aims at 20 minutes. In a
fresh clone of 50c21d1 with an empty HOME, `.ci/run` passed 25 of 25 steps
in 1,105 s while the last stages of full-14's base ran beside it. The
ECO's coverage, mutants and gate-level simulation run in `make signoff`.

Other project checks. They cover only what `signoff` does not measure.
`make signoff` runs every one but the model test and the mutant check on
both final databases, release 1.1's and the ECO's (scripts/own_checks.sh),
and CI runs those two.

| Command | What it checks |
|---|---|
| `python3 -m pytest tests/test_model.py` | the reference model's arithmetic against hand-worked values, and that the cases regenerate |
| `bash tb/run_unit_tests.sh` | the macro wrapper (overwrite, catch register) and the level-0 sweep time |
| `bash scripts/reset_xcheck.sh` and `--bad` | the four-state reset simulation in Icarus, and that it fails on a planted bug |
| `make stall-slack` and `make test-stall-slack` | the stall path's worst setup slack at SS, and that a tightened clock fails it |
| `make check-floorplan` and `make test-check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers and SLVT share, and that a damaged database fails |
| `make clock-skew` and `make test-clock-skew` | register clock skew (80 ps) and port register arrivals against the mean after the tree, and that a 1 ps limit fails |
| `make scan-shift` and `make test-scan-shift` | a pattern pushed through each of the twelve chains of the netlist to scan_out, and that two swapped chains fail |
| `make mutant-equiv` and `make test-mutant-equiv` | mutants 4 and 20 against the original reciprocal and edge weight units over every input, in place of the proof that the sign-off command stops at 20 s, and that two mutations that change the outputs fail |
| `make survivor-monitors` and `make test-survivor-monitors` | watch-only monitors bound into the bench over all twelve runs, which count the conditions that survivors 3, 8, 14 and 30 need to reach a port (a red solution word taken before the solve wrote it, a shift of the red right-hand-side queue, an own-solution word from a queue, block 1 of the odd coarse row read after a reset before it is loaded) and require each count to be zero, and that two weakened monitors fail |
| `make select-copies` and `make test-select-copies` | a watch-only monitor bound into the bench over all twelve runs that compares the six half-flag copies and the eight idle-select copies of the sequencer with the single register and the decode that they replace, in every gclk and clk cycle, and that a copy fed from the wrong stage and one reset to the wrong value fail |
| `make test-spares` | that the flow's spare check (run at placement, after the tree's repair and in the final stage) fails on a resized and a removed spare |
| `make own-checks-eco` | the own checks on the ECO's database: the floorplan and spare rules with the 12 used spares, skew, stall path, scan shift, and the reset simulation and sweep time of the patched RTL |
| `make check-floorplan-eco` and `make test-check-floorplan-eco` | the spare rule with the list of used spares, and that a wrong list fails |
| `make scan-shift-eco` and `make test-scan-shift-eco` | the scan shift of the ECO's netlist with drop held at 0 (eco_grid_drop_n at 1) after every clock, and that a copy with drop's scan_en input tied low fails |
| `make reset-xcheck-eco` and `make test-reset-xcheck-eco` | the four-state reset simulation of the patched RTL, and that a planted bug fails it |
| `make ir-workload` | static IR drop with the SRAMs at their workload power alone, without the 1.8 mW that the sign-off analysis adds to each (signoff/barinas_ltm_workload.toml, runs/ir-workload.rst) |

The block is flat, so there is no hierarchy to time flat.

## Build

    make place          # synthesis, floorplan, placement (build/barinas_ltm)
    make gds            # clock tree, routing, timing ECO, last ECO and last repair, fill and GDS (release 1.1)
    make eco-gds        # release 1.2: patched copies, spare connections, routing of the changed nets, final views (build/barinas_ltm_eco)
    make handoff        # release 1.2's views: GDS, abstract LEF, netlist, SPEF, SDC, a late and an early Liberty model per corner
    make handoff-base   # the same views of release 1.1
    make signoff        # every stage of both, the sign-off run of each configuration and the own checks of both
    python3 -m model.gen_cases    # regenerate tests/cases from the model

build/ should be a link to a folder under /var/cache, such as
/var/cache/barinas_ltm/build, where the content keys let unchanged stages
stand (CI makes a new, empty one for itself). A stage reruns only when the
content of its inputs changes (flow/stamp.py). The flow pins 4 threads, and
14 for pin access and detailed routing.

Placement adds 16 groups of spare cells after the scan chains are stitched
(flow/lib/spares.tcl, doc/integration.rst). The tree stage gives every
clock gate's cluster a copy of the gate and builds one tree for the gate
copies and the free registers. The timing ECO repairs the routed database
with extracted parasitics, removes every signal wire, routes the block
globally again and repairs on those routes as the global-route stage does
(6_1_eco). A session of its own then routes the whole block in detail and
times it on its own extraction (6_2_eco_route); `eco_reroute freed` in
flow/barinas_ltm/eco.tcl routes only the freed nets instead, which met
setup on full-13's database but has not yet run to sign-off
(runs/eco-incremental.rst). The last ECO (6_3_fix)
repairs that route on its own extracted parasitics: two buffers on the clk
input wire, slew and capacitance with a 220 um wire bound, a split of each
net whose loads stay over the slew limit, and hold with a 10 ps margin. It
frees only the touched nets, the nets whose wires run along a pin across a
gcell line and the nets at or within 1 um of a marker that the route before
it left, and 6_4_fix_route routes those around every kept wire
(runs/eco-fix.rst). The same script then repairs once more on the
extraction of that route (6_5_last_repair): it splits every net with a pin
over 296 ps and repairs hold with a 13 ps margin, and 6_6_last_route routes
the nets that it frees (runs/hold-margin.rst). Both detailed routing stages
of the whole block stop after 20 iterations (flow/barinas_ltm/detail.tcl).
`FLOW_NO_ECO=1` leaves both ECOs out. `make congestion-map` and
`make clock-detours` read the global routes. Stage times on this machine are in runs/.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout's
Python module, the ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME,
Python 3.11 with pytest, and GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (spec.rst), port-level behaviour (interface.rst), integration notes (integration.rst), release notes (release.rst), design review (design_review.rst) |
| rtl/ | SystemVerilog RTL, one module per file, top barinas_ltm |
| model/ | Python reference model and the case generator |
| tb/ | the self-checking bench, unit tests and simulation models of the macro and clock gate |
| tests/ | model tests, generated cases, the reset simulation and bad-input cases |
| constraints/ | SDC by mode (func, shift) |
| flow/ | the Tcl flow library and the block's setup, floorplan, power grid and clock files |
| scripts/ | project checks and the layout picture generator |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the run table and a record of each run that decided something |
