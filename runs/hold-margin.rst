Hold and slew margin at the hand-off
====================================

Full-12 hands off hold of +3.1 ps at FF and a worst slew of 317.9 ps at FF,
against the 320 ps limit. The aim for the hand-off is at least 10 ps of hold
at FF and every slew at least 5% under its limit (304 ps) at every corner, on
the final extraction. The last ECO (6_3_fix) had repaired hold to +10.0 ps on
its own parasitics, and the route of the nets that it freed (6_4_fix_route)
took 6.9 ps of that away.

Cause
-----

A session that loads 6_3_fix as the repair does (placement estimate, then
6_2_eco_route.spef) gives the repair's own worst hold, +10.01 ps on
u_window_red.load_solution[48]/SI, so its paths can be set against
6_final.spef path by path (runs/estimate-vs-extraction.rst, full-12).

The 20 worst hold paths at sign-off are scan hops (SI pins), launched in the
register subtree of the clock tree and captured in the gate-copy subtree.
The repair read them at +19.1 to +24.9 ps, so it left them alone. Their data
arrival moved by -0.4 to +0.1 ps: none of their 73 data nets was freed. The
clock moved instead. The repair adds two BUFx12f on the clk input wire, and
their two new nets were ideal wires in its session. Routed, the last one
reaches the two tree roots over 121 um of M4 and M6:

.. code-block:: text

   repair's view:   clkbuf_in_clk_222135/Y -> clkbuf_0_clk/A        0.00 ps, slew   5.0 ps
   final, FF:       clkbuf_in_clk_222135/Y -> clkbuf_0_clk/A       43.31 ps, slew 130.3 ps
   final, FF:       clkbuf_in_clk_222135/Y -> clkbuf_regs_0_clk/A  32.45 ps, slew 109.2 ps

The gate-copy root gets 11 ps more wire delay and a slower edge, which adds
3.5 ps to its own delay. Capture moved 92.7 ps and launch 72.6 ps, and after
4.1 ps of added reconvergence credit each such hop lost about 16 ps. The
freed data nets were not the cause.

The worst slew pins are loads of eleven BUFx24 nets of 19 to 53 loads and
167 to 355 um of wire, built by the timing ECO, which no route of the last
ECO touched. They read 317.8 ps at FF before the route and 317.9 ps after
it. Design repair judges them from its own estimate, which reads them well
inside the limit, and the split of slow nets (flow/lib/eco_edit.tcl) takes
only nets over the limit itself, so no repair aimed below 320 ps.

Fix
---

A repair on the extraction of the freed route follows the last ECO, where
every wire that it reads is known:

* 6_5_last_repair (flow/lib/eco_fix.tcl with FLOW_FIX_LABEL=last) extracts 6_4_fix_route in a
  session of its own, sets the slew limit of its session to 296 ps, runs
  design repair, splits every net that still has a pin over that, and
  repairs hold with a 12 ps margin. It frees the touched nets and the
  nets that the split-pin and marker rules name, and routes them globally as
  6_3_fix does.
* 6_6_last_route routes those nets in detail around every kept wire
  (flow/lib/route_freed.tcl with FLOW_FREED_LABEL=last).
* 6_final loads 6_6_last_route.

The margins are derived in flow/barinas_ltm/fix.tcl from the full-12
figures in runs/estimate-vs-extraction.rst. The split of slow nets takes a
name prefix, since the database refuses the names of the first split.

Trial
-----

The trial used full-12's 6_2_eco_route, 6_3_fix and 6_4_fix_route with
their keys. The inputs of 6_3_fix and 6_4_fix_route changed only by the
split's name prefix, whose default keeps the first split's names, and by the
settings added to fix.tcl for the new stage, so those two stages were taken
as they stand (make -o) rather than routed again at a lower thread count.
The new stages and the final stage ran on 3 threads (detailed routing too,
set in flow/barinas_ltm/detail.tcl and flow/barinas_ltm/setup.tcl for
the trial only):

.. code-block:: text

   make -f flow/flow.mk last_route -o build/barinas_ltm/6_4_fix_route.odb OPENROAD="openroad -exit -no_init -threads 3"
   make -f flow/flow.mk final -o build/barinas_ltm/6_6_last_route.odb OPENROAD="openroad -exit -no_init -threads 3"
   signoff run signoff/barinas_ltm.toml --only slack,electrical --out <scratch> -D build=<trial build>

6_5_last_repair read full-12's figures before it repaired, and then:

.. code-block:: text

   setup_wns_ps 24.0
   hold_wns_fast_ps 3.1
   eco: before: 61 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 8 slew violations.
   eco: 16 buffers split slow nets
   [INFO RSZ-0046] Found 319 endpoints with hold violations.
       final |       0 |     330 |            0 |    +0.1% |  12.002 |   0.000 | u_base_copy.pair_red[68]$_DFF_P_/SI
   eco: 678 nets touched
   eco: 1001 nets with a wire along a pin across a gcell line
   eco: 1679 nets to route again

6_6_last_route routed the 1,679 nets in 44 minutes on 3 threads with
0 markers after 9 passes (33 to 38 markers stayed through the guide-tile
passes until the stubborn-tile pass cleared them), and the final stage found
0 antenna violations.
Sign-off's slack and electrical items pass at every corner in both modes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 369 s
   PASS  slack        36 of 36 items passed, 370 s
   figures: period_ns=1 setup_slack_ns=0.023075 hold_slack_ns=0.010143

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, func mode)
     - full-12
     - trial
   * - hold at FF, TT, SS
     - +3.1, +11.7, +25.6 ps
     - +10.1, +19.0, +27.3 ps
   * - hold endpoints under 10 ps at FF
     - 51
     - 0
   * - setup at SS
     - +24.0 ps
     - +23.1 ps
   * - worst slew at SS, TT, FF (limit 320 ps)
     - 311.7, 312.2, 317.9 ps
     - 297.2, 295.2, 298.4 ps
   * - worst capacitance at FF (limit 23.04 fF)
     - 17.60 fF
     - 17.36 fF
   * - cells, utilization
     - 98,203, 54.6%
     - 98,549, 54.7%
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

The repair left hold at +12.0 ps and its route took 1.9 ps of that, within
the 2 ps allowed for it. The worst slew pin is now the SE pin of the clock
gate u_mem_red_rcp.u_catch_gate.u_cell, 6.8% under the limit at FF. The
shift mode gives the same hold and slew figures.

What was not checked
--------------------

* Only sign-off's slack and electrical items ran. Routing, DRC, LVS,
  clocks, the rest of sign-off and the own checks (skew, stall slack, scan
  shift) did not run on the trial.
* Hold at FF ends 0.1 ps over the aim. The 2 ps allowance rests on one
  database, full-12's, and the new RTL's run may move more.
* The split-pin rule freed 1,001 nets again, all of them nets that
  6_4_fix_route had just routed, so a repair after a freed route always
  reroutes about a thousand nets that it did not touch. They moved the worst
  paths by under 2 ps here.
* The session file of 6_5_last_repair was edited while the stage ran (the
  FLOW_NO_ECO pass-through), and the session ran its last two steps twice:
  the second global route took the 678 touched nets again, and the database
  held the 1,679 freed nets when it was written. The clean run will give
  slightly different routes.
* The last ECO's own clock input wire still places its last buffer off the
  middle of the two tree roots, 11 ps apart in wire delay. The repair after
  the route absorbs it with hold buffers (330 in all) and does not move it.
* Stage times: 6_5_last_repair 7.4 minutes on 3 threads, 6_6_last_route
  about 15 minutes at the flow's 14 threads by the CPU time of this trial
  (2 h 0 min).
