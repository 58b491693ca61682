Full pass 13: release 1.1 from one make signoff
===============================================

Run full-13 is a clean checkout of commit 2c21049 in a worktree of its own,
with an empty build folder. One `make signoff SIGNOFF_FLAGS=--record`
built every stage from synthesis to GDS, the timing ECO, the last ECO and
the last repair included, and ran the sign-off and the own checks, and
`make handoff` followed on the same checkout. Every stage pinned its thread
count (4, and 14 for pin access and detailed routing).

Against full-12 it carries the RTL freeze of 4df8e6d (select copies in the
sequencer), 16 groups of spare cells, one clock tree for the gate copies
and the free registers, the routed timing ECO timed on its own extraction,
and the last repair on the extraction of the last ECO's route
(6_5_last_repair and 6_6_last_route). The outline, zones, macro columns and
pins are full-12's.

`make signoff` took 2 h 48 min (16:15 to 19:03). Stage times on this
machine, in minutes: synthesis 2.9, floorplan 1.5, placement 3.4, tree 5.3,
tree repair 3.5, global route 15.8, detailed route 27.4, timing ECO 14.6,
its detailed route and extraction 31.5, last ECO 4.4, its detailed route
15.3, last repair 4.0, its detailed route 13.6, final stage and GDS 3.5,
and the sign-off with the own checks 20.5. A local CI run shared the cores
during placement and the tree, and trial F2 (runs/eco-incremental.rst)
from the timing ECO on, at a lower priority.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells, utilization
     - Notes
   * - 3_place
     - -1.8
     - -9.2 (before repair)
     - 84,183, 50.8%
     - 16 spare groups, 224 cells
   * - 4_cts
     - 0.0
     - +9.2
     - 92,443, 53.5%
     - one tree of 3,040 sinks; 4,366 hold buffers (full-12: 9,313)
   * - 5_1_grt
     - -0.5
     - -2.1
     - 92,753, 53.6%
     - 0 overflow tiles
   * - 5_2_route, extracted
     - +28.5
     - -32.1
     - 
     - 0 markers
   * - 6_2_eco_route, own extraction
     - +27.3
     - -4.2
     - 
     - 1,900 cells added or resized, 1,859 hold buffers; 23 slew violations; 0 markers
   * - 6_4_fix_route, extracted
     - +27.5
     - +9.6
     - 
     - 224 cells added or resized, 188 hold buffers; 30 pins over 296 ps
   * - 6_final, extracted
     - +27.8
     - +10.4
     - 95,627, 54.2%
     - last repair: 622 hold buffers, nets split behind 2 buffers each; 0 markers

The last ECO's freed route moved hold at FF by 0.4 ps (10.0 ps aimed at,
9.6 ps read on its extraction), far less than on full-12, since one tree
leaves the clock input wire a single root. The last repair then aimed at
13 ps and 296 ps, and its route left 10.4 ps.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN barinas_ltm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_solve_cycles=18383 bench_lanes=2 bench_pixel_latency=14 synth_cells=80064 die_area_um2=43133 core_area_um2=40745 cell_area_um2=14878 wire_length_um=1.045e+06 power_mw=89.567 period_ns=1 setup_slack_ns=0.027846 hold_slack_ns=0.010417 timed_endpoints=60984 exceptions=2 excepted_endpoints=0 solve_lane_cycles=36766
   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   setup/func/SS pass 0.027846 ns (at least 0), u_setup.level[1]$_SDFF_PP0_/QN to u_setup.u_south1_row.taps[15]$_DFF_P_/D
   hold/func/FF pass 0.010417 ns (at least 0), u_config.gradient_table[111]$_DFFE_PP_/QN to u_config.shadow_slope[100]$_DFFE_PP_/SI
   slew/func/FF pass 0 pins over; worst _105336_/C 0.2859 ns (at most 0.32)
   port_skew/func/SS/clk pass 0.020917 ns (at most 0.05)
   drop/VDD pass 1.4264 % (at most 2)
   drop/VSS pass 1.5853 % (at most 2)

The only open item is the mutants check, on its 'tool:' row
(runs/mutant-proofs.rst). The checkout of 2c21049 still held the row's
text for the draw of d061988; the row name is the same, and the committed
text now describes this draw (survivors 3, 8, 14, 20 and 29).
runs/signoff.csv, which `--record` renewed, is committed with this record.

