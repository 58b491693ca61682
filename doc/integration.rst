Barinas-LTM integration notes
=============================

Barinas-LTM is a hard block of 464.4 x 92.9 um that sits in each camera pipe
of the tone-mapping engine between the statistics block to the north and the
tone-apply block to the south. Both neighbours abut it, so every stream pin
connects by abutment and no top-level wire reaches the block's edges on those
sides. The block routes signals on M1 to M7 only. M8 and M9 carry its power
grid, and the VDD and VSS pins are the M9 straps. What the ports do is
specified in doc/interface.rst. This page covers how you place, connect,
power and time the block.

Figures on this page come from run full-13 (commit 2c21049), the routed
database that release 1.1 hands off and on which release 1.2 makes its
metal-only change (doc/release.rst), unless a table or paragraph names
another run. Full-13 built the block in one `make signoff` from a clean
checkout. The figures of the change itself come from run full-14 (commit
50c21d1), which made the ECO on that database. The block is not signed off,
and the README lists what is open.

Outline and pins
----------------

The block is placed in R0, with its origin at the south-west corner. The
abstract (barinas_ltm.lef) has class BLOCK and size 464.4 x 92.88 um. Stream
pins are 0.024 x 0.084 um shapes on M5 on the north and south edges, at a
pitch of 0.096 um, with bit 0 of each bus furthest west. Clock, reset and
scan pins are 0.084 x 0.024 um shapes on M4 on the west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east or south to north
     - Layer
     - Position (um)
   * - north
     - s_grid_tdata[0] to [63], s_grid_tlast, s_grid_tready, s_grid_tuser,
       s_grid_tvalid
     - M5
     - x = 50.880 to 57.312
   * - north
     - s_pix_tdata[0] to [31], s_pix_tlast, s_pix_tready, s_pix_tuser,
       s_pix_tvalid
     - M5
     - x = 420.384 to 423.744
   * - south
     - m_gain_tdata[0] to [31], m_gain_tlast, m_gain_tready, m_gain_tuser,
       m_gain_tvalid, solve_done
     - M5
     - x = 417.984 to 421.440
   * - west
     - scan_in[i] and scan_out[i] side by side, i = 0 to 11
     - M4
     - y = 6.912 to 86.016, one pair about every 7.3 um
   * - west
     - scan_en, clk, rst_n
     - M4
     - y = 46.272 to 46.464

The statistics block must place its grid and pixel stream pins on its south
edge at the same x positions and in the same order, and the tone-apply block
its gain stream pins and solve_done on its north edge. An offset of the
whole block along x moves every pin with it, so the neighbours only need to
agree on the block's x origin.

The abstract has one obstruction per layer from M1 to M9 over the block, from
x = 0 to 462.56 um. It covers the pin shapes too, since the pins are joined
by abutment. The strip of 1.84 um at the east edge holds no shape of the
block and has no obstruction. Every SoC route, and the SoC power grid below
the bump layer, must therefore stay off the block.

Clock, reset and scan
---------------------

clk is the only clock, 1.0 GHz in functional mode and 100 MHz in scan shift.
The block's own tree starts at the clk pin. The pin drives 80 um of wire
to the first of two BUFx12f that carry the clock to the tree's roots
(11.2 fF at SS in the model). Drive clk from a buffer at least as strong as
BUFx4, placed near the pin, because the port budgets and the timing models
assume that driver.

rst_n is asynchronous and active low. It is synchronized inside the block,
and it is still timed as a functional input against the 380 ps budget, so
route it from a register on clk or from a reset controller in the clk
domain. The minimum low time and the behaviour in reset are given in
doc/interface.rst.

The scan chains are twelve chains of 1,200 or 1,201 flops from scan_in[i] to
scan_out[i]. Connect them to the SoC's test controller, which shifts them at
100 MHz with scan_en high. scan_en is held low in functional mode and high in
shift mode, so neither mode times it at speed. Between shift and capture it
must settle within one shift period (10 ns) of the clock edge that changes
it. The flow times that transition with a ten-cycle multicycle path at
1.0 GHz.

Spare cells
-----------

The block carries 16 groups of spare cells for a functional fix in metal
alone. They lie only in the three zones without macros, never in a macro's
channel or keep-out. Each zone has columns of two groups, one at y = 24 um
(even numbers) and one at y = 68.5 um (odd numbers), counted from west to
east:

