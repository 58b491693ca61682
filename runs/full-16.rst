Run full-16: pixel framing, shift timing and the new clock rule
===============================================================

Full-16 builds every layer again for the RTL frozen at 5d9c79e (pixel frames
start at s_pix_tuser, assertions off in scan shift), the shift mode with
scan_en free (403bf96), the clock trunk rule of three times the minimum
width and the SRAM clock lead of 15 ps (418d4f5, f20516c). It ran in a new
worktree with build/ linked to an empty folder. ``make gds`` started at
ed0bde6 (13:34). The last repair stopped at its buffer budget (below), so
the worktree moved to f01cba0, which changes only that repair's settings,
and ``make gds`` went on from the last ECO (6_3_fix), the first stage whose
inputs had changed. The last route then stopped on an open clock trunk net
(below), so the worktree moved to 0294ae8, which routes the wide-rule clock
nets again with the freed nets, and ``make gds`` went on from the route of
the last ECO (6_4_fix_route). ``make signoff SIGNOFF_FLAGS=--record`` and
``make handoff`` then ran at 0294ae8. That change made the layout much
worse (below) and is reverted on main (ec849c8).

Sign-off of 0294ae8's database:

.. code-block:: text

   FAIL  slack        31 of 36 items passed, 1117 s
           fail setup/func/SS: -0.030951 ns (at least 0), s_grid_tuser to u_grid_in.grid_count[8]$_SDFFE_PP0P_/D; 2 of 30433 endpoints miss
           fail hold/func/TT: -0.009447 ns (at least 0), u_window_red.solution[538]$_DFF_P_/QN to u_window_red.solution[474]$_DFF_P_/D; 17 of 30433 endpoints miss
           fail hold/func/FF: -0.018764 ns (at least 0), u_window_black.solution[73]$_DFF_P_/QN to u_window_black.solution[9]$_DFF_P_/D; 58 of 30433 endpoints miss
           fail hold/shift/TT: -0.009447 ns (at least 0), the same path; 17 of 45718 endpoints miss
           fail hold/shift/FF: -0.018764 ns (at least 0), the same path; 58 of 45718 endpoints miss
   FAIL  clocks       9 of 10 items passed, 1763 s
           fail port_skew/func/SS/clk: 0.056031 ns (at most 0.05), u_reset_sync.stage2$_DFF_P_/CLK at 0.3877, mean 0.4437; 6 of 381 port registers over
   PASS  drc          3 of 3 items passed, 1542 s
   PASS  crossings    5 of 5 items passed, 180 s
   PASS  gatesim      24 of 24 items passed, 1452 s
   PASS  bench        15 of 15 items passed, 80 s

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2236 s
   FAIL  goals        9 of 14 items passed, 0 s
           fail clock_arrival_clk_func_SS_ns: 0.44372 (at most 0.43)
           fail insertion_from_plan_ps/max: 100.72 (at most 15)
           fail clock_skew_ns: 0.092705 (at most 0.08)
           fail hold_slack_func_FF_ns: -0.018764 (at least 0.01)
           fail setup_slack_func_SS_ns: -0.030951 (at least 0.0001)
   SIGNOFF FAIL barinas_ltm (not signed off): 24 passed; failed: slack, clocks, goals; open: mutants

Clock power is 8.08 mW and power 82.11 mW (estimates, both goals met), IR
drop 1.51%, utilization 53.6%, clock slew 54.2 ps at TT. gatesim ran the
locked bench's 12 runs on both netlists (24 items). The ports bench ran on
the RTL only.

``make handoff`` was started beside ``make signoff`` and stopped at once,
because the final SPEF that it reads did not exist yet
(``FLOW FAIL: no parasitics in build/barinas_ltm/6_final.spef``). No
hand-off view of full-16 was written.

The shift mode times 45,718 endpoints, and its only misses are the
functional hold paths that the functional mode misses as well. The new
scan_en paths and the gated registers' SI paths pass at every corner. The
wider trunk rule cleared drc, where full-15 had 36 markers of M6.W.3 and
M7.W.3. Two own checks fail: clock_skew at SS (skew 92.7 ps, an SRAM 34.4 ps
from its plan, a port register 56.0 ps from the mean) and the slew margin
at FF (4.6% under the limit against 5%). The others pass: floorplan, clock
skew at FF, slew margin at SS and TT, clock cells, stall path (+118.6 ps),
scan shift, reset simulation and sweep time.

Stages
------

.. list-table:: Flow figures of full-16 (setup at SS and hold at FF, functional mode)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold at FF (ps)
     - Notes
   * - 4_cts (estimate)
     - +1.3
     - +9.7
     - 88,097 cells, 52.2%, skew 44.6 ps at SS and 23.1 ps at FF
   * - 5_1_grt (global routes)
     - +9.8
     - +3.8
     - no overflow
   * - 5_2_route (extracted)
     - +8.6
     - -26.5
     - 0 router markers after 7 iterations
   * - 6_2_eco_route
     - +45.3
     - -18.6
     - every signal net routed again, 0 markers
   * - 6_4_fix_route
     - +41.0
     - +4.4
     - 1,870 nets routed again around the kept wires

