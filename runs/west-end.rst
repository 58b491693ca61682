The empty west end and the lane_half broadcast
==============================================

Full-12's layout picture shows the west end of the core nearly empty and
the corners of the east end light, while the middle and the columns between
the macro pairs are dense. The cause was read from placed databases,
together with the placement of the old lane_half broadcast, and the
floorplan settings that could use the west end were tried at placement on
the RTL of commit 4df8e6d.

Where the logic sits
--------------------

The density map below is taken from full-12's 3_place.odb: cell area
(taps included) over the free row area of each span, with the rows already
cut for the macros and their halos. Each cell is named by its unit, and the
gates without a unit name take the unit of most of their neighbours, as in
scripts/unit_area.tcl.

.. list-table::
   :header-rows: 1

   * - Span (x, um)
     - Free rows (um2)
     - Cells (um2)
     - Density
     - Main units (um2)
   * - 0 to 60, west zone
     - 4,915
     - 78
     - 0.02
     - u_grid_in 50, taps 24
   * - 60 to 100, rhs pair
     - 2,131
     - 531
     - 0.25
     - u_setup 215, u_grid_in 148
   * - 100 to 150, rcp pair
     - 2,574
     - 1,240
     - 0.48
     - u_setup 571, u_sequencer 556
   * - 150 to 270, middle
     - 10,439
     - 6,351
     - 0.61
     - u_sequencer 2,494, u_setup 1,280, windows 1,284
   * - 270 to 320, sol pair
     - 2,651
     - 1,598
     - 0.60
     - u_config 556, windows 665
   * - 320 to 370, wgt pair
     - 2,574
     - 1,583
     - 0.61
     - u_config 737, u_curve 388
   * - 370 to 420, base pair
     - 2,574
     - 1,484
     - 0.58
     - u_curve 894, u_base_copy 176
   * - 420 to 462, curve zone
     - 3,740
     - 782
     - 0.21
     - u_curve 731

The west zone holds nothing but the input register of the grid stream and
taps: 78 um2 on 4,915 um2 of rows. The spans from x = 150 to 420 um are at
0.58 to 0.61, the placer's target density, because the cells fill 0.43 of
the free rows on average and the placer packs them to 0.60 where their nets
pull. The surplus, about 28% of the rows, is left where the fewest nets
pull, and the west zone is the largest such area: the grid pins sit at its
east edge (x = 51 to 57 um), so no net pulls anything west of them.

By the data flow the west zone should hold only the start of the setup
path. The setup unit's parts sit beside the macros that they write: the
node row (472 um2) at x = 80 to 150 beside the rhs macros, the reciprocal
stage (429 um2) at 130 to 200 beside the rcp macros, the edge weights
(u_south and u_east, 569 um2) at 220 to 270 beside the windows, and the
weight word at 330 to 350 beside the weight macros. The configuration unit
is not a west-end unit either: its gradient table (492 um2) sits at 290 to
320 between the edge weights and the weight macros, and the breakpoints,
offsets and slopes of the curve (767 um2) at 300 to 370 beside the curve
path. What the west end can take by the data flow is the grid input
(200 um2), the node row and the reciprocal stage, about 1,100 um2. These
move there only when the placer is short of room elsewhere, and then the
sequencer's restriction and prolongation follow them (trial d42 below).

The lane_half broadcast
-----------------------

In full-12's placement, u_sequencer.g_split_own.lane_half (x = 206 um)
drove 193 loads through its buffer tree: two cells per bit of the three
16-bit operand multiplexers of both lanes, and one gate of the window's hold
logic, because synthesis had merged the register with the read stage's half
flag. The table traces each multiplexer group back through up to six levels
of logic to registers, macro pins and ports, and forward to its loads.

.. list-table::
   :header-rows: 1

   * - Multiplexer group
     - Multiplexers (x, um)
     - Fan-in sources (x, um)
     - Loads (x, um)
   * - lane 0 rhs
     - 83 to 127
     - rd_out of red_rhs (66) and black_rhs (94), their catch registers
       (77 to 83), rhs_memory select (84), rhs queues, port_wdata and
       held_rhs (82 to 127), rhs_port and rhs_queue selects (144 to 146)
     - rhs_w, 212 to 262
   * - lane 1 rhs
     - 93 to 146
     - the same
     - rhs_w, 196 to 264
   * - lane 0 aux
     - 159 to 205
     - rd_out of red_rcp (115) and black_rcp (144), of red_sol (282) and
       black_sol (311), their catch registers (126 to 162, 288 to 300),
       solution queues, port_wdata and held_aux (155 to 207), aux selects
       (168 to 189)
     - aux_w, 206 to 216
   * - lane 1 aux
     - 160 to 199
     - the same
     - aux_w, 190 to 202
   * - lane 0 weight
     - 285 to 323
     - rd_out of red_wgt (332) and black_wgt (360), their catch registers
       (287 to 339), held_weight (285 to 323), weight_memory select (265 to
       271)
     - weight_w, 278 to 282
   * - lane 1 weight
     - 284 to 321
     - the same
     - weight_w, 266 to 273