.. list-table::
   :header-rows: 1

   * - Zone
     - Groups
     - Group centres, x (um)
   * - Setup and configuration, x = 2.2 to 55.3 um
     - spare_setup0 to spare_setup3
     - 15.5, 42.0
   * - Lanes, windows and sequencer, x = 154.2 to 271.7 um
     - spare_middle0 to spare_middle7
     - 168.9, 198.3, 227.6, 257.0
   * - Curve path, x = 420.0 to 462.2 um
     - spare_curve0 to spare_curve3
     - 430.6, 451.7

Each group holds two NAND2x1, two NOR2x1, an AO22x1, an AOI22x1, two INVx1,
two BUFx2, two DFFHQNx1 without scan, a TIELOx1 and a TIEHIx1, all LVT. A
cell is named after its group, kind and number (spare_middle3_aoi0, for
example). The NAND2 inputs are tied to the group's TIEHIx1 (net
spare_middle3_high), every other input to its TIELOx1 (spare_middle3_low),
and every output is left open. The spare flops are already clocked from a
leaf of the register tree, ungated, so a fix that uses one changes no net of
the tree. The gates and ties are dont_touch in the database, and odb refuses
to reconnect a dont_touch cell (ODB-0370), so clear the mark on each spare
that the fix uses before you connect it.

A metal-only change keeps every cell and its place and changes only V1 and
the layers above it, apart from the M1 enclosures of the new V1 vias on the
pins. In ASAP7 every cell pin is an M1 shape inside the cell, and
the flow routes signals on M2 to M7, so each spare pin is reached by a V1
via from M2. To use a spare gate, cut its input wire from the tie net on M2
or above, and join its pins to the new nets through V1 vias and wires on M2
and up. The fix's own sign-off configuration can then keep base_layers in
its [frozen] table, since every spare is already placed. The rows, taps,
supplies and fill do not change.

Release 1.2 connects 12 spares of the setup zone (doc/spec.rst, Grid frame
realignment), and the ECO cleared dont_touch on those 12 cells alone. The
spares left for a later fix are these:

.. list-table::
   :header-rows: 1

   * - Groups
     - Cells left (ties not counted)
   * - spare_setup0, spare_setup2
     - all 12 of each
   * - spare_setup1
     - all but its two BUFx2 (10)
   * - spare_setup3
     - its second INVx1 and second DFFHQNx1 (2)
   * - spare_middle0 to spare_middle7, spare_curve0 to spare_curve3
     - all 12 of each

That leaves 36 cells in the setup zone, 96 in the middle zone and 48 in the
curve zone. spare_setup3 is the group nearest the grid pins, so a later fix
there takes its gates from spare_setup1, about 27 um further west.

Power
-----

The block has one supply pair, VDD and VSS, with no level shifters or power
switches. Its pins are the vertical M9 straps, 1.6 um wide at a 7.2 um
pitch, with VDD and VSS alternating 3.2 um apart over the core height. M8
below them is horizontal at the same width and pitch.

The block's IR analysis feeds the straps from a copper-pillar bump array of
43.2 x 44.3 um, centred on the block, with two rows across the 92.9 um
height. The rails alternate along every row and column, so each rail has
eleven bumps. A bump lands on the straps of its own rail that lie wholly
under its 16 um pad, two on the present outline, and feeds each at five
points 4 um apart. scripts/bump_sources.tcl (``make bumps``) generates these
110 points per rail from the floorplan's straps into
signoff/barinas_ltm.bumps.toml. The strap pitch lets the array shift by any
multiple of 7.2 um. If you place the block off this grid, or with a coarser
bump pitch, the drop has to be recomputed.

The SRAM power rests on the typical-only SRAM model, so every power and drop
figure below is an estimate. On the workload the model gives each SRAM 2.82
to 2.89 mW. The sign-off analysis adds the 1.8 mW per SRAM that the
specification sets for IR analysis to that, so each SRAM draws about 4.6 mW
there, and the block's power in it is 89.6 mW rather than the 71.6 mW of the
workload alone. The second column below is the same static analysis with
the SRAMs at their workload power alone, from
signoff/barinas_ltm_workload.toml (``make ir-workload``, runs/ir-workload.rst).
Both drops stay under the specification's 2%, and the sign-off analysis is
the larger of the two.

