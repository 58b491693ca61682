ECO routing that keeps the untouched wires
==========================================

Until now the timing ECO repaired the routed database (5_2_route) on its
extracted parasitics and then removed every signal wire, routed the block
globally again, repaired once more on those global routes and routed the
whole block in detail. The extracted repair did not survive that reroute.
This trial keeps every wire that the ECO does not need to change: 6_1_eco
repairs on the extracted parasitics as before, legalizes only the new and
resized cells, frees the wires of the nets to be rerouted and routes those
nets globally, and 6_2_eco_route routes them in detail around the kept
wires. The stages are full-7's (commit 1b77bb0), from the same 5_2_route
database, with stage scripts that were tried and are not in the flow (below). Every
router session ran on 5 cores.

The stop on DRT-1231
--------------------

Attempt 1 freed only the 494 nets whose pins changed (243 new cells, 3
resized, 1 removed) and routed them around the other wires. The router
stopped in its first pass, 13 minutes into the session, on a pin of a net
that the ECO had not touched:

.. code-block:: text

   eco: 494 nets to route
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 40% with 781 violations.
   [ERROR DRT-1231] Pin u_config.strength\[3\]$_DFFE_PP_/SE does not have access point

The pin belongs to an SDFHx1 at (283.068, 78.300) in R0. No cell within
2 um of it was added, resized or moved, and its net (net19307, 20 pins)
kept its wires, so neither a moved neighbour nor a new cell on a bad site
was the cause. The scan flop's SE pin is an M2 bar from x = 283.279 to
284.297 um with M1 legs at both ends, and its preferred access point is
at (283.293, 78.345) on the left leg. The old M2 wire of the net comes in
from the left at x = 283.185 and ends on that access point, so it runs
along the pin's M2 bar across the gcell line at x = 283.290 (gcells are
0.57 um).

In incremental mode the router's first three passes open every window of
the die, not only those with new nets, and rebuild each routed net there
from its wires. Where a wire end lies on a pin shape inside the window, the
router looks for one of that pin's access points inside the same window,
and stops with DRT-1231 when there is none. Windows are cut on gcell lines.
The window left of x = 283.290 holds the 3 nm of wire over the pin but not
the access point, which lies just right of the line. The stops on full-4
(SE pins) and full-5 (an SI pin, in the third pass) are the same case.
The scan flops' SE, SI and D pins carry most of the pins with shapes on M2
in this block, beside a few XOR, XNOR and clock gate pins and the macros'
pins.

