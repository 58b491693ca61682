Full pass 11: a clean rebuild of the block
==========================================

Run full-11 is a clean checkout in a worktree of its own, with an empty
build folder. `make route` built stages 1 to 5_2_route at commit 5133a9b.
The checkout then moved to commit 9ab4cf7 (the incremental timing ECO of
the fourth attempt, runs/eco-incremental.rst). Stages 6_1 and 6_2 ran
there and were stopped in 6_3. It then moved to commit 5153d93, which
restores the whole reroute of the timing ECO. There
`make signoff SIGNOFF_FLAGS=--record` rebuilt every stage from 6_1_eco on
and ran the sign-off and the own checks. Stages 1 to 5_2 were kept, since
5153d93 changes none of their inputs. Every stage pinned its thread count
(4, and 14 for pin access and detailed routing).

Commit 5153d93 differs from full-10's scripts in two ways. The timing ECO's
scripts use the procs of flow/lib/eco_edit.tcl in place of their own
copies. The last ECO also frees the nets at and within 1 um of the markers
that the timing ECO's route leaves; that route left none here. Full-11
gave full-10's figures at every stage:

* 79,691 cells from synthesis.
* 5_2_route with the same single router marker (net1135 against VSS on M3).
* The timing ECO read -50.4 ps and -13.9 ps before its repair, changed
  1,496 cells and touched 2,961 nets.
* Its whole reroute: the same marker count as full-10 in each of its 14 passes, down to 0.
* The last ECO: 118 cells, 1,409 nets freed, 0 markers.
* The final stage: setup +24.0 ps, hold +3.1 ps.

The sign-off figures below are equal to full-10's to the last digit. The
layout picture is runs/full-10-route.png, since full-11's picture from the same
script is the same file, byte for byte.

Stage times on this machine, in minutes: synthesis 3, floorplan 1.5,
placement 3, tree 4, tree repair 4.5, global route 17, detailed route 51,
timing ECO 16, its detailed route 36, last ECO 6, its detailed route 18,
final stage and GDS 4. Sign-off took 26 minutes with the own checks. The
detailed route of 5_2 ran beside trial E's ECO stages on the same cores.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN barinas_ltm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   slack setup/func/SS pass 0.024032 ns (at least 0), u_sequencer.phase[1]$_SDFFE_PP0P_/QN to u_mem_red_sol.u_macro/wd_in[24]
   slack hold/func/FF pass 0.003108 ns (at least 0), u_grid_in.entry[30]$_DFFE_PP_/QN to u_setup.u_node_row.taps[151]$_DFF_P_/SI
   electrical slew/func/SS pass 0 pins over; worst _107503_/C 0.3117 ns (at most 0.32)
   electrical slew/func/FF pass 0 pins over; worst _137084_/C 0.3179 ns (at most 0.32)
   clocks port_skew/func/SS/clk pass 0.04366 ns (at most 0.05), u_grid_in.pin_data[51]$_DFF_P_/CLK at 0.4038, mean 0.4474; 0 of 379 port registers over
   clocks slew/func/TT pass 37.512 ps (at most 60)
   ir drop/VDD pass 1.6133 % (at most 2); ir drop/VSS pass 1.5826 % (at most 2)
   power total pass 88.26 mW on the run test=workload,seed=1, mode func, corner TT
   routing opens pass 0 of 98747 signal nets open; rules pass 0 violations; drc deck pass ran 258 rules
   figures: synth_cells=79691 die_area_um2=43133 cell_area_um2=15053 wire_length_um=1.0485e+06 power_mw=88.258 setup_slack_ns=0.024032 hold_slack_ns=0.003108 solve_lane_cycles=36766

The only open item is the mutants check, on its pending row.

Own checks (scripts/own_checks.sh on 6_final), all pass:

.. code-block:: text

   floorplan PASS utilization 54.6%; scan-chains 12 chains of 1199 to 1200 flops; slvt-share (1.3% of 98203 cells, 28% at most)
   clock_skew_slow PASS clock_skew_slow_ps 65.2; clock_latency_slow_ps min 403.8 mean 447.4 max 468.9; port_register_offset_slow_ps -43.7
   clock_skew_fast PASS clock_skew_fast_ps 36.7; clock_latency_fast_ps min 266.5 mean 288.2 max 303.2; port_register_offset_fast_ps -21.7
   stall_slack PASS stall_slack_ps 111.7
   scan_shift PASS 12 chains of 1199 to 1200 flops shifted in 101 s
   reset_xcheck PASS 0 errors in 20084 checked cycles
   sweep_time PASS FIGURE level0_sweep_cycles 600

Hand-off
--------

`make handoff` on full-11's database (same checkout, after the sign-off)
passes. Every view that it writes equals full-10's, apart from the header
comments and dates: the abstract, the late and early model of each corner,
the six constraint files, the port table and the context table. This was
compared file by file.

.. code-block:: text

   handoff_context: ok SS model against flat: worst difference 5.1 ps, tolerance 10.0 ps
   handoff_context: ok TT model against flat: worst difference 3.2 ps, tolerance 10.0 ps
   handoff_context: ok FF model against flat: worst difference 2.1 ps, tolerance 10.0 ps
   handoff_context: PASS
   handoff_port_table: SS 167 ports, insertion 372.2 to 458.3 ps, worst setup margin 165.3 ps (s_grid_tvalid), worst hold margin 63.7 ps (m_gain_tdata[25])
   handoff_port_table: FF 167 ports, insertion 242.9 to 298.2 ps, worst setup margin 304.9 ps (scan_out[11]), worst hold margin 27.2 ps (m_gain_tdata[25])
   handoff_port_table: PASS

runs/signoff.csv, which `--record` renews, is unchanged, since every
figure equals full-10's.

What was not run: the release (`signoff run --release`), since the verdict
is not SIGNOFF PASS.