.. list-table:: Power and static IR drop (full-13, commit 2c21049)
   :header-rows: 1

   * - Figure
     - Sign-off analysis
     - SRAMs at workload power
   * - Power per SRAM
     - 4.62 to 4.69 mW
     - 2.82 to 2.89 mW
   * - Power of the ten SRAMs
     - 46.4 mW
     - 28.4 mW
   * - Power of the block
     - 89.6 mW
     - 71.6 mW
   * - Supply current at 0.63 V, per rail
     - 142 mA
     - 114 mA
   * - Static IR drop at the bump points, VDD
     - 1.43% (10.0 mV)
     - 1.27% (8.9 mV)
   * - Static IR drop at the bump points, VSS
     - 1.59% (11.1 mV)
     - 1.39% (9.8 mV)

The three blocks of the SoC draw 268.7 mW (427 mA per rail) in the sign-off
analysis and 214.7 mW (341 mA) on the workload alone.

The block's drop is measured from ideal sources at the bump points, and the
drop of the SoC's bumps and any metal above M9 adds to it. If the SoC holds
the whole drop to 2% of the supply, the path from each bump to the straps
may drop at most 0.41% (2.6 mV). With the current shared evenly by the
eleven bumps of a rail (about 12.9 mA each), that is 0.20 ohm at most from each
bump to the straps under it. These bounds come from the sign-off analysis, whose drop is
the larger.

Port budgets and constraints
----------------------------

Every input has a budget of 380 ps and every output one of 400 ps in
functional mode, and 2.0 ns each in scan shift. A budget counts from the
mean clock arrival at the block's registers, because both neighbours are
clocked by the same SoC tree and their registers are balanced to this
block's. An input must therefore arrive at most 380 ps after the mean
arrival, and an output leaves the neighbour 400 ps before the next mean
arrival. The minimum delay is 0 on both sides. Sign-off drives every input
with BUFx4 and loads every output with 5 fF.

The project's own constraints (constraints/barinas_ltm_func.sdc and
barinas_ltm_shift.sdc) count the budgets from the clock pin of the register
nearest the mean arrival, found by the sign-off command's SDC helper, which
your tools will not have. The hand-off constraints resolve that reference
instead. scripts/handoff_sdc.tcl reads the final database and its extracted
parasitics, reads the project's constraints as sign-off does, and writes one
file per mode and corner in which every budget is a plain number:

.. code-block:: text

   input delay  -max = late arrival + 380 ps     -min = early arrival
   output delay -max = 400 ps - late arrival     -min = - early arrival

The late and early arrivals are those of the reference register's clock pin,
counted from the clock source through the BUFx4 that drives clk, with the 5%
derates, as sign-off counts them. Each file names the reference register and
gives the mean arrival over all registers (macros and clock gates left out)
in its head. Use barinas_ltm_func_SS.sdc with barinas_ltm_SS.lib and the
SPEF, and likewise at TT and FF. Each file also names the database it was
generated from (by the checksum of 6_final.odb). The clock is propagated in
every file, so time the block with its netlist and SPEF or with its model,
never with an ideal clock.

.. list-table:: Mean clock arrival at the registers (full-14, commit 50c21d1)
   :header-rows: 1

   * - Corner
     - Functional (ps)
     - Scan shift (ps)
   * - SS
     - 471.4
     - 472.6
   * - TT
     - 359.5
     - 361.3
   * - FF
     - 295.6
     - 297.7

Each mode's files hold the mean arrival of that mode.

Grid frame end
^^^^^^^^^^^^^^

In releases 1.0 and 1.1 s_grid_tlast has no load and no arc in the models.
From release 1.2 it drives one spare BUFx2 (spare_setup3_buf0) at about
x = 42 um, y = 68 um, about 40 um of wire from the pin, and reaches the drop
register through three more spare buffers and three x1 gates. It keeps the
380 ps input budget of the other grid inputs. The port tables below are
release 1.2's (full-14), in which s_grid_tlast has a setup and a hold arc:
its setup margin is 414.1 ps at SS and its hold margin 57.9 ps at FF. In
release 1.1's views it has no arc.

