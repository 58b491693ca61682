Full pass 9: the rebuilt tree stage, on the 94db090 RTL
=======================================================

Run full-9 is `make signoff SIGNOFF_FLAGS=--record` from an empty build
folder, started at commit c1d0865 (RTL 94db090). It has the tree stage of
runs/tree-balance.rst (every gate copy drives a compact cluster, SRAMs on
their own leaf buffers, a second balancing round after legalizing), the ECO
hold margin of 12 ps, and 15% slew and 10% capacitance margins in design
repair on global-route estimates.

Its first detailed route reached one M3 spacing marker (net1135 against VSS
at 348.1, 70.2 um, a pin of OA211x2 _106665_) at iteration 14 and spent the
next 40 iterations on it; the 53rd had run for over half an hour when the run
was stopped. Commit a97984f stops both detailed routing stages after 20
iterations, and the same `make signoff` went on at a97984f. Stages 1 to 5_1
were kept, since their inputs did not change.

Run full-9n takes full-9's stages 1 to 5_2 (copied with their keys) and
runs `FLOW_NO_ECO=1 make signoff` from there, at a97984f, so that one
sign-off verdict on the new tree was certain within the session. Full-9's
own ECO and sign-off follow below.

Full-9n: the routed database without the ECO
--------------------------------------------

