Full pass 3: the frozen RTL routed, through GDS and a whole sign-off run
========================================================================

Full-3 takes the frozen RTL (088dae6) from full-2's clock tree (build
stages 1 to 4 unchanged, reused by their keys) through global and detailed
routing, the final stage, the GDS and `make signoff`, with the flow of
commit faeb468 (its flow files are unchanged through c913d55, where
`make signoff` ran). The final stage ran without its timing ECO
(FLOW_NO_ECO=1), so that the sign-off run reads the routed database as it
stands; the ECO was tried beside it (below).

Global routing
--------------

The stage ran twice on the same tree database.

.. list-table::
   :header-rows: 1

   * - Global route
     - Time
     - Setup WNS / TNS (ps)
     - Hold WNS (ps), endpoints
     - Detoured clock nets
     - Usage, overflow
   * - stock (flow f7bb9a9)
     - 54 min (pin access 12 min on 8 threads, routing 27 min, repair 14 min)
     - -75.1 / -785
     - -139.3, 1,853
     - 5
     - 37.8%, none
   * - resistance-aware (run grt-b1, kept)
     - 72 min (pin access 23 min on 4 threads, routing 36 min, repair 10 min)
     - +0.1 / 0
     - -36.1, 1,201
     - 0
     - 37.0%, none

Slack is read with global-route parasitics after the stage's repair (setup at
SS, hold at FF, scan_en released as in the flow's constraints, so scan
paths count). A detoured clock net is one whose global route runs over three
times its pins' half perimeter and at least 30 um (`make clock-detours`,
scripts/clock_detours.tcl).

With the stock router, five clock nets whose pins lie on both sides of an
SRAM went around it at 3 to 10 times their span. The worst,
clknet_4_0_0_clk_regs (15 loads, 88 um span, 346 um of route), drove its
level-4 buffer west of u_mem_red_sol and all of its loads east of it; the
leaf behind it arrived 215 ps late at FF, and the registers on it (the
gradient table and the pixel input buffer among them) made most of the 1,853
hold misses. Routed resistance-aware, clock nets are routed as
resistance-critical, none detours, setup closes and hold falls to -36.1 ps,
almost all of it on scan inputs (1,201 endpoints; the worst starts at
u_config.gradient_table and u_grid_in.entry). The resistance-aware run was
made outside make with the same script and inputs, and its database is the
stage's result in the build (commit 66d713b makes it the stage's setting);
`make grt` at faeb468 rebuilds it in about 72 minutes.

The router's final report:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2        920235   334615      36.36%      0 / 0 / 0
   M3       1234645   614956      49.81%      0 / 0 / 0
   M4        958865   308957      32.22%      0 / 0 / 0
   M5        987841   378720      38.34%      0 / 0 / 0
   M6        700006   235115      33.59%      0 / 0 / 0
   M7        745040   178700      23.99%      0 / 0 / 0
   Total    5546632  2051063      36.98%      0 / 0 / 0
   Total wirelength: 1412163 um

Congestion map
--------------

.. image:: full-3-congestion.png

`make congestion-map` (scripts/congestion_map.tcl and
scripts/congestion_png.py) counts, for each 0.57 um routing tile, the nets
whose route guides cross it on each layer, against the tile's tracks after the
0.25 layer adjustment, with M2 to M4 taken away over the SRAMs. White is
empty, blue 50%, yellow 90%, red 100% and over. It averages 34% horizontal
and 38% vertical, near the router's 37%, but it reads high where pins crowd:
6,460 tiles over 100% vertically where the router reports no overflowed edge,
since a guide marks the tiles a net may use, not the tracks it takes. Read it
for where demand gathers: the centre third of the die (x = 130 to 250 um),
where the lanes, windows and sequencer sit between the solver macros, and the
corners of the macros' pin edges (the worst tile, (251.4, 48.5) um, is the
south-west corner of u_mem_red_sol). The space over the macros stays lightly
used.

Detailed routing, final stage and GDS
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - detailed routing (11 threads)
     - 134 min
     - 13 iterations, 54,473 markers after the first, 0 after the last; peak 19.7 GB
   * - final stage, no ECO
     - 1 min
     - fill with the LVT and SLVT fillers; 108,016 cells, 56.7%, 0.8% SLVT
   * - GDS
     - 5 min
     - klayout def2stream; fakeram_256x64 stays a black box

