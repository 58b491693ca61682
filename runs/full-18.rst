Run full-18: the clock rule's spacing for the freed-net routes
===============================================================

Full-18 builds the layout of the RTL frozen at 5d9c79e again, with the
spacing of the clock_trunk rule raised from 0.072 to 0.104 um on M6 and M7
(daba62d). It ran in a new worktree at daba62d with build/ linked to an
empty folder, into which the synthesized netlist of full-17 was copied.
Synthesis was not run again, since its inputs are unchanged (the stage key
matched). ``make gds`` ran at daba62d. The worktree then moved to 43d7151,
which removes full-17's routing rows from the pending list and changes no
input of any stage (every stage key matched), and ``make signoff
SIGNOFF_FLAGS=--record`` ran there, with ``make handoff`` beside it on the
same database. A first sign-off started at daba62d, with the old rows, was
stopped after three minutes.

Which route placed the markers
------------------------------

Full-17's sign-off found 95 M6 and 24 M7 pairs of a signal wire 0.064 um
from a wire of the clock_trunk rule (0.096 um wide), where the LEF asks
0.072 um. A script outside the repository read every M6 and M7 wire of
full-17's stage databases and counted the signal wires within 0.072 um of a
wire of a net with a non-default rule, alongside it:

.. list-table:: Signal wires within 0.072 um of a wide clock wire, full-17's stages
   :header-rows: 1

   * - Stage
     - Route
     - Pairs
   * - 5_2_route
     - whole route
     - 0
   * - 6_2_eco_route
     - whole route of every signal net
     - 0
   * - 6_4_fix_route
     - freed nets around kept wires
     - 59 (51 M6, 8 M7), all at 0.064 um
   * - 6_6_last_route
     - freed nets around kept wires
     - 106 (88 M6, 18 M7), all at 0.064 um
   * - 6_final
     - none
     - 106

So only the routes of freed nets around kept wires (flow/lib/route_freed.tcl)
place them, and report no marker. A signal wire on the second track beside
the wide wire, and none on the first, is what a router sees if it measures
the rule's 0.072 um from a minimum-width wire (0.032 um) on the wide wire's
centre line: the first track is then 0.032 um away and the second 0.096 um.
The rule's spacing is now 0.104 um, the LEF's 0.072 um plus the wide wire's
extra half-width of 0.032 um (flow/barinas_ltm/clock.tcl). Seen so, the
second track is 0.096 um away and stays free, and the third is 0.160 um
away. A whole route measures from the wide wire, and there both 0.072 and
0.104 um block the second track (0.064 um) and free the third (0.128 um).

