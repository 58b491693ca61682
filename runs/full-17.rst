Run full-17: the clock trunk on a line of its own
=================================================

Full-17 builds the layout of the RTL frozen at 5d9c79e again, with the
clock trunk moved off the H-tree's middle line and the third attempt at the
insertion plan (a9b8581). It ran in a new worktree at a9b8581 with build/
linked to an empty folder, into which the synthesized netlist of full-16
was copied. Synthesis was not run again, since its inputs are unchanged
(the stage key matched), and floorplan and placement ran again because the
netlist's path in their keys differs. ``make gds``, then ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff`` ran one after the other.

Trunk
-----

On full-16 the trunk's second stretch (clknet_trunk_1) ran on the middle
line with the root's west branch, and the router detoured it by 30 um with
hops to M4 (27.4 ps against 11.2 ps for the first stretch). The trunk now
runs 12 um north of the middle line: the first buffer stands at the clk pin,
the second halfway along, and a third directly above the root, from which a
12 um drop reaches the root (flow/lib/cts.tcl). The global routes of
clknet_trunk_1 lie between y = 58.1 and 63.8 um on M6 and M7, clear of
clknet_root (y = 44.5 to 58.7 um).

.. code-block:: text

   clock: trunk of 232.2 um in 2 stretches and a drop of 12.0 um (BUFx16f_ASAP7_75t_L), root at (232.2, 46.4)
   clock: 18 trunk and H-tree nets with the rule clock_trunk (M6 0.096 M7 0.096 wide, M6 0.072 M7 0.072 apart)

Plan
----

The plan (doc/spec.rst) was written and committed before the tree was
built: 391.5 ps at SS, from full-16's routed tree with the trunk's terms
changed. Sign-off reads 386.4 ps, 5.1 ps under it, inside the goal's 15 ps.
The routed stage (scripts/clock_skew.tcl) read 388.4 ps against the plan's
387.5 ps for that stage.

.. list-table:: Arrival at each trunk level's output, routed stage at SS, midpoint of early and late (ps)
   :header-rows: 1

   * - Level
     - Full-16
     - Full-17
   * - trunk 0, at the pin
     - 27.1
     - 27.4
   * - trunk 1
     - 67.4
     - 75.5
   * - trunk 2, above the root
     - n/a
     - 120.9
   * - root
     - 137.2
     - 149.5
   * - tap, branch (means)
     - 302.6, 333.8
     - 315.6, 346.8
   * - register mean
     - 375.0
     - 388.4

The wire into trunk 1 took 16.3 ps and the wire into the corner buffer
15.9 ps, against 12.5 and 11.3 ps in the plan. The corner buffer took
29.5 ps and the drop 1.0 ps, against 27.3 ps for both, and the root's input
from the short drop made the root about 14 ps faster than on full-16
(27.6 ps against 42.4 ps with the drop). The errors cancel to within 1 ps
at the routed stage.

Open nets after a freed-net route
---------------------------------

On full-16 the last route stopped with DRT-0206 on clknet_trunk_1, a kept
net that the router moved while it routed the freed nets. The freed-net
route (flow/lib/route_freed.tcl) now reads the names of the open nets from
its log, and runs once more in a session of its own, in which only those
nets lose their wires. Each keeps its stored global route, so the router
takes it along its layers and with its rule. The retry was tried on
full-16's 6_3_fix database, with the first attempt's stop forced by a stand-in
for detailed_route that prints the router's line and stops with DRT-0206:

.. code-block:: text

   Error: checkConnectivity break, net clknet_trunk_1
   eco: routing stopped with open nets clknet_trunk_1, routing again in a new session
   eco: wire of the open net clknet_trunk_1 removed
   eco: 1871 nets to route
   route_markers 0

clknet_trunk_1 came back at 125.6 um, 113.3 um of it on M6 and 7.7 um on
M7, against 124.5 um and 112.6 um before. The retry's own stop was not
seen, because the route of full-17 did not stop: its last route (6_6_last_route, 6,990 freed nets) ended with 0 markers
after its 7th iteration.

Sign-off
--------

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 2464 s
           fail rules/Metal_Spacing/M6: 95 in .../routing/violations.txt: _003079_ and clknet_h2_1 at 175.916 46.624 um, _004390_ and clknet_root at 346.768 46.720 um, ...
           fail rules/Metal_Spacing/M7: 24 in .../routing/violations.txt: _010860_ and clknet_h1_0 at 159.136 53.008 um, ...
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  slack        36 of 37 items passed, 1014 s
           fail pending/setup/func/SS: nothing fails under the pending row barinas_ltm:slack:setup/func/SS: remove the row
   FAIL  clocks       10 of 11 items passed, 1494 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row barinas_ltm:clocks:port_skew/func/SS/clk: remove the row
   FAIL  goals        14 of 15 items passed, 0 s
           fail pending/insertion_from_plan_ps: nothing fails under the pending row barinas_ltm:goals:insertion_from_plan_ps: remove the row
   OPEN  mutants      1 of 2 items passed, 1634 s
   SIGNOFF FAIL barinas_ltm (not signed off): 23 passed; failed: routing, slack, clocks, goals; open: mutants