With the first buffer alone, the path from s_grid_tlast missed hold at FF by
12.0 ps, because the spare flop's clock arrives 28 ps after the clock of the
reference register from which the port budgets count. Three more spare
buffers (spare_setup3_buf1, spare_setup1_buf0 and spare_setup1_buf1) delay
TLAST, and hold is then met at FF. The new paths read as follows after
extraction of full-14:

.. list-table:: Paths of the grid frame realignment (full-14)
   :header-rows: 1

   * - Path
     - Check
     - Slack (ps)
   * - s_grid_tlast to drop
     - setup at SS
     - +339.7
   * - s_grid_tuser through closing to drop
     - setup at SS
     - +134.5
   * - unit reset to pin_valid, through drop's reset gate
     - setup at SS
     - +492.8
   * - s_grid_tlast to drop
     - hold at FF
     - +27.6
   * - drop to grid_count[0]
     - hold at FF
     - +76.6
   * - whole block, worst path
     - setup at SS
     - +27.8, as release 1.1
   * - whole block, worst path
     - hold at FF
     - +10.4, as release 1.1

Timing models
-------------

Each corner has a timing model (barinas_ltm_SS.lib, _TT.lib and _FF.lib),
written by flow/lib/handoff.tcl from the final database with the functional
constraints and scan_en released. The models hold no on-chip variation and
no SRAM derate, so your own derates apply to them. Their arcs count from the
clk pin as a top that drives clk sees it. The model was written with the
BUFx4 on clk, because the pin's long wire times differently behind a driver,
and then the BUFx4's delay into the lumped pin capacitance was taken out of
every clock arc. The library's comment line gives that delay. A much
stronger or weaker clock driver will move the arcs by a few picoseconds.

The writer gives each output one clock-to-output arc for each edge, taken
from the latest path, and a top takes the same arc for hold. On full-7's
views that put the earliest output change 14 to 23 ps later than the flat
block, which is optimistic for hold on the south edge. Each corner therefore
has an early model as well (barinas_ltm_SS_early.lib, _TT_early.lib and
_FF_early.lib). It is a copy of the corner's model whose output arcs are
lowered by the gap between the latest and the earliest path to that port in
the flat block, timed without derates in the same session. Both paths end in
the port's one driver, so the gap does not depend on the load, and the load
axis of each arc stays as written. Read the early model for hold:

.. code-block:: tcl

   read_liberty -max barinas_ltm_SS.lib
   read_liberty -min barinas_ltm_SS_early.lib