Trial on full-17's 6_3_fix, outside the flow: the rule's spacing was set to
0.104 um in the loaded database and the freed-net route of the flow ran
(1,443 nets, 8 threads). The result had no signal wire within 0.072 um of a
wide clock wire, against 59 in full-17's own 6_4_fix_route. The router
ended with 22 markers of its own (10 spacing, between clock nets near the
H-tree's buffers, and 12 rect-only, on clock_trunk wires), because the kept
clock wires had been routed at 0.072 um and the raised rule made their
junctions too close. In full-18 every route uses 0.104 um from the start.

Tree and plan
-------------

The tree is full-17's (the same buffers, sizes and places, since the tree
stage is unchanged but for the rule's spacing), and so is the plan of
391.5 ps at SS. At the routed stage (scripts/clock_skew.tcl on 5_2_route,
outside the flow) the register mean read 392.9 ps and the skew 66.5 ps,
against 388.4 and 60.0 ps on full-17:

.. list-table:: Arrival at each trunk level's output, routed stage at SS, midpoint of early and late (ps)
   :header-rows: 1

   * - Level
     - Full-17
     - Full-18
   * - trunk 0, at the pin
     - 27.4
     - 27.4
   * - trunk 1
     - 75.5
     - 75.6
   * - trunk 2, above the root
     - 120.9
     - 121.7
   * - root
     - 149.5
     - 150.1
   * - tap, branch (means)
     - 315.6, 346.8
     - 320.0, 351.4
   * - register mean
     - 388.4
     - 392.9

The H-tree below the root came about 4.5 ps slower; the wires between its
levels were not measured one by one.

Stages
------

.. list-table:: Flow figures of full-18 (setup at SS and hold at FF, functional mode)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold at FF (ps)
     - Notes
   * - 4_cts (estimate)
     - +2.1
     - +9.4
     - 88,171 cells, 52.2%
   * - 5_1_grt (global routes)
     - +40.4
     - +0.4
     - no overflow
   * - 5_2_route (extracted)
     - -6.0
     - -17.7
     - 0 router markers, 0 signal wires within 0.072 um of a wide clock wire
   * - 6_2_eco_route
     - +34.7
     - +0.9
     - 1,203 cells added or resized by the timing ECO, every signal net routed again, 1 router marker (VSS and clknet_h1_0 on M6)
   * - 6_4_fix_route
     - +33.5
     - +5.5
     - 100 hold buffers to 10.0 ps, 1,453 nets routed again, 0 markers, 0 signal wires within 0.072 um of a wide clock wire (59 on full-17)
   * - 6_6_last_route
     - n/a
     - n/a
     - 3,208 hold buffers to 17.0 ps (+1.1%), 7,203 nets routed again, 0 markers, 0 signal wires within 0.072 um of a wide clock wire (106 on full-17)
   * - 6_final
     - +37.0
     - +13.3
     - 93,316 cells, 53.3%, SLVT 1.0%

The last route moved hold at FF from the repair's 17.0 ps to 13.3 ps.

Sign-off
--------

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2120 s
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  slack        36 of 36 items passed, 979 s
   PASS  clocks       10 of 10 items passed, 1664 s
   PASS  goals        14 of 14 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1551 s
   SIGNOFF OPEN barinas_ltm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes: lock, size, design, structure, bench (15 of 15),
placement, coverage, crossings, equiv, grid, macros, lvs, electrical,
parasitics, corners, power, gatesim (24 of 24), ir, exceptions,
constrained, sdc and rtl. Mutants stays open on its 'tool:' row, with the
same draw and the same five survivors (25 of 30, control 18 of 20). The
ports bench's three runs (reset_frame, reset_wait, scan_idle) passed on the
RTL as the mutant check's control runs, each with a latency of at most 14
cycles. All eleven own checks pass. The figures of --record are in
runs/signoff.csv.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Full-17
     - Full-18
   * - setup at SS (ps)
     - +33.2
     - +37.0
   * - hold at FF, TT, SS (ps)
     - +14.0, +23.2, +26.5
     - +13.3, +23.0, +30.7
   * - mean insertion at SS, TT, FF (ps)
     - 386.4, 299.6, 250.2
     - 378.9, 292.9, 244.0
   * - insertion against the plan of 391.5 ps (ps)
     - -5.1
     - -12.6
   * - skew at SS, FF (ps)
     - 73.7, 49.6
     - 61.4, 38.6
   * - port registers from the mean at SS, FF (ps)
     - -39.9, -23.9
     - -34.3, -19.1
   * - SRAM arrival at SS (ps)
     - 353.8 to 375.4
     - 352.6 to 368.2
   * - slew margin at SS, TT, FF
     - 11.6%, 13.5%, 11.7%
     - 9.9%, 10.4%, 8.5%
   * - clock slew at TT (ps)
     - 54.7
     - 53.6
   * - clock power, power (mW)
     - 8.04, 81.80
     - 8.04, 81.79
   * - IR drop
     - 1.51%
     - 1.51%
   * - cells, utilization, SLVT
     - 93,170, 53.3%, 1.1%
     - 93,316, 53.3%, 1.0%
   * - hold buffers
     - 6,165
     - 6,307
   * - stall path (ps)
     - +93.5
     - +201.0
   * - routing markers
     - 119
     - 0

The insertion came 12.6 ps under the plan, against 5.1 ps on full-17, with
the same tree: the routed stage read 392.9 ps and sign-off 378.9 ps, where
full-17 read 388.4 and 386.4 ps. What moved the mean between the routed
stage and sign-off was not traced. The goal allows 15 ps.

Hand-off
--------

A first ``make handoff``, started beside the sign-off in the same build
folder, stopped in its constraint writer with "no parasitics in
6_final.spef": the own checks extract 6_final.spef again for each check
and delete it first, and the views that it had written read the file while
that happened, so they were discarded. The views were then written with
``make handoff-views HANDOFF_BUILD=<copy>`` from a copy of 6_final.odb,
.def, .gds and .v, whose 6_final.spef flow/lib/extract.tcl wrote in a
session of its own. That run passed with all 19 views.

- Mean register arrival behind the clk pin: 374.7, 289.8 and 241.6 ps at
  SS, TT and FF, 73.5, 54.1 and 42.7 ps earlier than release 1.2's.
- Context check: the model agrees with the flat block within 5.0, 3.2 and
  2.1 ps at SS, TT and FF, each on s_grid_tdata.
- The abstract equals full-17's byte for byte.
- Without the SoC's rebalance, m_gain_tdata[26] has -17.2 ps of hold margin
  at FF, -12.1 ps at TT and -5.7 ps at SS; with it, 25.5 ps at FF
  (doc/integration.rst).

Not run or not checked
----------------------

- The DRT-0206 retry inside a full run: the stop did not recur.
- The wires between the H-tree's levels, one by one, after the rule's
  change; only the level arrivals above were read.
- CI (22 of 22 steps, 1,891 s) ran on a fresh clone of daba62d; the
  commits after it change only the pending list, the documents and the run
  record.
