Full pass 1: clock tree and global routing
==========================================

Full-1 is the first run of every stage in one build folder: the RTL of
13ecc91 and the flow of 97f7db0, from synthesis through global routing with
repair. It did not reach detailed routing: hold repair with global-route
parasitics ran for over 50 minutes without its first progress report and
was stopped. No routed database, GDS or whole sign-off run exists yet; every
check that needs them stays in signoff/pending.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 5 min
     - 79,435 cells, 17,713 um2 (79,425 cells and 11,884 um2 of standard cells at the floorplan)
   * - floorplan, placement
     - 6 min
     - WNS -5.6 ps, TNS -34.6 ps, hold -9.1 ps (estimated wires); 94,462 cells, 52.6%
   * - clock tree
     - 4.5 min
     - 53 gates with 696 copies, 641 leaf balance buffers, median arrival 460.7 ps at SS
   * - repair with the tree
     - 8 min
     - setup +0.6 ps, hold +8.5 ps at FF (estimated wires); 7,942 hold buffers; 107,439 cells, 56.5%, 1.0% SLVT
   * - pin access
     - 12 min (8 threads)
     - 113,369 instances, 469 unique, no pin without an access point
   * - global routing
     - 52 min
     - 50 congestion iterations, no overflowed tile left
   * - repair with global routes
     - stopped
     - 314 buffers on 189 nets for slew; setup -90.8 ps, TNS -26.7 ns after 30 passes; hold -169 ps on 3,451 endpoints before repair

With the tree built and estimated wires, the project's checks read
(scripts/own_checks.sh on 4_cts):

.. code-block:: text

   clock_skew_slow_ps 62.6
   clock_latency_slow_ps min 451.9 mean 474.6 max 514.6
   sram_latency_slow_ps min 454.7 max 508.7
   port_register_offset_slow_ps 24.7 (363 port registers)
   clock_skew_fast_ps 46.0
   port_register_offset_fast_ps 19.5
   stall_slack_ps 52.3 (2373 endpoints, 749 clock-gate enables, 10 macro enables)
   scan_shift: PASS 12 chains of 1200 to 1201 flops shifted in 150 s
   ok   slvt-share (1.0% of 107439 cells, 28% at most)
   FAIL utilization: 56.5% is off the 53% target by more than 2.0 points
   sweep: shortest 600, longest 600 steady-state level-0 sweeps (1,200 / LANES)

The reset check could not compile the RTL of 13ecc91 (Icarus cannot take a
bit select on two loop indices of a packed array); commit 088dae6 rewrites
the two selects and the check passes. ``signoff run --early`` on the tree's
database passed lock, placement (taps), sdc, constrained and exceptions.

Setup at global route
---------------------

After repair_design and 30 passes of repair_timing with global-route
parasitics the worst setup slack was -90.8 ps, 729 endpoints failing, at
u_config.offset and breakpoint registers (the configuration write behind
the stall) and at the clock-gate enables of the lanes, which now fan out to
every copy of their gate. With estimated wires the same database had +0.6 ps.

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol | Worst
     0* | ... | -468.644 |    -4248.7 |  -179822.7 |  1549 | u_config.breakpoint[33]/D
    30* | ... | -139.668 |    -3824.8 |   -73341.9 |  1549 | g_lane[1].u_lane.u_gate.u_cell_copy10/ENA
  final | ... |  -90.838 |    -2830.4 |   -26673.8 |   729 | u_config.offset[6]/D

Hold at global route was -169 ps, worst on scan inputs of the setup unit's
shift rows (u_setup.u_east1_row.taps[40]/SI), against +8.5 ps with the
estimate: the clock nets' global routes on M4 to M7 differ from the M5
estimate the tree was built with.

Congestion: the router wrote no congestion report, and the stage counted
no overflowed tile. Global routing was repeated on full-1's tree database
with the flow of c78bce0 (verbose, hold left out), in a folder of its own:
it again needed the 50 extra iterations (54 minutes with pin access), and
its final congestion report confirms that no tile overflows, at 38% of the
derated routing resources in use. The report gives usage by layer, not by
tile, so there is no congestion map; the iterations point to local hot
spots, most likely the SRAM pin channels, which the next pass should map.
That repeated stage ran to its end in 71 minutes: the same setup repair
(-90.8 ps), then after the last incremental route and with global-route
parasitics setup -116.8 ps (TNS -36.2 ns) and hold -154.8 ps, still no
overflowed tile. Its database is a scratch result of the old RTL, not a
stage of the flow.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        920224   351895     38.24%       0 / 0 / 0
   M3       1234645   622317     50.40%       0 / 0 / 0
   M4        958865   328310     34.24%       0 / 0 / 0
   M5        987841   403734     40.87%       0 / 0 / 0
   M6        700006   227377     32.48%       0 / 0 / 0
   M7        745040   175396     23.54%       0 / 0 / 0
   Total    5546621  2109029     38.02%       0 / 0 / 0
   Total wirelength: 1450748 um

What to fix first
-----------------

1. Hold: repair at the tree stage with a margin that covers the global-route
   clock wiring, or re-estimate hold with global-route parasitics once
   before routing; keep hold repair out of the global-route stage (done in
   c78bce0) and let the routed ECO take the rest.
2. Clock-gate enables: register a local copy of each enable for each group
   of gate copies, so that the enable does not fan out across the die in
   the cycle that uses it.
3. Configuration writes behind the stall: decode the write one cycle earlier.
4. Global routing time: read the per-iteration overflow (now printed) and
   look at where the first iterations overflow before the next full pass.

The placed picture with the tree is runs/full-1-cts.png (cells blue, SRAMs
dark red, M9 straps green).
