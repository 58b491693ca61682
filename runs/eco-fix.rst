The last ECO: repair on the final route, routed around the kept wires
=====================================================================

Full-9 ended with two classes open, both made after the timing ECO's last
repair: hold -2.9 ps at FF on 10 scan inputs, and 11 pins over the 320 ps
slew limit at SS (10 at TT, 12 at FF). The timing ECO (6_1_eco, 6_2_eco_route)
repairs on extracted parasitics and then routes every net again, which
moves slack and slew after its repair. Two new stages follow it:

* 6_3_fix (flow/lib/eco_fix.tcl, settings in flow/barinas_ltm/fix.tcl)
  loads 6_2_eco_route with the SPEF of a session of its own and repairs on
  those parasitics: the clock input wire, design repair for slew and
  capacitance, a split of each net whose loads stay over the slew limit,
  setup (a no-op while it is met) and hold. It legalizes only the new and
  resized cells, frees the wires of the touched nets and of every net whose
  wire runs along a pin across a gcell line (the DRT-1231 rule of
  runs/eco-incremental.rst, on the wires' shapes), and routes the freed
  nets globally, resistance-aware, around the kept wires.
* 6_4_fix_route (flow/lib/fix_route.tcl) routes the freed nets in detail
  around every kept wire.

This is the third attempt at an incremental ECO route (runs/eco-incremental.rst).
It routed clean in every trial below, with no DRT-1231 stop.

Every trial ran on full-9's stages 1 to 6_2_eco_route, copied with their
keys (runs repeat exactly at a fixed thread count: the clean run full-10
reproduced full-9's figures stage by stage). Each trial's sign-off figures
below are the tool's own.

Causes found on full-9
----------------------

.. list-table::
   :header-rows: 1

   * - Pin (full-9, SS)
     - Slew
     - Cause
   * - clkbuf_0_clk/A, clkbuf_regs_0_clk/A
     - 360, 347 ps
     - The clk pin lies on the west edge (x = 0.04 um); the tree builder puts
       both roots at the middle of their sinks, 213 and 266 um away, and the
       port drives that wire alone. Design repair leaves clock nets alone.
   * - gain2708/A
     - 350 ps
     - net2709, the lane_half broadcast: one BUFx24, 36 loads, 350 um of
       wire.
   * - _101183_/A1 and seven more A1 pins
     - 321 to 332 ps
     - net2783: one BUFx24, 38 loads in a cluster, 212 um of wire.

Design repair on the extracted parasitics found 46 slew violations within
its 15% margin and buffered 47 nets, but none of the pins above: it judges a
net's wire from its own estimate, which reads these nets well inside the
limit, while the extracted resistance of M2 and M3 (36 to 46 ohm/um) sets
their far loads' slew. With a wire-length bound of 220 um it splits net2709
and no other net gains a buffer; at 150 um it buffered 46 more nets and cost
setup 16 ps (-1.9 ps in the repair session). net2783 is short enough to pass
either bound, so the stage splits such nets itself: the loads are cut in two
at the median along the longer side of their box, and each half goes behind
a BUFx12f at its centre.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock input
     - Slew repair
     - Freed-net global route
     - Hold margin
   * - 1
     - repair_clock_nets, 100 um
     - design repair
     - adjustment 0.25 (the flow's)
     - 8 ps
   * - 2
     - repair_clock_nets, 100 um
     - design repair at 220 um, split of slow nets
     - adjustment 0
     - 8 ps
   * - 3 (the flow)
     - two buffers on the clk net only
     - as trial 2
     - adjustment 0
     - 10 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - full-9
     - trial 1
     - trial 2
     - trial 3
   * - cells added or resized, nets touched
     - 
     - 85, 166
     - 92, 177
     - 118, 232
   * - nets freed (touched and split-pin)
     - 
     - 1,343
     - 1,354
     - 1,409
   * - global-route passes to clear overflow
     - 
     - 33
     - 12
     - 12
   * - detailed route: passes, markers, minutes
     - 
     - 8, 0, 19
     - 8, 0, 20
     - 7, 0, 24 (beside another route)
   * - setup, sign-off SS
     - +14.0 ps
     - +25.8 ps
     - +22.6 ps (flow)
     - +24.0 ps
   * - hold, sign-off FF
     - -2.9 ps (10 endpoints)
     - +1.3 ps
     - -2.6 ps (8 endpoints)
     - +3.1 ps
   * - slew pins over at SS / TT / FF
     - 11 / 10 / 12
     - 10 / 9 / 15
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - worst slew
     - 360 ps (clk input)
     - 389 ps (a scan hop)
     - under 320 ps
     - 311.7 ps SS, 317.9 ps FF

Trial 1 closed hold and the clock input but left the two broadcast nets, and
made a new miss: the scan hop from u_window_red.solution[409] to
u_setup.west_q[4] (net _009386_, driven by an SDFHx1) was freed by the
split-pin rule and came back at 126 um instead of 49, 389 ps of slew. Of the
1,258 freed nets that had wires before, only two grew by more than half;
the freed nets' wire fell from 34,524 to 32,516 um in all. The freed nets'
global route took 33 passes to clear overflow, since it kept the flow's 25%
reserve on top of the kept wires, which already take their tracks.

Trial 2 closed every slew pin at every corner (sign-off's electrical item
passes), but hold missed by 2.6 ps at FF on scan inputs of
u_setup.u_node_row, whose capture clock arrived 62 ps after the launch.
repair_clock_nets had buffered the clk input wire and also four long wires
inside the balanced register tree (from level-5 buffers to leaf buffers in
the north-west), which moves those leaves' arrival after balancing. Trial 3
buffers only the clk net, so every arrival moves by the same delay, and
keeps 10 ps of hold margin.

Trial 3 passes sign-off's slack and electrical items at every corner and
in both modes, so their pending rows were removed. Its repair added two
BUFx12f on the clk net (at 80 and 160 um from the pin), buffered 47 nets in
design repair, split three nets behind six BUFx12f (net2783, and two nets
of the timing ECO's buffers, net20529 and net20383, with 39 and 17 loads),
and added the rest as hold buffers. Hold came back from the 10 ps aim to
+3.1 ps after the route, and the worst slew at FF is 2.1 ps under the limit,
so both classes pass with little in hand.

The same stages then ran from an empty build folder as run full-10
(runs/full-10.rst).

What was not run
----------------

* The trials ran sign-off in full only for trial 1 (SIGNOFF FAIL only on the
  slack row that had nothing left under it, with electrical and mutants
  open, and every own check passing: skew 63.0 ps SS and 35.5 ps FF). Trials
  2 and 3 ran sign-off's slack, electrical, clocks and routing items.
* The split is a database edit: its first form called insert_buffer with a
  cell name and no buffer name, and the session stopped with a crash
  (signal 11 in the name uniquifier). The clock input chain was later
  written with insert_buffer, given a Liberty cell and names, and that
  worked; the split was not moved over, since trial 2 and 3 judged it as it
  stands. Its new nets have no parasitics in the repair session, so the
  hold and setup repairs after it read them as ideal wires. The final
  stage's extraction and sign-off judge them.
* The trials ran beside other routes on the same cores, so their stage
  times are not a like-for-like measure.
