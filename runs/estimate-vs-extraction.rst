Estimated against extracted parasitics on full-7
================================================

The repair stages of the flow time barinas_ltm on estimated wires. Placement
and the tree stage use ``estimate_parasitics -placement``, and the global-route
stage and the ECO's last repair use ``estimate_parasitics -global_routing``.
Sign-off reads extracted wires. Full-7 closed its last repair at +21.0 ps while
extraction read -49.3 ps, so this record measures how far each estimate is from
extraction on one database and derives the settings that bring them together.

The database is full-7's 5_2_route.odb, the detailed route before the timing
ECO, with 5_2_route.spef extracted from it. Cells, places and routes are the
same for all three sources, so every difference comes from the parasitics.
Timing is the slow corner (SS) in the functional mode with scan_en held at 0.

How it was measured
-------------------

``scripts/parasitic_compare.tcl`` loads the stage as the flow does
(``load_stage``, so the wire values are those of ``set_parasitics`` in
flow/lib/common.tcl) and then times the block three times:

- extraction: ``read_spef -corner slow 5_2_route.spef``. The flow reads this
  one file into both the slow and the fast corner, because the platform's
  OpenRCX rules hold a single corner. Only the slow corner is read here.
- placement: ``estimate_parasitics -placement``, the platform's signal values
  (0.0323 kohm/um, 0.1733 fF/um) on a Steiner tree of every net.
- global route: ``estimate_parasitics -global_routing`` on the guides that
  the global-route stage wrote into the database, which detailed routing keeps
  (109,121 nets). ``read_guides 5_1_grt.guide`` was tried too, and the tool
  refuses it for estimates (GRT-0008), so it is not used.

The 300 worst setup endpoints under extraction are compared by worst slack,
latest arrival and capture clock arrival. The nets are every net on those 300
paths (1,517) and the 500 longest signal nets by routed length (15 of them on
both lists), 2,002 in all. For each net the script compares capacitance and
resistance, summed from the SPEF that each source writes, and the largest
driver-to-load wire delay from the timing graph. The routed length per layer
comes from the database wires and the global-route length from
``report_wire_length``.

Run it from the repository root with the flow's environment and FLOW_BUILD
pointing at a folder that holds 5_2_route.odb and 5_2_route.spef. It took 6
minutes on 3 threads (``PARASITIC_THREADS=3``). The tables go to
reports/parasitics in that folder.

.. code-block:: text

   openroad -exit -no_init -threads 3 scripts/parasitic_compare.tcl

Results
-------

Slack at the 300 worst endpoints, as the estimate's slack minus the extracted
slack (positive means the estimate is kind):

.. list-table::
   :header-rows: 1

   * - Source
     - WNS (ps)
     - TNS (ps)
     - min
     - p10
     - p50
     - p90
     - max
   * - extraction
     - -39.1
     - -415.7
     - 0
     - 0
     - 0
     - 0
     - 0
   * - placement estimate
     - -21.6
     - -130.2
     - -59.8
     - +11.2
     - +40.1
     - +53.4
     - +184.1
   * - global-route estimate
     - +14.5
     - 0
     - -23.5
     - -5.2
     - +25.7
     - +94.1
     - +189.8

The worst endpoint is g_lane[1].u_lane.rhs_w[4] behind the lane_half broadcast
of the sequencer, with two long buffer chains across the die:

.. list-table::
   :header-rows: 1

   * - Source
     - Launch clock (ps)
     - Data path (ps)
     - Capture clock (ps)
     - Slack (ps)
   * - extraction
     - 546.9
     - 905.2
     - 525.9
     - -39.1
   * - placement estimate
     - 508.0
     - 908.7
     - 505.3
     - -21.6
   * - global-route estimate
     - 482.7
     - 730.8
     - 470.1
     - +150.7

The last stage of that path shows the typical gap, an AOI21x1 behind a
198 um net of 14 loads:

.. code-block:: text

   extraction:    1   21.7  256.1  189.5 1433.5 ^ _097194_/Y (AOI21x1_ASAP7_75t_SL)
   global route:  1   16.3  182.1  129.4 1202.5 ^ _097194_/Y (AOI21x1_ASAP7_75t_SL)