Pins that lie entirely on M1 are reached through a via at an access point,
so the wire end and the access point are always in the same window. Only
pins with shapes on a routing layer can meet the stop, and only where an
old wire runs along such a shape across a gcell line. On the repaired
database, 30,092 nets have a pin with shapes on M2 or above, and on 9,428
of them such a pin crosses a gcell line, but only 394 nets have a wire segment along the pin
across the line (measured from the segments' centre lines).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets freed
     - Result
   * - 1: the nets whose pins changed
     - 494
     - stopped on DRT-1231 at 40% of the first pass, 13 minutes in
   * - 2: those and every net whose wire runs along a pin across a gcell
       line (centre lines)
     - 888
     - 0 markers after six passes, 30 minutes (pin access 9)
   * - the stage as tried: the same rule on the wires' shapes
     - 1,316
     - 0 markers after eight passes, 44 minutes (pin access 10)

Attempt 2 ran from scratch scripts on the database after repair. Its
passes read:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7342.
   [INFO DRT-0199]   Number of violations = 626.
   [INFO DRT-0199]   Number of violations = 282.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 0.

The first three passes cannot rip up a kept wire, so their markers stay
high while the new routes press against old wires. From the fourth pass on
the router may reroute a kept net next to a marker, and the count falls
to 0.

The tried stage tests the shapes of the wires, which
include the wire's width and end extension, instead of their centre lines.
That frees 822 nets instead of 394, a superset, and covers a wire whose
end extension alone reaches over the line.

The ECO stages as tried
-----------------------

The tried 6_1_eco loads 5_2_route, repairs on the extracted parasitics (unchanged:
repair_design, setup repair, hold repair at 5 ps), and legalizes the new
and resized cells with every other cell LOCKED. It then frees the wires of
the touched nets and of the nets found above, routes those nets globally
(the global router counts the kept wires as blockages) and saves the
database. Every other net keeps its wires and its guides. The repair on new
global routes of the whole block, which full-7 added, is dropped, because
the untouched nets keep their extracted wires. 6_2_eco_route routes the
freed nets in detail and reports how many kept wires the router changed.
reports/6_eco_nets.txt lists the freed nets.

.. code-block:: text

   eco: 246 cells added or resized
   eco: 494 nets touched
   eco: 822 more nets with wires along a split pin
   eco: 1316 nets to route again
   [INFO GRT-0014] Routed nets: 1316
   eco: 1316 nets to route
   [INFO DRT-0199]   Number of violations = 10059.
   [INFO DRT-0199]   Number of violations = 892.
   [INFO DRT-0199]   Number of violations = 465.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.
   route_markers 0
   [INFO ANT-0002] Found 0 net violations.

The later passes rerouted 672 of the 108,047 kept wires next to markers,
counted from each net's length per layer and its vias before and after.
The stage's own count line was wrong in this run, because it compared
dbWire handles that Tcl prints as pointers.

Before and after
----------------

Both rows come from the same 5_2_route database and the same repair
(246 cells added or resized, 494 nets touched). Slack is read from a SPEF
of a separate extraction session of the routed ECO database, before fill,
with both corners loaded as the flow's own reports do.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-7, whole reroute
     - incremental (this change)
   * - ECO repair stage (6_1_eco)
     - 22 min (new global route and repair on it)
     - 5 min
   * - ECO routing stage (6_2_eco_route)
     - 45 min, router 39 min on 14 cores
     - 44 min, pin access 10 min and router 32 min on 5 cores
   * - nets routed again
     - 109,363 (every signal net)
     - 1,316 freed, and 672 kept wires changed by the router
   * - router markers, antennas
     - 0, 0
     - 0, 0
   * - wire, vias
     - 1,141,718 um, 1,426,446
     - 1,147,773 um, 1,437,568
   * - the ECO's own timing after repair
     - setup +21.0 ps after the repair on its new global routes
     - setup -22.5 ps (TNS -129 ps), hold +5.0 ps
   * - setup, extracted
     - -49.3 ps (TNS -317 ps)
     - -261.9 ps (TNS -7,584 ps)
   * - hold at FF, extracted
     - -3.1 ps
     - +0.2 ps

Before the ECO, 5_2_route read setup -39.1 ps (TNS -416 ps) and hold
-11.4 ps. The full-7 row was measured here in the same way and matches
full-7's final-stage report to the tenth of a picosecond. Attempt 2's
database (888 nets freed) read -279.3 ps and +4.2 ps, so the extra nets
of the split-pin rule are not the cause of the loss.

The incremental route keeps the extracted wires, but it is much worse for
setup. The worst path runs from u_sequencer.g_split_own.lane_half to
g_lane[1].u_lane.rhs_w[4], as on full-5 before any ECO:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       25  131.9   42.4   97.8 1075.0 v wire20507/Y (BUFx24_ASAP7_75t_SL)
        2   11.3   53.3  254.0 1329.0 v gain2573/Y (BUFx24_ASAP7_75t_SL)
        1   21.8  299.4  278.4 1651.9 ^ _097194_/Y (AOI21x1_ASAP7_75t_SL)
                             -261.9   slack (VIOLATED)

Design repair had rebuffered this broadcast, so net20507 (26 pins) was a
touched net and was routed again from scratch. Its wire grew from 120 um
on 5_2_route, mostly on M6 and M7, to 536 um, mostly on M4 to M6, and the
wire from wire20507 to gain2573 costs about 200 ps. The ECO had judged
the net by its placement estimate. The main global route is
resistance-aware and repair on its routes follows it, but the ECO's
global route of the freed nets is neither, and nothing repairs after it.

Outcome
-------

The flow keeps the whole reroute of full-7 (flow/lib/eco_route.tcl), because
the incremental route lost 212 ps of setup against it. Two of the three
attempts were used: attempt 1 found the cause of DRT-1231, and attempt 2
with its shape-based rule routed clean. The stage scripts of these trials
are not in the repository.

What to fix next
----------------

The third attempt should route the freed nets with
``global_route -resistance_aware``, as the global-route stage does, and
repair setup once more on those routes (the freed nets from the global
routes, every kept net from the SPEF) before the ECO database is saved,
so that a rebuffered long net is judged on its new route. The split-pin
rule stays as it is.

What was not checked
--------------------

* The final stage, the GDS and the sign-off run were not run on the new
  ECO database, so drc, lvs, antennas in the deck and sign-off's own slack
  are not known for it.
* The router ran on 5 cores (14 threads), where full-7's reroute had 14,
  so the times are not a like-for-like comparison of the router's work.
* The slack above is the flow's own reading (both corners in one session,
  functional constraints with scan_en released), not sign-off's.
