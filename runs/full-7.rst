Full pass 7: repair on the ECO's new global routes
==================================================

Full-7 is full-6 with one change to the timing ECO (1b77bb0). After the ECO
routes the block globally again, it now runs the global-route stage's
design repair and setup repair on the new routes, with that stage's 40 ps
margin, and legalizes. Stages 1 to 5 are full-6's, reused by their keys in a
build folder of their own, and `make signoff SIGNOFF_FLAGS=--record` ran at
1b77bb0 from the ECO on.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - full-6 (0449323)
     - full-7 (1b77bb0)
   * - ECO repair, extracted
     - setup -39.1 to -22.5 ps, hold -11.4 to +5.0 ps; 246 cells, 494 nets
     - the same
   * - repair on the new global routes
     - none
     - 33 slew buffers in 22 nets; setup to +21.0 ps (241 cells resized, 234 of them to SLVT, 10 buffers)
   * - ECO stage time
     - 19 min
     - 22 min
   * - ECO detailed route (14 threads)
     - 44 min, 0 markers, 1,142,230 um
     - 45 min, 0 markers, 1,141,718 um
   * - extracted at the final stage
     - setup -62.1 ps (TNS -460), hold -5.4 ps
     - setup -49.3 ps (TNS -317), hold -3.1 ps; 109,536 cells, 57.1%

The setup repair on the new routes stopped at +21.0 ps against its 40 ps
margin, with every path at +21.0 ps or more in its own timing. Extraction reads the
worst one at -49.3 ps, so the estimate was at least 70 ps kind to it. That
path is the same as on full-6: from u_setup.level[0] at the west end to the stall
registers of the lanes, through ten gates and nine buffers, among them two
wire buffers across the die.

Sign-off
--------

`make signoff SIGNOFF_FLAGS=--record` at 1b77bb0, 27 minutes on 11 cores:

.. code-block:: text

   SIGNOFF OPEN barinas_ltm (not signed off): 25 passed; open: mutants, slack, electrical
   fail setup/func/SS: -0.049275 ns (at least 0), u_setup.level[0]$_SDFFE_PP0P_/QN to g_lane[1].u_lane.stall$_DFF_P_/D; 15 of 30298 endpoints miss, by 0.3172 ns in all
   fail hold/func/FF: -0.003139 ns (at least 0), u_curve.near_sum_4[16]$_DFF_P_/QN to u_config.breakpoint[99]$_SDFFCE_PP0P_/SI; 25 of 30298 endpoints miss
   fail slew/func/SS: 189 pins over; worst _112145_/A1 0.4308 ns (at most 0.32)
   fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Every failure is on its pending row, so the verdict is OPEN. The rtl check
passes, and capacitance passes (3 drivers over on full-6). IR drop is 1.75%
(12.2 mV), clock slew 38.6 ps, port registers 44.4 ps from the mean, and
power 96.6 mW.

.. list-table::
   :header-rows: 1

   * - Own check
     - full-6
     - full-7
   * - utilization
     - FAIL, 57.1%
     - FAIL, 57.1%
   * - skew, SS
     - PASS, 78.1 ps
     - FAIL, 80.3 ps (466.9 to 547.2 ps); port registers 44.4 ps
   * - skew, FF
     - PASS, 45.5 ps
     - PASS, 45.7 ps
   * - stall slack, SS
     - FAIL, -37.9 ps
     - PASS, +83.9 ps over 969 endpoints
   * - scan shift, reset, sweep time
     - PASS
     - PASS

`make handoff` wrote the hand-off views of this database.

What to fix first
-----------------

1. The path from the setup unit's level register into the stall registers
   misses by 49 ps after every repair the flow has. It needs fewer levels or
   a register on the way, which is an RTL change with this report as its
   reason.
2. The ECO's repairs are judged on estimates: the extracted repair's nets
   are routed again along a new global route, and the last repair reads
   global-route parasitics, at least 70 ps kind to the worst path here. Keeping the
   old routes of untouched nets needs an ECO router that passes the
   DRT-1231 stops.
3. Utilization and skew: see full-6.rst for the tree stage's area. Skew at
   SS is 0.3 ps over its limit after the ECO's resizing.