Per net, as the ratio of estimate to extraction (median / 90th percentile):

.. list-table::
   :header-rows: 1

   * - Source, nets
     - Capacitance
     - Resistance
     - Wire delay
   * - placement, 500 long
     - 0.76 / 0.88
     - 0.83 / 1.36
     - 0.66 / 1.28
   * - placement, 1,517 on paths
     - 0.88 / 1.25
     - 0.58 / 1.06
     - 0.72 / 1.31
   * - global route, 500 long
     - 0.83 / 0.96
     - 0.96 / 1.08
     - 0.81 / 0.99
   * - global route, 1,517 on paths
     - 1.01 / 2.13
     - 1.28 / 2.02
     - 0.85 / 1.21

Cause
-----

Capacitance per micron is the main cause, and it is the same for both
estimates. On the routed wires of the long nets, extraction gives
0.2021 fF/um, while the flow's layer values on the same wires and layers give
0.1740 fF/um, so the platform's values are 16% low for this block (18% on the
path nets). The platform's values are a fit to other designs. This block is
routed at 57% utilization, and its extraction counts every coupling capacitance
to ground.

Length adds to the placement estimate only. The global-route estimate's
capacitance comes out at the routed length, but the Steiner trees of the
placement estimate are 11% to 13% shorter than the routes:

.. list-table::
   :header-rows: 1

   * - Nets
     - Steiner (um)
     - Global route (um)
     - Routed (um)
     - Routed / Steiner
     - Extracted fF/um
     - Flow layer fF/um
   * - 500 long
     - 98,007
     - 122,917
     - 110,513
     - 1.128
     - 0.2021
     - 0.1740
   * - 1,517 on paths
     - 18,863
     - 23,841
     - 20,705
     - 1.098
     - 0.2034
     - 0.1719

Resistance is close for the global-route estimate (sums within 4% on the long
nets). Its M2 and M3 values (46 and 36 ohm/um) are above the rules' 30 and
31 ohm/um, and they make up for a global route with half as many vias as the
detailed route. After the rules' metal resistance is taken off, extraction
leaves 15.9 ohm for each routed via, near the 17.2 and 11.8 ohm of the flow's
via values. The placement estimate puts 32.3 ohm/um on every net. That is too
much for the repair's long two-pin wires, which run on M6 and M7 at 12 to
13 ohm/um (_026997_, 147 um: 4,769 ohm estimated, 1,986 ohm extracted), and
too little for trees of many loads, with their vias and low layers. On the
worst path these two errors cancel, so the placement estimate reads its data
path within 4 ps.

The clock tree is read short by both estimates, by 22.6 ps (placement, M5
values on every clock net) and 49.8 ps (global route) at the median capture
register, for the same low capacitance.

Correction
----------

The script tries candidate values and reports each against extraction at
the same 300 endpoints:

.. list-table::
   :header-rows: 1

   * - Candidate
     - WNS (ps)
     - TNS (ps)
     - min
     - p50
     - p90
     - max
     - mean size
   * - placement, 0.0323 kohm/um, 0.2028 fF/um
     - -109.9
     - -1,804
     - -112.1
     - +5.5
     - +28.0
     - +143.7
     - 19.1
   * - placement, 0.0259 kohm/um, 0.2028 fF/um
     - -33.1
     - -266.3
     - -46.6
     - +21.3
     - +45.6
     - +177.9
     - 23.5
   * - placement, 0.0194 kohm/um, 0.2028 fF/um
     - +7.1
     - 0
     - -13.0
     - +29.1
     - +97.4
     - +212.6
     - 37.4
   * - global route, layer capacitance x1.16
     - -25.8
     - -118.7
     - -43.3
     - -2.0
     - +61.5
     - +126.3
     - 22.9
   * - global route, layer capacitance x1.19
     - -33.3
     - -273.1
     - -53.2
     - -9.2
     - +52.9
     - +114.4
     - 23.5

The placement values are 0.1733 x 1.17 = 0.2028 fF/um, which is the extracted
capacitance per routed micron of the long nets over the signal value. Per
routed and not per Steiner micron is used because the critical long wires are
two-pin nets routed within 2% of their Steiner length. The global-route factor
1.16 is the extracted over the flow's layer capacitance on the same wires, and
1.19 is the extracted over the global-route estimate's own sums.