* The rule frees a net only where a wire runs along a pin across a gcell
  line. A via that lands on a pin shape away from all of the pin's access
  points could stop the router in the same way. The router places its vias
  at access points, and no such stop was seen, but no check looks for it.

Third attempt
-------------

The third attempt is the last ECO of runs/eco-fix.rst. It follows the plan
above: the freed nets are routed globally with ``-resistance_aware`` and
the split-pin rule is kept. It repairs before that route, not after it, and
runs after the timing ECO's whole reroute instead of replacing it. On
full-10 it freed 1,409 nets and routed them clean around the kept wires,
with no DRT-1231 stop, and setup came out at +24.0 ps. The timing ECO
itself (1,496 cells) was not tried with this routing, so its whole reroute
stays, with its row in signoff/pending.

Fourth attempt: the timing ECO routed incrementally
---------------------------------------------------

The fourth attempt gave the timing ECO the last ECO's routing (commit
9ab4cf7). 6_1_eco repaired 5_2_route on its extraction as before, but with
margins of 10 ps for setup and for hold. It then legalized the new and
resized cells, and freed three sets of nets:

* the touched nets;
* the nets with a wire along a pin across a gcell line;
* the nets of 5_2_route's markers.

Those nets were routed globally with ``-resistance_aware``, and
6_2_eco_route routed them in detail around every kept wire. The repair on
new global routes of the whole block was dropped. Trial E ran these scripts
on full-10's stages 1 to 5_2, copied into a build folder of their own, on
to sign-off. Its scripts differ from 9ab4cf7 in one rule: a marker freed
only its own nets.

.. code-block:: text

   setup_wns_ps -50.4        (5_2_route, extracted, before the ECO)
   hold_wns_fast_ps -13.9
   [INFO RSZ-0038] Inserted 50 buffers in 67 nets.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0032] Inserted 640 hold buffers.
   eco: 694 cells added or resized
   eco: 1381 nets touched
   eco: 1160 nets with a wire along a pin across a gcell line
   eco: 2 nets in the markers of 5_2_route_drc.rpt
   eco: 2541 nets to route again

