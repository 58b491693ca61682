Full pass 12: one make signoff from a clean checkout
====================================================

Run full-12 is a clean checkout of commit d061988 in a worktree of its own,
with an empty build folder. One `make signoff SIGNOFF_FLAGS=--record`
built every stage from synthesis to GDS, both ECOs included, and ran the
sign-off and the own checks, and `make handoff` followed on the same
checkout. Unlike full-11, no stage was built at another commit. Every stage
pinned its thread count (4, and 14 for pin access and detailed routing).

Full-12 gave full-11's results exactly. 6_final.def and 6_final.v are
equal to full-11's byte for byte, the layout picture from
scripts/layout_png.py is the same file as runs/full-10-route.png, and every
item of the sign-off report has the same status and text. Along the way the
stages printed the same figures: 79,691 cells from synthesis, 1,496 cells
added or resized and 2,961 nets touched by the timing ECO, and 1,409 nets
freed by the last ECO.

`make signoff` took 2 h 46 min. Stage times on this machine, in minutes:
synthesis 2.4, floorplan 1.2, placement 2.6, tree 4.0, tree repair 3.6,
global route 14.2, detailed route 44.0, timing ECO 12.9, its detailed route
32.6, last ECO 5.1, its detailed route 15.8, final stage and GDS 4.2, and
the sign-off with the own checks 23.6. A short CI run shared the cores
during the timing ECO.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN barinas_ltm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_solve_cycles=18383 bench_lanes=2 bench_pixel_latency=14 synth_cells=79691 die_area_um2=43133 core_area_um2=40745 cell_area_um2=15053 wire_length_um=1.0485e+06 power_mw=88.258 period_ns=1 setup_slack_ns=0.024032 hold_slack_ns=0.003108 timed_endpoints=60948 exceptions=2 excepted_endpoints=0 solve_lane_cycles=36766

The only open item is the mutants check, on its 'tool:' row
(runs/mutant-proofs.rst). runs/signoff.csv, which `--record` renews, is
unchanged.

Own checks (scripts/own_checks.sh on 6_final), all pass:

.. code-block:: text

   floorplan PASS utilization 54.6%; scan-chains 12 chains of 1199 to 1200 flops; slvt-share 1.3% of 98203 cells
   clock_skew_slow PASS clock_skew_slow_ps 65.2; clock_latency_slow_ps min 403.8 mean 447.4 max 468.9
   clock_skew_fast PASS clock_skew_fast_ps 36.7; clock_latency_fast_ps min 266.5 mean 288.2 max 303.2
   stall_slack PASS stall_slack_ps 111.7 (1135 endpoints)
   scan_shift PASS 12 chains of 1199 to 1200 flops shifted in 112 s
   reset_xcheck PASS 0 errors in 20084 checked cycles
   sweep_time PASS FIGURE level0_sweep_cycles 600

Hand-off
--------

`make handoff` passes. The abstract, the netlist, the six models, the port
table and the context table are equal to full-11's byte for byte. The GDS
equals full-11's in KLayout's layout comparison. The SPEF differs only in
its date line, and each of the six constraint files only in its header
line, which gives the checksum of 6_final.odb (the database file itself is
not equal byte for byte).

.. code-block:: text

   handoff_context: ok SS model against flat: worst difference 5.1 ps, tolerance 10.0 ps
   handoff_context: ok TT model against flat: worst difference 3.2 ps, tolerance 10.0 ps
   handoff_context: ok FF model against flat: worst difference 2.1 ps, tolerance 10.0 ps
   handoff_port_table: FF 167 ports, insertion 242.9 to 298.2 ps, worst setup margin 304.9 ps (scan_out[11]), worst hold margin 27.2 ps (m_gain_tdata[25])
   handoff_port_table: PASS

Release run
-----------

`signoff run --release` from a checkout of commit f6e0c43 on full-12's
database (`-D build=` naming it, 8 cores, 32 minutes) applies the release
bars, under which a pending row excuses nothing:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1797 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL barinas_ltm (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passes, record included. Release 1.0 (doc/release.rst)
went on from this database without sign-off.