The port timing table (barinas_ltm_ports.rst, written by
scripts/handoff_port_table.py from the three models and their early
copies) gives each input's setup and hold requirement and each output's clock-to-output at 5 fF, with
the worst bit of each bus, and the margin against the budget. The margins
count the budget from the mean register arrival behind the clk pin (the mean
arrival less the driver's delay) and include the clock uncertainty of 30 ps
for setup and 8 ps for hold, without on-chip variation. The full-13 result
follows.

.. list-table:: Port timing at SS (full-14, commit 50c21d1): insertion delay 379.1 to 486.3 ps, mean register arrival 448.2 ps behind the clk pin
   :header-rows: 1

   * - Port
     - Dir
     - Setup or clock-to-output, max (ps)
     - Hold or clock-to-output, min (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - m_gain_tdata[31:0]
     - out
     - 670.0 [20]
     - 565.4 [3]
     - 348.2
     - 109.2
   * - m_gain_tlast
     - out
     - 663.4
     - 637.0
     - 354.8
     - 180.8
   * - m_gain_tready
     - in
     - -7.7
     - 348.9
     - 149.5
     - 91.3
   * - m_gain_tuser
     - out
     - 648.5
     - 623.5
     - 369.7
     - 167.3
   * - m_gain_tvalid
     - out
     - 627.4
     - 606.3
     - 390.8
     - 150.1
   * - rst_n
     - in
     - -282.5
     - 319.4
     - 424.3
     - 120.8
   * - s_grid_tdata[63:0]
     - in
     - -255.3 [32]
     - 344.5 [3]
     - 397.1
     - 95.7
   * - s_grid_tlast
     - in
     - -272.3
     - 332.9
     - 414.1
     - 107.3
   * - s_grid_tready
     - out
     - 632.1
     - 609.9
     - 386.1
     - 153.7
   * - s_grid_tuser
     - in
     - -0.4
     - 333.8
     - 142.2
     - 106.4
   * - s_grid_tvalid
     - in
     - -16.6
     - 336.7
     - 158.4
     - 103.5
   * - s_pix_tdata[31:0]
     - in
     - -255.1 [0]
     - 338.9 [26]
     - 396.9
     - 101.3
   * - s_pix_tlast
     - in
     - -235.3
     - 318.2
     - 377.1
     - 122.0
   * - s_pix_tready
     - out
     - 648.0
     - 623.2
     - 370.2
     - 167.0
   * - s_pix_tuser
     - in
     - -276.7
     - 338.1
     - 418.5
     - 102.1
   * - s_pix_tvalid
     - in
     - -113.6
     - 331.4
     - 255.4
     - 108.8
   * - scan_en (estimate)
     - in
     - 796.1
     - 182.1
     - 8345.7
     - 258.1
   * - scan_in[11:0]
     - in
     - -146.2 [10]
     - 365.4 [5]
     - 288.0
     - 74.8
   * - scan_out[11:0]
     - out
     - 802.0 [11]
     - 563.1 [1]
     - 216.2
     - 106.9
   * - solve_done
     - out
     - 621.3
     - 600.7
     - 396.9
     - 144.5

No arc at SS: s_grid_tlast.

.. list-table:: Port timing at TT (full-14, commit 50c21d1): insertion delay 288.7 to 376.9 ps, mean register arrival 343.9 ps behind the clk pin
   :header-rows: 1

   * - Port
     - Dir
     - Setup or clock-to-output, max (ps)
     - Hold or clock-to-output, min (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - m_gain_tdata[31:0]
     - out
     - 491.8 [20]
     - 425.5 [3]
     - 422.1
     - 73.6
   * - m_gain_tlast
     - out
     - 490.1
     - 475.6
     - 423.8
     - 123.7
   * - m_gain_tready
     - in
     - -23.5
     - 272.2
     - 269.6
     - 63.7
   * - m_gain_tuser
     - out
     - 478.8
     - 465.0
     - 435.1
     - 113.1
   * - m_gain_tvalid
     - out
     - 468.4
     - 454.5
     - 445.5
     - 102.6
   * - rst_n
     - in
     - -229.4
     - 253.6
     - 475.5
     - 82.3
   * - s_grid_tdata[63:0]
     - in
     - -207.5 [47]
     - 269.4 [3]
     - 453.6
     - 66.5
   * - s_grid_tlast
     - in
     - -220.1
     - 259.8
     - 466.2
     - 76.1
   * - s_grid_tready
     - out
     - 476.7
     - 458.4
     - 437.2
     - 106.5
   * - s_grid_tuser
     - in
     - -25.5
     - 257.6
     - 271.6
     - 78.3
   * - s_grid_tvalid
     - in
     - -37.7
     - 260.4
     - 283.8
     - 75.5
   * - s_pix_tdata[31:0]
     - in
     - -212.1 [0]
     - 269.1 [12]
     - 458.2
     - 66.8
   * - s_pix_tlast
     - in
     - -199.2
     - 254.5
     - 445.3
     - 81.4
   * - s_pix_tready
     - out
     - 492.0
     - 472.7
     - 421.9
     - 120.8
   * - s_pix_tuser
     - in
     - -226.6
     - 267.3
     - 472.7
     - 68.6
   * - s_pix_tvalid
     - in
     - -102.2
     - 264.0
     - 348.3
     - 71.9
   * - scan_en (estimate)
     - in
     - 677.8
     - 134.5
     - 8568.3
     - 201.4
   * - scan_in[11:0]
     - in
     - -82.9 [10]
     - 266.2 [5]
     - 329.0
     - 69.7
   * - scan_out[11:0]
     - out
     - 631.3 [11]
     - 424.5 [1]
     - 282.6
     - 72.6
   * - solve_done
     - out
     - 460.5
     - 447.3
     - 453.4
     - 95.4

No arc at TT: s_grid_tlast.

.. list-table:: Port timing at FF (full-14, commit 50c21d1): insertion delay 237.6 to 314.6 ps, mean register arrival 284.3 ps behind the clk pin
   :header-rows: 1

   * - Port
     - Dir
     - Setup or clock-to-output, max (ps)
     - Hold or clock-to-output, min (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - m_gain_tdata[31:0]
     - out
     - 392.5 [20]
     - 345.4 [3]
     - 461.8
     - 53.1
   * - m_gain_tlast
     - out
     - 392.5
     - 381.3
     - 461.8
     - 89.0
   * - m_gain_tready
     - in
     - -27.9
     - 230.4
     - 333.6
     - 45.9
   * - m_gain_tuser
     - out
     - 384.0
     - 372.6
     - 470.3
     - 80.3
   * - m_gain_tvalid
     - out
     - 378.1
     - 367.2
     - 476.2
     - 74.9
   * - rst_n
     - in
     - -195.9
     - 216.8
     - 501.6
     - 59.5
   * - s_grid_tdata[63:0]
     - in
     - -178.5 [47]
     - 228.4 [3]
     - 484.2
     - 47.9
   * - s_grid_tlast
     - in
     - -188.8
     - 218.4
     - 494.5
     - 57.9
   * - s_grid_tready
     - out
     - 387.1
     - 371.7
     - 467.2
     - 79.4
   * - s_grid_tuser
     - in
     - -37.5
     - 218.4
     - 343.2
     - 57.9
   * - s_grid_tvalid
     - in
     - -48.3
     - 219.3
     - 354.0
     - 57.0
   * - s_pix_tdata[31:0]
     - in
     - -183.8 [15]
     - 230.7 [12]
     - 489.5
     - 45.6
   * - s_pix_tlast
     - in
     - -176.0
     - 221.4
     - 481.7
     - 54.9
   * - s_pix_tready
     - out
     - 402.2
     - 386.6
     - 452.1
     - 94.3
   * - s_pix_tuser
     - in
     - -194.6
     - 230.0
     - 500.3
     - 46.3
   * - s_pix_tvalid
     - in
     - -94.5
     - 228.2
     - 400.2
     - 48.1
   * - scan_en (estimate)
     - in
     - 613.6
     - 106.2
     - 8692.1
     - 170.1
   * - scan_in[11:0]
     - in
     - -48.8 [10]
     - 222.7 [2]
     - 354.5
     - 53.6
   * - scan_out[11:0]
     - out
     - 531.3 [11]
     - 344.7 [1]
     - 323.0
     - 52.4
   * - solve_done
     - out
     - 369.1
     - 358.5
     - 485.2
     - 66.2

No arc at FF: s_grid_tlast.

Context check
-------------

``make handoff-context`` places the abstract and each model, with its early
copy read for hold, in a top of its own, with the neighbours' sides of the budgets (the corner's mean arrival plus
380 ps at the inputs, 400 ps less it at the outputs, BUFx4 drivers and 5 fF
loads, no derates), and times every port. It times the flat block
(6_final.odb with its SPEF) under the same constraints and compares the two
port by port. The check fails when a model's slack differs from the flat
block's by more than 10 ps (1% of the period), or when an arc exists on one
side only. It also checks the abstract: every signal pin on its edge, an
obstruction over the rows on each of M1 to M8, and every bump feed point of
signoff/barinas_ltm.bumps.toml on an M9 pin of its rail.
``make test-handoff-context`` removes one setup arc from the SS model and
moves m_gain_tvalid to the north edge, and requires the check to fail on
both.

.. list-table:: Model against flat block, worst difference of slack, model less flat (full-14, commit 50c21d1)
   :header-rows: 1

   * - Corner
     - Input setup (ps)
     - Input hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - SS
     - +5.1 (s_grid_tlast)
     - -4.9 (s_grid_tlast)
     - +0.5 (m_gain_tdata[31:0])
     - -0.5 (m_gain_tdata[31:0])
   * - TT
     - +3.2 (s_grid_tlast)
     - -3.0 (s_grid_tlast)
     - +0.5 (m_gain_tdata[31:0])
     - -0.5 (m_gain_tdata[31:0])
   * - FF
     - +2.1 (s_grid_tlast)
     - -2.0 (s_grid_tdata[63:0])
     - +0.5 (m_gain_tdata[31:0])
     - -0.5 (m_gain_tdata[31:0])

Every port agrees within 5.1 ps at every corner (10 ps allowed), and the
check passes. The largest differences are on s_grid_tlast, whose path now
runs through four buffers and three gates to the drop register; release
1.1's views agreed within 4.6 ps. On
full-7's views output hold did not agree (14 to 23 ps, the single late arc
above); the early models close that gap.

Hand-off views
--------------

``make handoff`` writes every view of release 1.2 into
build/barinas_ltm_eco/handoff/ and then runs the constraint writer, the
context check and the port table. ``make handoff-base`` does the same for
release 1.1 in build/barinas_ltm/handoff/. A failing check fails the
target. The views of release 1.2 were written from full-14's ECO database
(commit 50c21d1), and `make handoff` passed on them. Its abstract equals
full-13's and full-12's apart from the generator line, so the pins and
obstructions of releases 1.0 and 1.1 stand.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - barinas_ltm.gds
     - Layout
     - flow/lib/gds.sh, copied by ``make handoff``
   * - barinas_ltm.v
     - Final netlist, taps and fillers left out
     - flow/lib/final.tcl, copied by ``make handoff``
   * - barinas_ltm.spef
     - Parasitics of the final database from the platform's extraction
       rules, one set for every corner
     - flow/lib/final.tcl, copied by ``make handoff``
   * - barinas_ltm.lef
     - Abstract: outline, pins, VDD and VSS on M9, one obstruction per layer
     - flow/lib/handoff.tcl
   * - barinas_ltm_SS.lib, _TT.lib, _FF.lib
     - Timing models, each written in a session that holds its corner alone
     - flow/lib/handoff.tcl
   * - barinas_ltm_SS_early.lib, _TT_early.lib, _FF_early.lib
     - Early models for hold: each output arc lowered to its earliest path
     - flow/lib/handoff.tcl
   * - barinas_ltm_func_SS.sdc and the other five of func, shift and SS,
       TT, FF
     - Stand-alone constraints by mode and corner
     - scripts/handoff_sdc.tcl (``make handoff-sdc``)
   * - barinas_ltm_ports.rst
     - Port timing table of the three models and their early copies
     - scripts/handoff_port_table.py (``make handoff-ports``)
   * - barinas_ltm_context.rst
     - Model against flat block, port by port
     - scripts/handoff_context.py (``make handoff-context``)

The SRAM has a typical view only, so its arcs are the same in every model and
every figure that runs through it is an estimate. Of the ports, only scan_en
has paths into the macros (their enables). VDD and VSS appear in the models
as plain input pins.

Notes for the statistics block
------------------------------

From release 1.2 the block uses s_grid_tlast to find the start of the next
frame after a frame of another length (doc/interface.rst, Frame
realignment). Your grid source must therefore:

* set s_grid_tlast on the last beat of every frame, the 300th grid beat, and
  on no other beat, since any beat with TLAST ends the drop state;
* after a frame that it ended early, or after a reset of this block alone in
  mid-frame, send its next frame at once, without waiting on the pixel
  stream, on solve_done or on the gain stream, because the block is still
  inside its own frame and stays frozen until the missing beats arrive;
* after any such error, send the configuration again with the next frame if
  it sends configuration only when it changes.

A reset of your block alone in mid-frame, followed by a frame sent again
from its first beat, costs one solve with an unspecified base, and neither
the abandoned nor the repeated frame is solved. The frame after them is
solved exactly. Release 1.1 stays offset after it until this block is
reset.

Acceptance by the tone-apply block
----------------------------------

The hand-off is complete when the tone-apply block accepts the abstract and
the port timing. That acceptance is made in the tone-apply block's own flow,
and this project does not claim it. Before you accept, check that:

* your north-edge pins for m_gain_tdata[0] to [31], m_gain_tlast,
  m_gain_tready, m_gain_tuser, m_gain_tvalid and solve_done lie at the x
  positions above, on M5, in the same order;
* your own abstract leaves no shape or route across the shared edge on M1 to
  M7;
* your paths from those pins to your first registers, with your setup, fit
  in the 400 ps output budget at SS, and m_gain_tready leaves your register
  early enough to arrive within 380 ps at SS, with 30 ps of uncertainty;
* your hold checks on the gain stream pass with the early models read by
  read_liberty -min, and with the netlist and SPEF of this block;
* your registers on the shared pins are clocked at this block's mean
  arrival at each corner, since both budgets assume it.