Every other check passes: drc (3 of 3), lvs, crossings, equiv, gatesim
(24 of 24), bench (15 of 15), coverage, electrical, power, ir, sdc,
constrained and exceptions. The slack, clocks and goals checks failed only
on full-16's pending rows, which nothing failed under, and the rows are
removed. With the rows removed, ``signoff run --only slack,clocks,goals``
on the same database (own output folder) passed slack (36 of 36) and clocks
(10 of 10). Its goals check passed the six goals whose figures those checks
measure (from clock arrival, skew, setup and hold) and
stopped with an error on the seven whose figures come from checks that it
did not run (bench, placement, power and ir), so goals rests on the whole
run above. The ports bench's three runs (reset_frame, reset_wait, scan_idle)
passed on the RTL as the mutant check's control runs, each with a latency
of at most 14 cycles. All eleven own checks pass.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Full-16
     - Full-17
   * - setup at SS (ps)
     - -31.0
     - +33.2
   * - hold at FF, TT, SS (ps)
     - -18.8, -9.4, +1.0
     - +14.0, +23.2, +26.5
   * - mean insertion at SS, TT, FF (ps)
     - 443.7, 355.2, 304.5
     - 386.4, 299.6, 250.2
   * - skew at SS, FF (ps)
     - 92.7, 65.4
     - 73.7, 49.6
   * - port registers from the mean at SS (ps)
     - -56.0
     - -39.9
   * - slew margin at SS, TT, FF
     - 8.2%, 7.4%, 4.6%
     - 11.6%, 13.5%, 11.7%
   * - clock power, power (mW)
     - 8.08, 82.11
     - 8.04, 81.80
   * - cells, utilization
     - 94,126, 53.6%
     - 93,170, 53.3%
   * - hold buffers
     - 6,490
     - 6,165
   * - stall path (ps)
     - +118.6
     - +93.5

Routing markers
---------------

Every marker pairs a wire of the clock_trunk rule (0.096 um wide on M6 and
M7) with a signal wire on the next track, 0.064 um away. The LEF's spacing
table asks 0.072 um beside any wire wider than 0.033 um:

.. code-block:: text

   _004390_     M6  y 46.656 to 46.688 um (0.032 wide), x 346.624 to 346.912 um
   clknet_root  M6  y 46.752 to 46.848 um (0.096 wide), x 303.200 to 347.196 um

The flow's detailed router reported 0 markers in every route, and the kit's
deck passes, so the miss lies between the router's spacing model and the
LEF's table. Full-16 passed routing because its last routes had moved most
of those nets to M2 to M5. Full-15, at double width, showed 2 such
markers. Which route first placed the signal wires there was not traced.
A route that keeps signal wires two tracks from a wide clock wire (for
example a routing obstruction over the next track on each side, or a width
that ends on a track's edge) has not been written or tried.

Stages
------

.. list-table:: Flow figures of full-17 (setup at SS and hold at FF, functional mode)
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
     - +14.7
     - -22.5
     - 0 router markers, skew 60.0 ps at SS
   * - 6_2_eco_route
     - +33.9
     - -8.1
     - every signal net routed again, 0 markers
   * - 6_4_fix_route
     - +34.6
     - +7.4
     - 147 hold buffers to 10.0 ps, 1,443 nets routed again, 0 markers
   * - 6_6_last_route
     - n/a
     - n/a
     - 3,124 hold buffers to 17.0 ps, 6,990 nets routed again, 0 markers
   * - 6_final
     - +33.2
     - +14.0
     - 93,170 cells, 53.3%

The last repair stayed inside its 4% budget (+1.1%). The last route moved
hold at FF from the repair's 17.0 ps to 14.0 ps.

Not run or not checked
----------------------

- The DRT-0206 retry inside a full run: the stop did not recur.

``make handoff`` ran after sign-off and passed with all 19 views. The mean
register arrival behind the clk pin is 382.2, 296.5 and 247.8 ps at SS, TT
and FF, 66.0, 47.4 and 36.5 ps earlier than release 1.2's. The context
check agrees within 5.0 ps, and the abstract equals full-16's byte for
byte. Without the SoC's rebalance, m_gain_tdata[25] has -11.0 ps of hold
margin at FF (doc/integration.rst).
