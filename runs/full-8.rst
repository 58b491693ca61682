Full pass 8: the new stall terms and tree stage, without the timing ECO
======================================================================

Commit 963469e, `FLOW_NO_ECO=1 make signoff SIGNOFF_FLAGS=--record` from an
empty build folder. The RTL (frozen at 7acac18) forms the stall terms from
look-ahead registers and has no constant flop. The flow has the fixed outline,
zones of 0.25, 0.55 and 0.20, usable scan flop sizes in repair, the tree
without buffers under compact gate copies and without the ungated-leaf
offset, and global-route layer capacitance times 1.16. The timing ECO was
left out so that the run could finish within the session.

.. code-block:: text

   SIGNOFF FAIL barinas_ltm (not signed off): 24 passed; failed: clocks; open: mutants, slack, electrical
   fail port_skew/func/SS/clk: 0.075748 ns (at most 0.05), u_grid_in.pin_data[35]$_DFF_P_/CLK at 0.4439, mean 0.5197; 57 of 380 port registers over
   fail slew/func/TT: 63.871 ps (at most 60), rst_mem_west$_DFF_P_/CLK; 3 of 14394 pins over
   fail hold/func/SS: -0.027088 ns (at least 0), scan_in[3] to u_sequencer.u_queue_black_sol.data[40]$_DFFE_PP_/SI; 7 of 30276 endpoints miss
   fail slew/func/SS: 80 pins over; worst u_window_red.u_shift_gate.u_cell_copy45/SE 0.3641 ns (at most 0.32)
   figures: ... setup_slack_ns=0.037548 hold_slack_ns=-0.027088 power_mw=87.474 die_area_um2=43133

.. list-table::
   :header-rows: 1

   * - Figure
     - full-7 (1b77bb0, with ECO)
     - full-8 (963469e, no ECO)
   * - cells, synthesis / placed / routed
     - 79,615 / 94,805 / 109,536
     - 80,077 / 83,735 / 97,304
   * - utilization, placed / routed
     - 52.6% / 57.1%
     - 50.8% / 54.1%
   * - setup at placement / tree / global route
     - -46.3 / -21.4 / +14.5 ps
     - +21.9 / +6.9 / +38.2 ps
   * - setup, sign-off SS
     - -49.3 ps
     - +37.5 ps
   * - hold, sign-off
     - -3.1 ps
     - -27.1 ps (no ECO)
   * - stall path (own check)
     - +83.9 ps
     - +107.7 ps
   * - skew SS / FF (own check)
     - 80.3 / 45.7 ps
     - 123.1 / 75.7 ps
   * - slew misses
     - 189
     - 80
   * - router markers, overflow
     - 0, 0
     - 0, 0

Setup is met at every stage and at sign-off, and the stall terms no longer
bind. The area fix brought utilization inside its band. The clock tree is
worse: the tree stage read 90.2 ps of skew at SS on estimated wires, with the
registers on the tree's delay buffers (delaybuf_*) latest at up to 559 ps and
the configuration registers behind a balance buffer earliest at 469 ps, and
extraction read 123.1 ps. The grid port registers arrive early, so port
register arrival fails as well. The tree trial on full-7's netlist had read
51 ps; the spread gate copies that keep a tree (33 of 749) and the new
placement are the differences not yet separated.

Not run or not passing: the timing ECO (left out, so hold and slew stay
open), the reset simulation (Icarus does not elaborate two constructs of
9532a87), the floorplan check's routing-layer rule on the routed database
(stopped on an odb method error), and `make handoff` on this database.