Each multiplexer has one output wire to its lane register, but on its input
side it has the read data of two macros (rd_out and the catch register of
each) and the queue and port words, so wire length is shortest with the
multiplexer near its macros. The rhs macros are the westernmost solver
pair (x = 57 to 103) and the weight macros stand east of the middle (323 to
369), so the rhs multiplexers are pulled west and the weight multiplexers
east. The aux group, whose sources stand on both sides, stays in the
middle. The loads of the one select span x = 83 to 323 um here (240 um),
and they spanned 350 um in full-9n. The lane registers sit between the
groups, so each operand path stays within its own macro pair and the middle
zone, and only the shared select had to reach every group.

On the new RTL (b13rtl 3_place) the multiplexers stay where they were, and
each copy of the half flag is placed beside its 16: half_rhs at x = 128 um,
half_aux at 188 to 192 um and half_weight at 287 um. The worst path from
any copy has +547 ps of setup at placement, and the worst path from the
eight port_idle registers +426 ps.

Trials
------

Every trial copies stage 1_synth of b13rtl (the RTL of 4df8e6d), builds
the floorplan and placement with its settings change in a build folder of
its own, and runs `make stall-slack` on it. The thread count stays at the
flow's 4, with the processes bound to three cores, so that each result is
the one a full run with the same settings would give. The base is b13rtl's
own 3_place. The global placer reports the room it has:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    39.891 %
   [INFO GPL-0023] Placement target density:       0.6000
   [INFO GPL-1004] Minimum Feasible Density        0.4000 (cell_area / free_area)

Zone shares are given for setup, middle and curve. The density columns use
bins of 10 x 10 um with at least 50 um2 of free rows (320 of them): the
density that the densest 5% of the bins reach, the cell density of the
first 50 um of the core, and the number of bins under 0.10. Trials d61 and
d51 repeat the base and d50 with a change too small to matter, so that they show
how far a placement moves on its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the base
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Stall slack (ps)
     - Densest 5% of bins
     - West 50 um
     - Bins under 0.10
   * - base (b13rtl)
     - zones 0.25, 0.55, 0.20; target 0.60
     - -1.8
     - -3.1
     - 26.4
     - 0.71
     - 0.00
     - 88
   * - d61
     - target 0.61
     - -3.9
     - -3.9
     - 23.1
     - 0.72
     - 0.00
     - 91
   * - z10
     - zones 0.10, 0.70, 0.20
     - -3.8
     - -10.9
     - 25.5
     - 0.71
     - 0.05
     - 77
   * - z06
     - zones 0.06, 0.74, 0.20
     - +1.4
     - 0.0
     - 62.6
     - 0.71
     - 0.10
     - 73
   * - d50
     - target 0.50
     - -3.2
     - -4.7
     - 64.0
     - 0.61
     - 0.09
     - 55
   * - d51
     - target 0.51
     - -3.2
     - -3.7
     - 11.6
     - 0.62
     - 0.08
     - 54
   * - z06d50
     - zones 0.06, 0.74, 0.20; target 0.50
     - +0.4
     - 0.0
     - 46.4
     - 0.62
     - 0.10
     - 50
   * - d42
     - target 0.42
     - -21.4
     - -157.1
     - -19.7
     - 0.53
     - 0.33
     - 10
   * - z06d42
     - zones 0.06, 0.74, 0.20; target 0.42
     - -10.8
     - -66.8
     - 7.4
     - 0.53
     - 0.34
     - 11

Decision
--------

Setup and stall slack move by several picoseconds and by up to 50 ps
between placements that differ only by 0.01 of target density (base and
d61, d50 and d51), so a single run decides nothing finer. Three results
hold beyond that spread:

