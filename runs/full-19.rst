Run full-19: the timing ECO's freed-net route through sign-off
==============================================================

Full-19 takes full-18's layout of the RTL frozen at 5d9c79e through the
timing ECO again, with ``eco_reroute freed`` (05acf31): the ECO routes only
the nets that its repair frees, around every kept wire, as the last ECO and
the last repair already do. It ran in a new worktree at 05acf31 with build/
linked to a new folder, into which full-18's stages up to 5_2_route were
copied. Their keys matched, so ``make gds`` started at 6_1_eco. The commit
also makes the own checks extract into files of their own (5fd1dc9), so
``make handoff`` ran beside ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` on the same build folder.

That first sign-off gave SIGNOFF FAIL on rtl (below), with every other check
as in the second. ``make signoff SIGNOFF_FLAGS=--record`` then ran again
alone on the same database, at the default 11 jobs, with the own checks
beside it as the target starts them.

Where full-18's insertion moved
-------------------------------

Full-18's register mean read 392.9 ps at SS on 5_2_route and 378.9 ps at
sign-off. A script outside the repository timed each trunk and H-tree
buffer at SS on full-18's stage databases, each with the stage's own
extraction, and another read the wires of the trunk and root nets:

.. list-table:: Full-18, arrival at SS, midpoint of early and late (ps)
   :header-rows: 1

   * - Point
     - 5_2_route
     - 6_2_eco_route
     - 6_final
   * - clkbuf_trunk_1 output
     - 75.6
     - 72.5
     - 72.5
   * - clkbuf_trunk_2 input
     - 92.1
     - 84.4
     - 84.5
   * - clkbuf_root output
     - 150.1
     - 139.8
     - 139.9
   * - taps, output mean
     - 320.0
     - 303.8
     - 306.4
   * - leaf buffers, output mean
     - 386.3
     - 370.0
     - 371.3

.. list-table:: Full-18, wire capacitance and length of the trunk and root nets
   :header-rows: 1

   * - Net
     - 5_2_route
     - 6_2_eco_route
   * - clknet_trunk_0
     - 17.47 fF; M6 122.1 um, M7 9.3 um, M2 to M5 3.3 um
     - 15.32 fF; M6 122.3 um, M7 11.7 um, M3 to M5 0.6 um
   * - clknet_trunk_1
     - 17.78 fF; M6 104.5 um, M7 10.5 um, M3 to M5 3.7 um
     - 15.40 fF; M6 105.8 um, M7 1.0 um, M3 to M5 0.5 um
   * - clknet_root
     - 39.29 fF; M6 211.6 um, M7 25.1 um, M4 18.7 um, M2, M3 and M5 5.1 um
     - 35.24 fF; M6 227.8 um, M7 6.7 um, M4 3.8 um, M2, M3 and M5 2.8 um

All of the move lies between 5_2_route and 6_2_eco_route. The root's
output came 10.3 ps earlier, the first H-tree level's inputs 13.1 to 14.0 ps earlier
after the root net, and the leaf buffers' mean 16.3 ps earlier; by 6_final
the mean came back by 1.3 ps. The whole reroute of 6_2 routed the trunk,
root and H-tree nets again, although they carry the clock rule and no
repair touched them. Over the three nets of the table, the new routes have
7.7 um on M2 to M5 in place of 30.8 um, and 19.4 um on M7 in place of
44.9 um, so each net lost 2.15 to 4.05 fF, and the trunk's wires and
buffers became faster. Full-17's whole reroute moved its mean by 2.0 ps
only (388.4 to 386.4 ps). The freed route keeps these wires as 5_2 left
them: on full-19's 6_2_eco_route the root's output reads 149.9 ps and the
leaf buffers' mean 386.3 ps, as on full-18's 5_2_route.

Stages
------

.. list-table:: Flow figures of full-19 (setup at SS and hold at FF, functional mode)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold at FF (ps)
     - Time
     - Notes
   * - 5_2_route (full-18's, extracted)
     - -6.0
     - -17.7
     - copied
     - 0 router markers
   * - 6_1_eco
     - n/a
     - n/a
     - 7.8 min
     - the repair of full-18 (1,203 cells added or resized, 1,176 hold buffers); 3,398 nets freed and routed globally
   * - 6_2_eco_route
     - -65.7
     - +5.5
     - 37.2 min
     - freed nets routed around every kept wire, 0 router markers; 35 pins over the slew limit
   * - 6_3_fix
     - n/a
     - n/a
     - 9.5 min
     - 11 buffers split five slow nets, 0 pins over the slew limit after; 964 nets freed
   * - 6_4_fix_route
     - +44.1
     - +9.6
     - 34.3 min
     - 0 router markers
   * - 6_5_last_repair
     - n/a
     - n/a
     - 7.8 min
     - 3,209 hold buffers to 17.0 ps, 14 split buffers; 7,131 nets freed
   * - 6_6_last_route
     - n/a
     - n/a
     - 34.1 min
     - 0 router markers
   * - 6_final
     - +41.7
     - +14.0
     - 5.9 min with the GDS
     - 93,084 cells, 53.2%, SLVT 0.9%

From 5_2_route to the GDS the flow took 2 h 17 min, against about 2 h 50
min for full-18's stages with the whole reroute (6_1_eco 23 min, 6_2 62
min).

The freed route at 6_2 left setup at -65.7 ps. Its worst path (read at SS
on 6_2_eco_route.odb with its own extraction, outside the flow) runs from
u_sequencer.op_address[40] to u_sequencer.rhs_memory[0]. An INVx13 drives
71 loads on net _022957_, and its far pin sees a 375 ps slew and 125.9 ps of
wire delay, after which one OA211x2 takes 132.5 ps. Three endpoints failed,
all from that register. The last ECO (6_3_fix) split the net into two
halves of 35 and 36 loads behind BUFx12f buffers, with four other nets of
15 to 22 loads each, and 6_4 read +44.1 ps. Full-18's whole reroute had
read +34.7 ps at the same point, so the freed route relies on the last ECO
to split such nets.

Sign-off
--------

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1459 s
   PASS  drc          3 of 3 items passed, 1464 s
   OPEN  mutants      1 of 2 items passed, 1477 s
   PASS  clocks       10 of 10 items passed, 1592 s
   PASS  routing      6 of 6 items passed, 2007 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF OPEN barinas_ltm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

That is the second ``make signoff SIGNOFF_FLAGS=--record``, run alone.
Every other check passes: lock, size, design, structure, bench (15 of 15),
placement, coverage, crossings, equiv, grid, lvs, macros, electrical,
parasitics, corners, slack, power, gatesim (24 of 24), exceptions,
constrained, sdc and ir. Mutants stays open on its 'tool:' row, with the
same draw and the same five survivors (25 of 30, control 18 of 20). The
ports bench's three runs (reset_frame, reset_wait, scan_idle) passed on the
RTL as the mutant check's control runs, each with a latency of at most 14
cycles. All eleven own checks pass. The figures of --record are in
runs/signoff.csv. A run of the mutant check alone at c8b4315 (``signoff
run --only mutants``) gave the same draw and survivors.

The first sign-off, at 8 jobs beside ``make handoff``, gave SIGNOFF FAIL on
rtl alone, with the same figures as the second in every other check:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2324 s
           fail registers: 706 of 14479 registers' next states differ from the RTL: u_curve.column_last, ...
           fail macros: 9 of 750 macro inputs differ from the RTL: u_mem_red_rcp.u_macro/addr_in[0], ...
           note: 58 registers of the RTL have no partner: u_sequencer.port_address[38], ...
           note: 6 registers of the final netlist have no partner: u_curve.column_last[0], ...

The check's folder held a second read of the RTL, started 34 minutes into
the check, that runs Yosys's coarse synthesis and ``opt -full`` before the
comparison, beside the plain read that both runs made. Its points.txt lists
705 unmatched registers, 38 undecided ones, 1 that differs and 9 unmatched
SRAM inputs. The second run made the plain read only, and its points.txt
lists two RTL registers without a partner (u_curve.second_a[0] and
u_curve.position_a[0]), as a pass allows. The final netlist's 15,318
registers, latches and clock gates have the same names and cells in full-18
and full-19, and full-18's rtl check passed. In the first run equiv
proved full-19's netlist equal to the synthesized one, and gatesim passed
24 of 24, so the failure is not taken for a change of function. Why the
check took the second read is not known from its report.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Full-18
     - Full-19
   * - setup at SS (ps)
     - +37.0
     - +41.7
   * - hold at FF, TT, SS (ps)
     - +13.3, +23.0, +30.7
     - +14.0, +21.9, +19.2
   * - mean insertion at SS, TT, FF (ps)
     - 378.9, 292.9, 244.0
     - 393.5, 305.4, 255.5
   * - insertion against the plan of 391.5 ps (ps)
     - -12.6
     - +2.0
   * - skew at SS, FF (ps)
     - 61.4, 38.6
     - 67.2, 41.8
   * - port registers from the mean at SS, FF (ps)
     - -34.3, -19.1
     - -39.5, -23.2
   * - SRAM arrival at SS (ps)
     - 352.6 to 368.2
     - 359.8 to 383.5
   * - slew margin at SS, TT, FF
     - 9.9%, 10.4%, 8.5%
     - 10.5%, 10.0%, 7.4%
   * - capacitance margin at FF
     - 18.4%
     - 13.9%
   * - clock slew at TT (ps)
     - 53.6
     - 56.2
   * - clock power, power (mW)
     - 8.04, 81.79
     - 8.06, 81.80
   * - IR drop
     - 1.51%
     - 1.51%
   * - cells, utilization, SLVT
     - 93,316, 53.3%, 1.0%
     - 93,084, 53.2%, 0.9%
   * - hold buffers
     - 6,307
     - 6,210
   * - stall path (ps)
     - +201.0
     - +93.2
   * - routing markers
     - 0
     - 0

The insertion, skew and port-register figures grow with the trunk's slower
wires that the freed route keeps (see above), and stay inside their goals.

Hand-off
--------

``make handoff`` ran beside the first sign-off and passed with all 19
views. 6_final.spef was not touched by the own checks, which now extract
into build/barinas_ltm/check_parasitics/.

- Mean register arrival behind the clk pin: 389.3, 302.3 and 253.1 ps at
  SS, TT and FF, 58.9, 41.6 and 31.2 ps earlier than release 1.2's.
- Context check: the model agrees with the flat block within 4.9, 3.2 and
  2.2 ps at SS, TT and FF.
- The abstract equals full-18's byte for byte.
- Without the SoC's rebalance, m_gain_tdata[26] has -5.2 ps of hold margin
  at FF, and m_gain_tdata[25] 0.3 ps at TT and 8.6 ps at SS; with it,
  m_gain_tdata[26] has 26.0 ps at FF (doc/integration.rst).

Not run or not checked
----------------------

- Synthesis to 5_2_route, which are full-18's stages (their keys matched).
- The cause of the first sign-off's second read of the RTL.
- Signal wires within 0.072 um of a wide clock wire were not counted on
  full-19's stages; sign-off's routing check passes with 0 markers.
- The wires between the H-tree's levels, one by one, on full-19.
- CI: 22 of 22 steps in 1,723 s on a fresh clone of eda50e1, the commit
  of this record before this line. It runs no layout stage.