The last repair first ran at commit ed0bde6 with its 17 ps aim and the 1%
buffer budget of the first pass:

.. code-block:: text

   [INFO RSZ-0046] Found 3405 endpoints with hold violations.
       final |       0 |     967 |            0 |    +0.3% |  10.105 |   0.000 | u_setup.weight_word[45]$_SDFFCE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

From f01cba0 the last repair may add 4% of the instances and keeps what it
inserted if it reaches that budget. It then inserted 3,461 hold buffers
(+1.2% of the area) and reached 17.0 ps on its own estimate. The route of
its 7,676 freed nets stopped in post-processing:

.. code-block:: text

   Error: checkConnectivity break, net clknet_trunk_1
   [ERROR DRT-0206] checkConnectivity error.

clknet_trunk_1 was not among the freed nets. The router moves kept wires
while it routes freed nets around them, and it left this wide-rule net
open. From 0294ae8 the routes of both freed-net stages (6_4_fix_route and
6_6_last_route) took the 17 wide-rule clock nets along: their wires were
removed and routed globally and in detail with the freed nets. The routes
then finished with 0 markers, but the clock nets left M6 and M7. The
setting that keeps clock nets on M6 and M7 (set_routing_layers -clock)
did not hold them in that session:

.. list-table:: Wires of the first clock nets on the final database (um)
   :header-rows: 1

   * - Net
     - Length
     - On M6 and M7
     - On M2 to M5 (segments overlap at vias)
   * - clknet_trunk_1
     - 147.5
     - 72.9
     - 77.6
   * - clknet_root
     - 269.5
     - 135.4
     - 138.9
   * - clknet_h1_0
     - 127.0
     - 4.3
     - 124.7
   * - clknet_h1_1
     - 126.4
     - 64.6
     - 63.2

Each stage that moved the tree moved the hold that the repair before it had
set. The first reroute (6_4_fix_route) took hold at FF from +4.4 ps to
-9.5 ps, the last repair then inserted 3,452 hold buffers to reach 17.0 ps
on its own estimate, and the last route moved the tree again:

.. list-table:: Clock tree at SS (scripts/clock_skew.tcl, extracted)
   :header-rows: 1

   * - Stage
     - Mean insertion (ps)
     - Skew SS, FF (ps)
     - SRAMs from plan (ps)
     - Port registers from the mean (ps)
   * - 5_2_route
     - 375.0
     - 60.8, n/a
     - 12.9
     - -33.8
   * - 6_final
     - 443.7
     - 92.7, 65.4
     - 34.4
     - -56.0

The flow's own report on 6_final reads setup -25.4 ps at SS and hold
-18.8 ps at FF. clock_skew fails at SS on skew, the SRAM offset and the
port registers.

Clock tree against the plan
---------------------------

The plan written for this run before its tree existed (doc/spec.rst,
Floorplan and clocking) gives 343.0 ps at SS, from full-15's routed tree
less 11 to 24 ps for the wider trunk and H-tree wires. The routed stage
reads 375.0 ps, 18.5 ps above full-15's 356.5 ps, not below it.

.. list-table:: Mean arrival at each level's output, routed stage at SS, midpoint of early and late (ps)
   :header-rows: 1

   * - Level
     - Full-15 (double width)
     - Full-16 (three times the width)
   * - port driver, at the first trunk buffer's input
     - 3.9
     - 4.0
   * - trunk 0, trunk 1
     - 26.8, 67.7
     - 27.1, 67.4
   * - root, level 1, level 2, level 3
     - 119.1, 174.4, 211.4, 243.0
     - 137.2, 193.7, 229.3, 260.1
   * - tap, branch
     - 285.0, 315.5
     - 302.6, 333.8
   * - register mean (scripts/clock_skew.tcl)
     - 356.5
     - 375.0

The whole gain sits in one wire. The second trunk stretch (clknet_trunk_1,
115 um from clkbuf_trunk_1 to clkbuf_root) takes 27.4 ps, against 11.2 ps
for the first stretch of the same length. It runs along the same line as
the root's west branch (clknet_root, from the root at x = 232 um to
clkbuf_h1_0 at x = 117 um), and both nets carry the wide rule. The router
moved the trunk 12 um north, and its wire is 145.6 um long, with 11.9 um
on M4, 22 vias from M4 to M5 and 10 from M6 to M7 where it stepped around
other wires. The first stretch is 114.8 um, almost all on M6. The wider
rule saved nothing elsewhere either: the root's two branches take 16.8 and
21.4 ps against 18.4 ps at double width, so the plan's wire term, scaled
from the Elmore figures, was wrong in sign as well as size.

For the next tree, the trunk should reach the root on a line of its own,
away from the H-tree's first level, and the plan's wire term should come
from the routed wires of this run rather than from a scaled estimate.
This was the second attempt at the plan's 15 ps. The next plan counts only
if it is written before the next build.

Not run or not checked
----------------------

- The hand-off views and their port tables (see above), so
  doc/integration.rst still carries full-15's tables.
- A last route with only the open trunk net rerouted (the narrow fix of the
  DRT-0206 stop) has not been written or run.