A first fit scaled both placement values by the long nets' sums
(0.0383 kohm/um, 0.2279 fF/um). It read WNS -280.2 ps and TNS -23,530 ps, so
resistance is left as it is.

The recommended change has three parts:

1. Layer capacitance x1.16 for the global-route estimate, resistance
   unchanged. This is used by the global-route stage and by the ECO's repair
   on its new global routes. The median error at the 300 endpoints moves from +25.7 to
   -2.0 ps, the 90th percentile from +94.1 to +61.5 ps and the capture clock
   error from -49.8 to -18.8 ps. The lines go after
   ``set_wire_rc -clock -layer $::clock_wire_layer``, so that the placement
   clock estimate stays as measured.
2. Signal capacitance 0.2028 fF/um for the placement estimate, resistance
   unchanged. This is used by placement, the tree stage and the ECO's repair
   on extracted parasitics, which estimates the nets it changes from
   placement. The median error moves from
   +40.1 to +5.5 ps and the 90th percentile from +53.4 to +28.0 ps. Note that
   the broadcast paths read up to 112 ps pessimistic, which sends repair to
   the paths that fail at sign-off and costs area there.
3. Setup margins from the 90th percentile that remains: 30 ps for placement
   and the tree stage, and 60 ps (``route_setup_margin``, now 40 ps) for the
   global-route stage and the ECO's repair on new routes. The ECO's repair on
   extracted parasitics shares ``setup_slack_margin`` with placement and must
   keep 0, so placement and the tree stage need a setting of their own.

No margin covers the lane_half broadcast itself. Its endpoints stay 114 to
126 ps kind under the corrected global-route estimate, so that path needs
the RTL change in full-7.rst.

The last ECO against its final extraction (full-12)
---------------------------------------------------

The last ECO (6_3_fix) repairs on 6_2_eco_route's SPEF, and the nets that it
changes are read from the placement estimate. A session that loads 6_3_fix
that way gives the repair's own worst hold, +10.01 ps at FF on
u_window_red.load_solution[48]/SI, so it stands for the repair's view. Against
6_final.spef, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair's view
     - Final extraction
   * - worst hold
     - +10.0 ps
     - +3.1 ps
   * - the 20 worst final hold paths
     - +19.1 to +24.9 ps
     - +3.1 to +8.9 ps
   * - their data arrival, change
     -
     - -0.4 to +0.1 ps
   * - wire delay to clkbuf_regs_0_clk/A and clkbuf_0_clk/A
     - 0 and 0 ps
     - 32.5 and 43.3 ps
   * - slew at those two tree roots
     - 5 ps
     - 109 and 130 ps
   * - worst slew, SS and FF
     - 312.1 and 317.8 ps
     - 311.7 and 317.9 ps
   * - slew of the 300 worst pins, change
     -
     - -4.5 to +6.6 ps

The two new clock input nets (clknet_in_clk_122136 and clknet_in_clk_222135,
90 and 121 um, mostly M6) are read as ideal wires by the repair, and their
route gives the gate-copy root 11 ps more wire delay than the register root,
and a slower edge. Every path launched in the register subtree and captured
in the gate-copy subtree loses about 16 ps of hold after 4 ps of added
reconvergence credit. None of the 73 data nets on the 20 worst paths was
freed, and none changed capacitance by more than 0.2 fF. The worst slew pins
sit on kept nets, so the route moved them by under 1 ps.

What was not measured
---------------------

- The corrections were not run through the flow. Whether placement and the
  tree stage converge with 0.2028 fF/um and a 30 ps margin, and what they cost
  in area, is open (utilization is already 57.1% routed against 53%).
- Hold and the fast corner were compared only for the last ECO on full-12
  (above), and only at its 20 worst hold paths and 300 worst slew pins.
- The placement clock estimate with scaled layer values was not tried, since
  the change keeps it as it is.
- Only full-7's database was measured, before its ECO. The estimate left 888
  drivers without global-route parasitics, none of them among the 2,002
  nets, and their effect was not examined.
- Coupling is counted fully to ground, as the flow reads the SPEF.
  The size of the coupling share was not separated out.