* Zone shares do not fill the west end. At a target of 0.60 the first 30
  um stay empty for every share, and the empty rows move to the columns
  beside the rhs and rcp macros instead. The gain of z06 does not repeat
  at z10, and both would move the grid pins (from x = 51 to 57 um to 9 to
  15 um at 0.06) and the four western macros west, which changes the
  abstract.
* A target near the utilization fills the west end (0.33 in its first 50
  um at 0.42) with the grid input, the node row, the reciprocal stage and
  the sequencer's restriction, but those units then sit 100 to 200 um from
  the middle that they feed. Setup drops to -21.4 and -10.8 ps and TNS to
  -157 and -67 ps, and the stall path misses in d42:

  .. code-block:: text

     stall_slack: 289 endpoints, 53 clock-gate enables, 10 macro enables
     stall_slack_ps -19.7
     stall_slack: FAIL, the stall path misses setup at SS

* A target of 0.50 lowers the densest bins from 0.71 to 0.61 in both of its
  runs at the same setup, and the nearly empty bins from 88 to 55. The
  first 30 um of the west end stay empty.

Trials d50 and d51 were taken through the tree and its repair (`make cts`)
against b13rtl's 4_cts:

.. list-table::
   :header-rows: 1

   * - After the tree and its repair
     - Base (target 0.60)
     - d50 (target 0.50)
     - d51 (target 0.51)
   * - setup WNS, TNS (reports/4_cts_slack.txt)
     - +1.5 ps, 0
     - +0.1 ps, 0
     - 0.0 ps, 0
   * - hold WNS at FF
     - +7.3 ps
     - +8.0 ps
     - +9.2 ps
   * - hold buffers (RSZ-0032)
     - 9,796
     - 8,438
     - 8,647
   * - cells, utilization
     - 97,169, 54.2%
     - 96,285, 54.2%
     - 96,469, 54.3%
   * - stall slack (scripts/stall_slack.tcl on 4_cts)
     - 16.5 ps
     - 17.3 ps
     - 9.1 ps
   * - gate copies, balance buffers
     - 846, 779
     - 897, 878
     - 908, 837
   * - median register arrival
     - 491.1 ps
     - 496.9 ps
     - 495.6 ps

With the middle spread, hold repair needs 12 to 14% fewer buffers at the
same setup. The tree pays for the wider spread with about 60 more gate
copies, 60 to 100 more balance buffers and 5 ps more insertion delay. The
stall slack after the tree (9.1 and 17.3 ps against 16.5 ps) lies within
the spread that the placements show.

Global routing decided between the two targets. With the spare cells and
the one clock tree of the flow that full-13 builds (commit 2c21049), the
same stages were run to global routing at both targets from one synthesis:

.. list-table::
   :header-rows: 1

   * - Global route
     - Target 0.60 (int13)
     - Target 0.50 (d50)
   * - Utilization after the tree's repair
     - 53.5%
     - 53.7%
   * - Hold buffers at the tree (RSZ-0032)
     - 4,366
     - 4,128
   * - Extra passes to remove overflow (GRT-0102)
     - 11, then 0 tiles
     - 39 and still running after 18 min, stopped
   * - Setup WNS at SS after the stage's repair
     - -0.5 ps
     - not reached

With one tree the hold buffers fall by 5% at 0.50, not by 12 to 14% as
with two, and the utilization rises by 0.2 points with the wider tree. The
spread middle needed more than three times the overflow passes, so 0.50
was not taken to detailed routing, and the flow keeps a target density of
0.60 (flow/barinas_ltm/stages.tcl). The zone shares, the macro columns
and the pins stay as they are, and the abstract does not change.

The west end's first 30 um stay nearly empty. Nothing but the grid input
pulls there, since the grid pins sit at the zone's east edge and every other
unit of the setup path sits beside the macro that it writes. Trial d42
shows that filling the end by density costs setup and the stall path more
than the room is worth, and d50 that even a middle spread to 0.50 costs
global routing more than the hold buffers that it saves.

What was not run or checked
---------------------------

* Every trial stops at placement, except d50 and d51, which went on
  through the tree and its repair, and int13 and d50 of the last table.
  d50's global route was stopped before it ended, so its overflow, setup
  and extracted timing at 0.50 are not known.
* A region for the setup unit was not tried. The global placer ignored an
  odb region with the grid input and the node row in it (its log reported
  only the top-level region, and the cells stayed at x = 50 to 164 um), and
  the data flow above puts most of the setup unit beside its macros anyway.
* Each setting is one placement (two for the target densities), so
  differences of a few picoseconds in setup and of tens in the stall slack
  are within the spread.