.. image:: full-3-route.png

The picture (scripts/layout_png.py on 6_final.def) draws the macros dark
red, the M9 straps green and the routed wires of the 4,200 clock nets black;
the standard cells, which earlier pictures drew blue, do not show in this
one.

Sign-off
--------

`FLOW_NO_ECO=1 make signoff` at commit c913d55 ran the whole sign-off run on
11 cores (46 minutes) and the own checks beside it. The verdict:

.. code-block:: text

   SIGNOFF FAIL barinas_ltm (not signed off): 13 passed; failed: rtl, placement, macros,
   grid, routing, antenna, power, drc, lvs, corners, parasitics, rebuilt; open: mutants,
   ir, slack, clocks, electrical, record; not applicable: frozen, levels, faults

Every check in the failed list failed only its pending item: each passed,
and its signoff/pending row, written before the layout existed, was stale.
Those rows are gone now. The figures:

.. code-block:: text

   setup/func/SS   -35.2 ps, 33 of 30,294 endpoints (u_sequencer.phase[2] to rhs_memory[1])
   hold/func/FF    -48.0 ps, 1,236 endpoints (scan inputs, u_grid_in.entry[111] to
                   u_setup.u_node_row.taps[183]/SI); output_hold m_gain_tdata[29] -0.9 ps
   clocks          port registers up to 74.9 ps from the mean (limit 50); clock slew 91 ps at TT
   electrical      257 pins over the 320 ps slew limit, 3 drivers over capacitance
   ir              VDD 3.99%, VSS 3.83% (limit 2%), 27.9 mV, at the 55 bump points
   power           93.9 mW (macros 46.4, clock 19.1, leakage 1.5)
   routing         0 router markers; 1,202,680 um of wire, 1,477,421 vias
   drc             0 (94 of 470 windows; 72,973 markers in 17 rules that stock blocks break too)
   lvs             pass (metal and vias traced to the cells' pins; no device extraction for asap7)
   gatesim, equiv, rtl, crossings, structure, sdc, constrained, exceptions, coverage, bench: pass
   mutants         24 of 30 (2 more proved equivalent); record: no runs/signoff.csv row

The flow's own report of the same database, with scan_en released and its
own extraction, read setup +105.2 ps and hold -20.9 ps; sign-off's setup is
35 ps worse on the sequencer's phase decode into its rhs_memory enables.

Own checks (scripts/own_checks.sh on 6_final, beside the sign-off run):

.. code-block:: text

   floorplan     FAIL utilization 56.7% (53% +/- 2); keep-outs, pin sides, SRAMs, scan chains ok
   clock_skew    PASS 62.6 ps at SS, 33.1 ps at FF; port registers within 25.1 ps of the mean
   stall_slack   PASS +398.5 ps over 2,373 endpoints (extracted)
   scan_shift    PASS 12 chains of 1,200 to 1,201 flops shifted on the final netlist
   reset_xcheck  PASS 0 errors in 20,084 cycles
   sweep_time    PASS 600 cycles a level-0 sweep

The skew script and sign-off disagree on port registers (25.1 ps against
74.9 ps): the script measures the 363 registers on port paths against the
mean of all flops, sign-off 376 port registers against its own mean. The
sign-off figure stands.

The ECO trial
-------------

The timing ECO stage (flow/lib/final.tcl without FLOW_NO_ECO) was set to run
on a copy of the routed database beside the sign-off run and was stopped
before it started: the cores went to the sign-off run. It has still never
run.

What to fix first
-----------------

1. Run the timing ECO on the routed database: hold on scan inputs (1,236
   endpoints, -48 ps), the 33 setup endpoints, the slew and capacitance
   misses, the one output hold.
2. Take branch rtl-local-loads (full-4) through routing: its global route
   ends at hold -4.1 ps against -36.1 ps here, and its synthesis keeps state
   machines as written.
3. IR drop: 3.99% at 55 bump points; more feed points on the M9 straps or a
   denser M8/M9 mesh around x = 300 um, where the drop peaks.
4. Port register skew (74.9 ps against 50): balance the port registers' leaves
   towards the mean, as the leaf balancing does for the rest.
5. Utilization 56.7%: fewer hold buffers at the tree stage.
6. Run the whole sign-off once more with --record, so that runs/signoff.csv
   holds the figures.
