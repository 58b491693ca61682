Full pass 2: the frozen RTL through the clock tree
==================================================

Full-2 rebuilds the frozen RTL (088dae6) from synthesis through the clock
tree and its repair with the flow of 00a1f12, in build/barinas_ltm, and runs
the project's checks on the tree's database (scripts/own_checks.sh). Global
and detailed routing were not started: global routing alone took 52 minutes
in full-1, and the session had no time left for the stages after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 79,842 cells, 11,932 um2 of standard cells at the floorplan; die 464.4 x 92.9 um, core 460.1 x 88.6 um
   * - placement
     - WNS -0.1 ps, TNS -0.1 ps, hold -9.1 ps (estimated wires); 94,872 cells, 52.8%, 0.6% SLVT
   * - clock tree
     - 53 gates with their copies, 690 leaf balance buffers, median arrival 466.5 ps at SS
   * - repair with the tree
     - setup +0.6 ps, hold +6.7 ps at FF (estimated wires); 7,895 hold buffers for 4,072 endpoints; 107,842 cells, 56.6%

Project checks on 4_cts (estimated wires, propagated clock):

.. code-block:: text

   ok   keep-outs, pin-sides, srams, scan-chains (12 chains of 1200 to 1201 flops), routing-layers
   ok   slvt-share (0.7% of 107842 cells, 28% at most)
   FAIL utilization: 56.6% is off the 53% target by more than 2.0 points
   clock_skew_slow_ps 68.7   (latency 453.3 to 522.0 ps, mean 479.7)
   clock_skew_fast_ps 54.1
   port_register_offset_slow_ps -25.4, fast -18.6 (363 port registers)
   stall_slack_ps 8.3 (2373 endpoints, 749 clock-gate enables, 10 macro enables)
   scan_shift: PASS 12 chains of 1200 to 1201 flops

At placement the same checks gave a stall slack of +158.0 ps (53 gate
enables) and passed utilization (52.8%). The stall path after the tree is
the weak point: the worst path runs from u_sequencer.stall through an
inverter and a NOR into a chain of nine repair buffers that strings the
enable of u_window_red's shift gate across its 60-odd copies, arriving at
the last copy's ENA at 1,290 ps against a 1,000 ps period plus the gate's
late clock. A registered enable copy for each group of gate copies, placed
with them, would take the chain out of the cycle.

The mutants, bench, coverage and reset figures of the frozen RTL are in the
README's table.