.. code-block:: text

   SIGNOFF FAIL barinas_ltm (not signed off): 23 passed; failed: routing, clocks, record; open: mutants, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net1135 at 348.113 70.200 um
   fail pending/*: nothing fails under the pending row barinas_ltm:clocks: remove the row
   fail setup_slack_ns: -0.050378, recorded as 0.037548 (within 0.02)
   fail setup/func/SS: -0.050378 ns (at least 0), u_sequencer.g_split_own.lane_half$_DFF_P_/QN to g_lane[1].u_lane.rhs_w[8]$_DFF_P_/D; 2 of 30434 endpoints miss
   fail hold/func/SS: -0.021958 ns (at least 0), scan_in[2] to u_sequencer.u_restrict.g_group[3].sums[55]$_DFF_P_/SI; 1 of 30434 endpoints miss
   fail hold/func/FF: -0.011434 ns (at least 0), u_grid_in.entry[160]$_DFFE_PP_/QN to u_setup.u_node_row.taps[231]$_DFF_P_/SI; 19 of 30434 endpoints miss
   fail slew/func/SS: 18 pins over; worst gain2708/A 0.3584 ns (at most 0.32), _112260_/A1 0.3545 ns (at most 0.32)
   port_skew/func/SS/clk pass 0.03362 ns (at most 0.05), u_grid_in.pin_data[51]$_DFF_P_/CLK at 0.4156, mean 0.4493; 0 of 379 port registers over
   slew/func/TT pass 37.746 ps (at most 60), u_sequencer.u_restrict.g_group[3].sums[57]$_DFF_P_/CLK; 0 of 14394 pins over
   figures: synth_cells=79691 die_area_um2=43133 cell_area_um2=14911 power_mw=88.126 setup_slack_ns=-0.050378 hold_slack_ns=-0.021958

The clocks check fails only because its pending row (written for full-8)
has nothing left under it: every clock item passes. The routing failure is
the one marker that the stopped detailed route left; full-9's ECO routes
every net again. The record check compares with runs/signoff.csv, which
full-8 wrote.

Own checks (scripts/own_checks.sh on 6_final), all pass:

.. code-block:: text

   floorplan PASS ok utilization 54.3% ...; ok routing-layers (signals M2 to M7, supplies on M8 and M9); ok slvt-share (1.0% of 96504 cells, 28% at most)
   clock_skew_slow PASS clock_skew_slow_ps 52.1; clock_latency_slow_ps min 415.6 mean 449.3 max 467.7
   clock_skew_fast PASS clock_skew_fast_ps 41.5; clock_latency_fast_ps min 273.6 mean 287.7 max 315.0
   stall_slack PASS stall_slack_ps 38.0
   scan_shift PASS 12 chains of 1199 to 1200 flops shifted in 92 s
   reset_xcheck PASS 0 errors in 20084 checked cycles
   sweep_time PASS FIGURE level0_sweep_cycles 600

.. list-table::
   :header-rows: 1

   * - Figure
     - full-8 (963469e, no ECO)
     - full-9n (a97984f, no ECO)
   * - cells, synthesis / placed / routed
     - 80,077 / 83,735 / 97,304
     - 79,691 / 83,488 / 96,504
   * - utilization, placed / tree / routed
     - 50.8% / 54.1% / 54.1%
     - 50.7% / 54.1% / 54.3%
   * - setup at placement / tree / global route
     - +21.9 / +6.9 / +38.2 ps
     - -5.9 / +4.4 / +40.2 ps
   * - setup, sign-off SS
     - +37.5 ps
     - -50.4 ps
   * - hold, sign-off SS / FF
     - -27.1 / -25.7 ps
     - -22.0 / -11.4 ps
   * - skew SS / FF (own check, extracted)
     - 123.1 / 75.7 ps
     - 52.1 / 41.5 ps
   * - skew SS / FF at the tree stage (estimated)
     - 90.2 / 61.3 ps
     - 39.5 / 43.3 ps
   * - port registers from the mean, SS
     - 75.7 ps (fails)
     - 33.6 ps
   * - clock slew, TT
     - 63.9 ps (fails)
     - 37.7 ps
   * - stall path (own check)
     - +107.7 ps
     - +38.0 ps
   * - slew misses at SS
     - 80
     - 18
   * - IR drop VDD / VSS
     - 
     - 1.63% / 1.58%
   * - power on the workload (TT)
     - 87.5 mW
     - 88.1 mW
   * - router markers, overflow
     - 0, 0
     - 1, 0

The tree closes every clock item: skew at SS falls from 123.1 to 52.1 ps
with 28 ps in hand, port registers from 75.7 to 33.6 ps, clock slew from 63.9
to 37.7 ps. Extraction read 12.6 ps more skew at SS than the tree stage's
estimate (full-8: 32.9 ps).

Setup now misses on a path that full-8 met: the broadcast of
u_sequencer.g_split_own.lane_half to both lanes, a single register driving a
chain of four BUFx24 with 85 fF on the last. Global route read +40.2 ps and
extraction -50.4 ps, a gap of 90 ps on this long net. The stall path keeps
+38.0 ps. Placement moves by tens of picoseconds between the two netlists
(README, known weaknesses); the cause at the RTL is one register for both
lanes, and a register per lane beside each lane is the fix.

Full-9: the ECO and sign-off
----------------------------

The ECO on full-9's routed database read -50.4 ps of setup and -13.9 ps of
hold before repair, added or resized 1,496 cells, touched 2,961 nets, and
routed 98,603 nets again; the ECO's detailed route ended with no marker.

.. code-block:: text

   SIGNOFF OPEN barinas_ltm (not signed off): 25 passed; open: mutants, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail hold/func/FF: -0.002903 ns (at least 0), g_lane[1].u_lane.stall$_DFF_P_/QN to u_window_black.solution[567]$_DFF_P_/SI; 10 of 30434 endpoints miss, by 0.01466 ns in all
   fail slew/func/SS: 11 pins over; worst clkbuf_0_clk/A 0.3595 ns (at most 0.32), gain2708/A 0.3495 ns (at most 0.32)
   fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   port_skew/func/SS/clk pass 0.041429 ns (at most 0.05), u_grid_in.pin_data[51]$_DFF_P_/CLK at 0.4179, mean 0.4594; 0 of 379 port registers over
   slew/func/TT pass 37.499 ps (at most 60)
   ir drop/VDD pass 1.6071 % (at most 2); ir drop/VSS pass 1.5826 % (at most 2)
   figures: synth_cells=79691 die_area_um2=43133 cell_area_um2=15041 wire_length_um=1.0486e+06 power_mw=88.214 setup_slack_ns=0.014004 hold_slack_ns=-0.002903 solve_lane_cycles=36766

Every failure is on its pending row. Own checks (scripts/own_checks.sh on
6_final), all pass:

.. code-block:: text

   floorplan PASS utilization 54.6%; routing-layers ok; slvt-share (1.3% of 98085 cells, 28% at most)
   clock_skew_slow PASS clock_skew_slow_ps 62.2; port_register_offset_slow_ps -41.4
   clock_skew_fast PASS clock_skew_fast_ps 34.1; port_register_offset_fast_ps -19.8
   stall_slack PASS stall_slack_ps 98.7
   scan_shift PASS; reset_xcheck PASS; sweep_time PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - full-9n (no ECO)
     - full-9 (ECO)
   * - setup, sign-off SS
     - -50.4 ps
     - +14.0 ps
   * - hold, sign-off (worst)
     - -22.0 ps (SS)
     - -2.9 ps (FF, 10 endpoints)
   * - slew misses SS / TT / FF
     - 18 / 18 / 25
     - 11 / 10 / 12
   * - skew SS / FF (own check)
     - 52.1 / 41.5 ps
     - 62.2 / 34.1 ps
   * - port registers from the mean, SS
     - 33.6 ps
     - 41.4 ps
   * - clock slew, TT
     - 37.7 ps
     - 37.5 ps
   * - stall path (own check)
     - +38.0 ps
     - +98.7 ps
   * - utilization, routed; cells
     - 54.3%; 96,504
     - 54.6%; 98,085
   * - IR drop VDD / VSS; power
     - 1.63% / 1.58%; 88.1 mW
     - 1.61% / 1.58%; 88.2 mW
   * - router markers
     - 1
     - 0

The ECO met setup on extracted parasitics and routing kept it (+14.0 ps).
Hold repair aimed 12 ps above zero, and the whole reroute then left 10 scan
inputs at FF up to 2.9 ps short. The ECO's resizing moved skew at SS from
52.1 to 62.2 ps (17.8 ps in hand) and port registers to 41.4 ps. Of the 11
slew misses at SS, the worst is the clock pin's own wire into the root
buffer (clkbuf_0_clk/A, 360 ps), which design repair leaves alone because it
is a clock net, and the next is the lane_half broadcast.

`make handoff` on full-9's database (at commit 6e33c78, which reuses every
stage) passes: the models agree with the flat block within 5.1 ps at SS,
3.2 ps at TT and 2.1 ps at FF, and the port table meets every budget
(worst hold margin 30.3 ps at FF, m_gain_tdata[25]). doc/integration.rst
carries full-9n's tables, written before full-9 finished.