The ECO's own setup reading after its repair was +12.7 ps, with the
changed nets read from placement estimates. The stage took 6 minutes, and
its detailed route 30 minutes (full-10's whole reroute: 19 and 47).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-10, whole reroute
     - trial E, incremental
   * - cells added or resized by the timing ECO
     - 1,496 (hold margin 12 ps)
     - 694 (hold margin 10 ps)
   * - nets routed again by the timing ECO
     - 98,603 (every signal net)
     - 2,541
   * - router markers after the timing ECO's route
     - 0
     - 1 (net1135 against VSS on M3, kept through 20 passes)
   * - setup at SS, extracted, before the last ECO
     - +14.0 ps
     - -174.1 ps (TNS -714 ps)
   * - hold at FF, extracted, before the last ECO
     - -2.9 ps
     - +9.3 ps
   * - slew violations before the last ECO
     - 14
     - 82
   * - sign-off setup at SS after the last ECO
     - +24.0 ps
     - -52.4 ps, 2 endpoints
   * - sign-off hold at FF
     - +3.1 ps
     - +8.3 ps
   * - sign-off slew
     - no pin over
     - 28 pins over at SS, 30 at FF (worst 351.2 and 361.6 ps)

The worst path before the last ECO is the lane_half broadcast again:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        9   28.1   31.9   99.6  879.9 v gain2711/Y (BUFx24_ASAP7_75t_L)
       17   55.1   41.0   46.5  926.5 v gain2710/Y (BUFx24_ASAP7_75t_L)
       36   97.9   27.2   80.6 1007.1 v gain2709/Y (BUFx24_ASAP7_75t_L)
       37   91.7   64.8  269.4 1276.5 v gain2708/Y (BUFx24_ASAP7_75t_SL)
        1   13.1  229.1  255.7 1532.2 ^ _097257_/Y (AOI21x1_ASAP7_75t_SL)
                             -174.1   slack (VIOLATED)

Design repair in the timing ECO rebuffered this broadcast, judged on
placement estimates. The new nets were then routed, resistance-aware, but
nothing timed them on their routes before the last ECO. The last ECO
repaired slew, and split five nets of this kind in two (ten buffers). It
then read "No setup violations found", because the split nets have no
parasitics in its session and read as ideal wires. Sign-off read the
split nets on their routes at -52.4 ps. In the whole reroute, the repair on
the new global routes of every net (with the 40 ps margin of the
global-route stage) times the rebuffered broadcast on an estimate of its
route before it is routed, and that is what the incremental route lacks.
Hold came out better (+8.3 ps against +3.1 ps). Fewer wires moved after
the hold repair, which is the likely reason, but that was not measured.

The marker. Full-10's 5_2_route leaves one spacing marker on M3 between
net1135 and a VSS via stack (the M5 strap at x = 348.0 um) that sits over
the A2 pin of net1135's load _106665_. The whole reroute clears it. Routed
alone around the kept wires, net1135 came back to the same marker in 6_2
and again in the last ECO's route. Commit 9ab4cf7 therefore also frees every signal net
with a wire within 1 um of a marker, on the marker's layer and the layers
next to it; clock nets keep their wires. The clean checkout of full-11
ran 6_1 and 6_2 at 9ab4cf7 on its own stages 1 to 5_2. That freed 132
nets at the marker (2,669 in all), and the route ended with 0 markers
after 14 passes. It was stopped in 6_3, since trial E had already shown the
timing.

Outcome of the fourth attempt
-----------------------------

The timing ECO keeps its whole reroute (commit 5153d93), and the
eco-incremental row stays in signoff/pending. The incremental route keeps
hold, but it leaves the broadcast nets that the ECO rebuffers untimed on
their routes, and setup misses by 52.4 ps. Two parts of the trial stay in
the flow. The timing ECO's scripts now use the procs of
flow/lib/eco_edit.tcl, with no copies of their own. The last ECO also
frees the nets at and next to the markers that the timing ECO's route
leaves. On full-10 that route left none, so this changes nothing there.
A register per lane for lane_half in the RTL would remove the broadcast
that this attempt failed on, but the RTL was not changed.

What was not run or checked in the fourth attempt:

* Trial E's sign-off run was stopped after its clocks, constrained and
  sdc items, so routing, drc and mutants were not read. Its routing would
  have failed on the one marker.
* The marker rule with neighbours was measured only in the timing ECO's
  route of full-11 (0 markers). It was not run through the last ECO or
  sign-off.
* Trial E's stages 1 to 5_2 were copies of full-10's, in the same content,
  not built in its own folder.

Fifth attempt: the timing ECO timed on its own route
----------------------------------------------------

Commit 4df8e6d gives each lane and operand its own copy of the half flag,
which removes the broadcast that the fourth attempt failed on. The fifth
attempt puts the freed route in the flow as a setting and makes
6_2_eco_route judge the repair on the extraction of its own route:

* ``eco_reroute`` in flow/barinas_ltm/eco.tcl selects the route after the
  repair. With ``freed``, 6_1_eco repairs as before, legalizes the new and
  resized cells and calls ``reroute_changed`` of flow/lib/eco_edit.tcl, as
  the last ECO does (touched nets, split-pin nets, and the nets at and
  within 1 um of 5_2_route's markers, routed globally and resistance-aware
  around the kept wires, adjustment 0). With ``all`` the stage removes every
  wire and routes the block again, as full-12 did.
* 6_2_eco_route routes what is unrouted (the whole block, or the freed
  nets around the kept wires), writes the database, then extracts it in a
  session of its own and writes setup at SS, hold at FF and the slew and
  capacitance violation counts to reports/6_eco_route_slack.txt and the log.

The only routed database was full-12's, so trial F ran both stages on a
copy of full-12's 5_2_route (old RTL, with the lane_half broadcast), with
``eco_reroute freed``, 3 threads for the session and for detailed routing
(setup.tcl and detail.tcl were changed for the trial only).

.. code-block:: text

   setup_wns_ps -50.4        (5_2_route, extracted, before the ECO)
   hold_wns_fast_ps -13.9
   [INFO RSZ-0038] Inserted 50 buffers in 67 nets.
   [INFO RSZ-0032] Inserted 1443 hold buffers.
   eco: 1496 cells added or resized
   eco: 2961 nets touched
   eco: 1144 nets with a wire along a pin across a gcell line
   eco: 132 nets at or within 1 um of the markers of 5_2_route_drc.rpt
   eco: 4232 nets to route again
   [INFO GRT-0014] Routed nets: 4232
   [INFO DRT-0267] cpu time = 00:38:31, elapsed time = 00:12:51   (pin access)
   [INFO DRT-0199]   Number of violations = 20729.
   [INFO DRT-0199]   Number of violations = 2287.
   ...
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 6.
   route_markers 6
   [INFO ANT-0002] Found 0 net violations.
   setup_wns_ps -151.7
   setup_tns_ps -455.6
   hold_wns_fast_ps 7.5
   eco: routed: 108 slew and 0 capacitance violations

The repair is full-12's to the cell (1,496 cells, 2,961 nets touched).
Both rows below are read on an extraction of the ECO's own route in a
session of its own, both corners loaded, before the last ECO (full-12's from
reports/6_fix_before_slack.txt of its last ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-12, whole reroute
     - trial F, freed route
   * - nets routed again
     - 98,603 (every signal net)
     - 4,232
   * - 6_1_eco
     - 12.9 min, 4 threads (pin access 14)
     - 6.1 min, 3 threads
   * - 6_2_eco_route
     - 32.6 min, 14 threads
     - 80.6 min, 3 threads (pin access 12.9, router 67)
   * - router markers, antennas
     - 0, 0
     - 6, 0 (20 passes)
   * - wire, vias
     - 1,048,627 um, 1,277,372
     - 1,050,918 um, 1,290,391
   * - setup at SS (WNS, TNS)
     - +14.0 ps, 0
     - -151.7 ps, -455.6 ps
   * - hold at FF
     - -2.9 ps
     - +7.5 ps
   * - slew violations
     - 14
     - 108

As in the fourth attempt, hold keeps most of its margin (7.5 of the 12 ps
aimed at) when the kept wires stay, and setup is lost on the lane_half
broadcast. A separate session on the same SPEF, with the clock left ideal
(so its slack is not the stage's), reads the worst paths from lane_half to
g_lane[1]:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2   40.5  228.1  106.4  199.8 ^ gain5148/Y (BUFx2_ASAP7_75t_SL)
        1   29.2  138.1   94.9  294.7 v _096355_/Y (INVx4_ASAP7_75t_L)
       37   90.5   51.4  233.0  755.8 v gain2708/Y (BUFx24_ASAP7_75t_L)
        1   15.0  244.8  257.1 1012.9 ^ _097257_/Y (AOI21x1_ASAP7_75t_SL)
                              -116.8   slack (VIOLATED)

The ECO's design repair (50 buffers in 67 nets) judges the nets that it
changes on placement estimates, and the freed route puts them on wires that
nothing times before this stage's report. The whole reroute repairs again on the new
global routes of every net with the global-route stage's 40 ps margin, and
the freed route has no such step. The 6 markers lie within 2 um of
(348.1, 69.5), beside the VSS via stack of the M5 strap at x = 348.0 um
where 5_2_route left its one marker (net1135). The 132 nets freed there did
not clear the spot in 20 passes on 3 threads. Full-11's freed route at
9ab4cf7 (2,669 nets, its own thread count) cleared it in 14 passes, and
which difference leaves the markers here was not found.

The freed route was not faster. Pin access covers every cell in either
mode, and the first passes open every window of the die, so the router's
work follows the die more than the 4,232 nets: its first pass took 17 min
on 3 threads.

Outcome of the fifth attempt on full-12's database
--------------------------------------------------

Trial F misses setup by 151.7 ps on the old RTL and leaves 6 markers, and
a full run could not afford a second pass if the freed route missed on the
new RTL too. The setting therefore stayed at ``all`` for full-13, which
routes the whole block again as full-12 did, and 6_2_eco_route now prints
the extracted slack of that route.

What was not run or checked on trial F:

* The worst path was read with an ideal clock only, and which of its nets
  the ECO added or freed was not listed.
* The last ECO, the final stage, GDS and sign-off were not run on trial F.
* The router ran on 3 threads against full-12's 14, so neither the times
  nor the 6 markers compare like for like.

Fifth attempt on the new RTL (trial F2)
---------------------------------------

Once full-13 (commit 2c21049) had routed the new RTL, trial F2 ran the
same two stages with ``eco_reroute freed`` on a copy of full-13's
5_2_route, at 3 threads and a lower scheduling priority, beside full-13's
own whole reroute. Its repair is full-13's to the cell:

.. code-block:: text

   setup_wns_ps 28.5          (5_2_route, extracted, before the ECO)
   hold_wns_fast_ps -32.1
   eco: 1900 cells added or resized
   eco: 3703 nets touched
   eco: 1064 nets with a wire along a pin across a gcell line
   eco: 0 nets at or within 1 um of the markers of 5_2_route_drc.rpt
   eco: 4766 nets to route again
   [INFO DRT-0199]   Number of violations = 1739.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   route_markers 0
   setup_wns_ps 28.6
   setup_tns_ps 0.0
   hold_wns_fast_ps -3.4
   eco: routed: 97 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Figure
     - full-13, whole reroute
     - trial F2, freed route
   * - nets routed again
     - 94,932 (every signal net)
     - 4,766
   * - 6_1_eco
     - 14.6 min, 4 threads
     - 4.7 min, 3 threads
   * - 6_2_eco_route, routing
     - 29.3 min, 14 threads
     - 50.4 min, 3 threads at low priority
   * - router markers
     - 0
     - 0
   * - setup at SS (WNS, TNS), own extraction
     - +27.3 ps, 0
     - +28.6 ps, 0
   * - hold at FF, own extraction
     - -4.2 ps
     - -3.4 ps
   * - slew violations, own extraction
     - 23
     - 97

With the broadcast gone, the freed route keeps setup: +28.6 ps against
-151.7 ps on full-12's netlist, and 1.3 ps better than the whole reroute of
the same repair. Hold is as good, and no marker is left. It leaves four
times as many pins over the slew limit, all of which the last ECO repairs
on the extraction of this route. The 6_1 stage is three times faster,
since it skips the global route and repair of every net.

Full-13 had started with the whole reroute before this trial could run, and
release 1.1 is full-13, so ``eco_reroute`` stays at ``all`` at its commit
and the eco-incremental row stays in signoff/pending. A full run with
``eco_reroute freed`` is the next step. Trial F2 was carried on beside full-13 at low priority through the last ECO (6_3_fix: 949 nets freed) and was stopped during that ECO's detailed route, to end the session between runs, so its last-repair and sign-off figures are not known.

Full run
--------

``eco_reroute`` is ``freed`` from 05acf31. Run full-19 took full-18's
5_2_route through the timing ECO with it, then through the last ECO, the
last repair and sign-off (runs/full-19.rst). The ECO routed 3,398 nets
again, with 0 router markers. Setup read -65.7 ps at 6_2 on one 71-load net
with a 375 ps slew, which the last ECO's split repaired. Sign-off gives
setup +41.7 ps and hold +14.0 ps at FF, against +37.0 and +13.3 ps for
full-18's whole reroute of the same repair, with every check passing but
mutants. The eco-incremental row has left signoff/pending.