.. list-table:: Hand-off margins, full-12 against full-13
   :header-rows: 1

   * - Figure
     - full-12
     - full-13
     - Aim
   * - Setup at SS
     - +24.0 ps
     - +27.8 ps
     - 0 or more
   * - Hold at SS, TT, FF
     - +25.6, +11.7, +3.1 ps
     - +19.5, +18.0, +10.4 ps
     - 10 ps or more at FF
   * - Worst slew at SS, TT, FF (limit 320 ps)
     - 311.7, 312.2, 317.9 ps
     - 282.0, 281.7, 285.9 ps
     - 304 ps or less (5% under)
   * - Worst capacitance (limit 23.04 fF)
     - 17.60 fF
     - 16.62 fF
     - 21.9 fF or less (5% under)
   * - Clock slew at TT (limit 60 ps)
     - 37.5 ps
     - 37.7 ps
     - 57 ps or less
   * - Port registers from the mean at SS
     - 43.7 ps
     - 20.9 ps
     - 50 ps
   * - Static IR drop, VDD and VSS
     - 1.61%, 1.58%
     - 1.43%, 1.59%
     - 2%
   * - Power (sign-off analysis)
     - 88.3 mW
     - 89.6 mW
     - reported

Own checks (scripts/own_checks.sh on 6_final), all pass:

.. code-block:: text

   floorplan PASS utilization 54.2%; scan-chains 12 chains of 1200 to 1201 flops, 32 spare flops left out; spares (224 cells); slvt-share 1.7% of 95627 cells
   clock_skew_slow PASS clock_skew_slow_ps 60.6; clock_latency_slow_ps min 442.0 mean 471.4 max 502.6; sram_latency_slow_ps min 406.9 max 443.2
   clock_skew_fast PASS clock_skew_fast_ps 44.8; clock_latency_fast_ps min 276.8 mean 295.6 max 321.6; sram_latency_fast_ps min 251.7 max 284.2
   stall_slack PASS stall_slack_ps 94.7 (1135 endpoints)
   scan_shift PASS 12 chains of 1200 to 1201 flops shifted in 81 s
   reset_xcheck PASS 0 errors in 20084 checked cycles
   sweep_time PASS FIGURE level0_sweep_cycles 600

The mean register insertion delay at SS rose from 447.4 to 471.4 ps, and
the SRAM clocks now arrive 28 to 65 ps before the register mean at SS
(sram_latency against clock_latency). The one tree puts each SRAM's leaf
buffer beside a register leaf that leaf balancing then delays. Setup into
the SRAMs pays for that, and the sign-off setup of +27.8 ps includes it.

Hand-off
--------

`make handoff` passes (19:03 to 19:14). The abstract equals full-12's
apart from its header, so the pins and obstructions do not move. The
netlist, models, SPEF, constraints and GDS are new.

.. code-block:: text

   handoff_context: ok SS model against flat: worst difference 4.6 ps, tolerance 10.0 ps
   handoff_context: ok TT model against flat: worst difference 3.1 ps, tolerance 10.0 ps
   handoff_context: ok FF model against flat: worst difference 2.1 ps, tolerance 10.0 ps
   handoff_port_table: SS 167 ports, insertion 379.1 to 486.3 ps, worst setup margin 141.6 ps (s_grid_tuser), worst hold margin 75.4 ps (scan_in[5])
   handoff_port_table: TT 167 ports, insertion 288.7 to 376.9 ps, worst setup margin 269.6 ps (m_gain_tready), worst hold margin 63.7 ps (m_gain_tready)
   handoff_port_table: FF 167 ports, insertion 237.6 to 314.6 ps, worst setup margin 322.4 ps (scan_out[11]), worst hold margin 45.6 ps (s_pix_tdata[12])
   handoff_port_table: PASS

doc/integration.rst carries the port table, the mean clock arrivals and
the model-against-flat summary of these views.

What was not run or checked
---------------------------

* ``signoff run --release``, since the verdict is not SIGNOFF PASS.
* The timing ECO's freed-net route in the full run; trial F2 ran it beside
  full-13 on a copy of its routed database (runs/eco-incremental.rst).
* No spare cell was connected, so the metal-only change that they serve
  is untried.
* The rebuild of full-13 on a second machine, or a second time here.
