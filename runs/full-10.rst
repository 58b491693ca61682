Full pass 10: the last ECO on the routed database
=================================================

Run full-10 is a clean checkout of commit d71c101 in a worktree of its own,
with an empty build folder. `make eco_route` built stages 1 to 6_2_eco_route
there; the same checkout then moved to commit c29caff, which adds the last
ECO (6_3_fix, 6_4_fix_route, runs/eco-fix.rst) and removes the slack and
electrical pending rows, and `make signoff SIGNOFF_FLAGS=--record` went on
from there. Stages 1 to 6_2 were kept, since their inputs did not change
between the two commits. Every stage pinned its thread count (4, and 14 for
pin access and detailed routing).

Stages 1 to 6_2 gave full-9's figures at every stage (79,691 cells from
synthesis; setup -5.9, +4.4 and +40.2 ps at placement, tree and global
route; the timing ECO read -50.4 ps and -13.9 ps before its repair and
changed 1,496 cells and 2,961 nets; the first detailed route left full-9's
one router marker, which the timing ECO's reroute removes), and the last ECO then repeated the
third trial of runs/eco-fix.rst: the same 118 cells added or resized, 1,409
nets freed, setup +24.0 ps and hold +3.1 ps in the final stage's own report.
The database files differ in their bytes from full-9's.

Stage times on this machine: synthesis 2, floorplan 1, placement 3, tree 5,
tree repair 4, global route 18, detailed route 60, timing ECO 19, its
detailed route 47, last ECO 7, its detailed route 19, final stage and GDS 4
minutes; sign-off 24 minutes beside the own checks. Global and detailed
route ran beside the trials of runs/eco-fix.rst on the same cores.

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

The only open item is the mutants check, on its pending row. Every other
check passes, the slack and electrical items with no pending row.

Own checks (scripts/own_checks.sh on 6_final), all pass:

.. code-block:: text

   floorplan PASS utilization 54.6%; scan-chains 12 chains of 1199 to 1200 flops; slvt-share (1.3% of 98203 cells, 28% at most)
   clock_skew_slow PASS clock_skew_slow_ps 65.2; clock_latency_slow_ps min 403.8 mean 447.4 max 468.9; port_register_offset_slow_ps -43.7
   clock_skew_fast PASS clock_skew_fast_ps 36.7; clock_latency_fast_ps min 266.5 mean 288.2 max 303.2; port_register_offset_fast_ps -21.7
   stall_slack PASS stall_slack_ps 111.7
   scan_shift PASS 12 chains of 1199 to 1200 flops shifted in 107 s
   reset_xcheck PASS 0 errors in 20084 checked cycles
   sweep_time PASS FIGURE level0_sweep_cycles 600

.. list-table::
   :header-rows: 1

   * - Figure
     - full-9 (a97984f)
     - full-10 (c29caff)
   * - setup, sign-off SS
     - +14.0 ps
     - +24.0 ps
   * - hold, sign-off FF
     - -2.9 ps (10 endpoints)
     - +3.1 ps
   * - slew misses SS / TT / FF
     - 11 / 10 / 12
     - 0 / 0 / 0
   * - worst slew SS / FF
     - 359.5 / 350.8 ps
     - 311.7 / 317.9 ps
   * - skew SS / FF (own check)
     - 62.2 / 34.1 ps
     - 65.2 / 36.7 ps
   * - port registers from the mean, SS
     - 41.4 ps
     - 43.7 ps
   * - clock slew, TT
     - 37.5 ps
     - 37.5 ps
   * - stall path (own check)
     - +98.7 ps
     - +111.7 ps
   * - utilization, routed; cells
     - 54.6%; 98,085
     - 54.6%; 98,203
   * - IR drop VDD / VSS; power
     - 1.61% / 1.58%; 88.2 mW
     - 1.61% / 1.58%; 88.3 mW
   * - router markers, overflow
     - 0, 0
     - 0, 0

Hold and slew close with little in hand: 3.1 ps of hold at FF, where the
last ECO aimed at 10 ps, and the worst slew at FF 2.1 ps under the limit.
Skew at SS rose by 3.0 ps to 65.2 ps (14.8 ps in hand against 80), from the
hold and split buffers; the two buffers on the clk input move every arrival
alike. The port registers now sit 43.7 ps from the mean (50 allowed).

The layout picture is runs/full-10-route.png; the clk input wire now runs
from the west edge through two buffers to the roots.

`make handoff` on full-10's database (same checkout, after the sign-off)
passes: the models agree with the flat block within 5.1 ps at SS, 3.2 ps at
TT and 2.1 ps at FF, the abstract's pins, obstructions and M9 feed points
pass, and the port table meets every budget (worst setup margin 165.3 ps at
SS on s_grid_tvalid, worst hold margin 27.2 ps at FF on m_gain_tdata[25]).
The clock's insertion delay at SS is now 372.2 to 458.3 ps from the clk pin
(full-9n: 322.1 to 404.2 ps), about 40 ps of it from the two clk input
buffers and their wire. doc/integration.rst carries these tables.

.. code-block:: text

   handoff_context: ok SS model against flat: worst difference 5.1 ps, tolerance 10.0 ps
   handoff_context: ok TT model against flat: worst difference 3.2 ps, tolerance 10.0 ps
   handoff_context: ok FF model against flat: worst difference 2.1 ps, tolerance 10.0 ps
   handoff_context: PASS
   handoff_port_table: SS 167 ports, insertion 372.2 to 458.3 ps, worst setup margin 165.3 ps (s_grid_tvalid), worst hold margin 63.7 ps (m_gain_tdata[25])
   handoff_port_table: FF 167 ports, insertion 242.9 to 298.2 ps, worst setup margin 304.9 ps (scan_out[11]), worst hold margin 27.2 ps (m_gain_tdata[25])
   handoff_port_table: PASS
