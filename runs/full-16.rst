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
``make handoff`` follow at 0294ae8.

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
6_6_last_route) take the 17 wide-rule clock nets along: their wires are
removed and routed globally and in detail with the freed nets.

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

Sign-off, the hand-off and the own checks of full-16 had not finished
when this record was written.
