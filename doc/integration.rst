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

This page describes release 2.0 as it stands before its release. Its
figures come from run full-19 (commit 05acf31), which took full-18's
layout of the RTL frozen at 5d9c79e through the timing ECO with its
freed-net route and ran ``make signoff`` and ``make handoff``, unless a
table or paragraph names another run. Figures of release 1.2, given for
comparison, come from run full-14 (commit 50c21d1). Release 2.0 has not
been released (runs/full-19.rst), and
release 1.2 (commit 7e1ae47) is the one to integrate. Use
this page to plan the SoC's side of release 2.0, and the README for what is
open.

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
The block's own tree starts at the clk pin. The pin's only load is the
first trunk buffer, clkbuf_trunk_0 (BUFx16f), which is placed at the pin, so
no long wire hangs on the pin. clkbuf_trunk_0 and a second BUFx16f carry the
clock about 230 um on M6 and M7, with a wide rule, to the root
at the middle of the core, and an H-tree below the root feeds 16 slices
(doc/spec.rst, Floorplan and clocking). The pin's capacitance in the SS
model is 2.57 fF. Drive clk from a buffer at least as strong as BUFx4,
placed near the pin, because the port budgets and the timing models assume
that driver.

In release 1.2 the pin drove 80 um of wire to two BUFx12f that the last ECO
of the flow had added (11.2 fF at SS in the model). That ECO buffers only
the wire from the clk pin to its loads, and the pin's only load now sits at
the pin, so it adds no buffer in release 2.0.

rst_n is asynchronous and active low. It is synchronized inside the block,
and it is still timed as a functional input against the 380 ps budget, so
route it from a register on clk or from a reset controller in the clk
domain. The minimum low time and the behaviour in reset are given in
doc/interface.rst.

The scan chains are twelve chains of 1,200 to 1,201 flops from scan_in[i] to
scan_out[i], 14,405 flops in all. The grid input's drop register shifts in one
of them like any other register, and the spare flops are in none. Connect
them to the SoC's test controller, which shifts them at 100 MHz with scan_en
high. scan_en is held low in functional mode. The shift mode leaves it free
and times it at 100 MHz as an input with the 2.0 ns budget of the other test
ports, to every scan flop's SE pin, every clock gate and the macro enables,
so every scan flop is timed through both SI and D in that mode. Between
shift and capture scan_en must settle within one shift period (10 ns) of the
clock edge that changes it. The flow repairs the same paths at 1.0 GHz with
a ten-cycle multicycle path on scan_en.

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
and every output is left open. The spare flops are clocked, ungated, by a
leaf buffer of the tree like the other ungated registers, so a fix that uses
one changes no net of the tree. Every spare is fixed once detailed placement
has legalized it (FIXED in the DEF), so no later stage moves it. The gates
and ties are dont_touch in the database, and odb refuses to reconnect a
dont_touch cell (ODB-0370), so clear the mark on each spare that the fix
uses before you connect it.

A metal-only change keeps every cell and its place and changes only V1 and
the layers above it, apart from the M1 enclosures of the new V1 vias on the
pins. In ASAP7 every cell pin is an M1 shape inside the cell, and
the flow routes signals on M2 to M7, so each spare pin is reached by a V1
via from M2. To use a spare gate, cut its input wire from the tie net on M2
or above, and join its pins to the new nets through V1 vias and wires on M2
and up. The fix's own sign-off configuration can then keep base_layers in
its [frozen] table, since every spare is already placed. The rows, taps,
supplies and fill do not change.

Release 2.0 connects no spare, and every group, spare_setup3 included,
holds its full set of cells. That leaves 48 cells in the setup zone, 96 in
the middle zone and 48 in the curve zone, ties not counted. Release 1.2 used
12 spares of the setup zone for the grid frame realignment (doc/release.rst),
which release 2.0 synthesizes from the RTL.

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
figure below is an estimate. The sign-off analysis adds the 1.8 mW per SRAM
that the specification sets for IR analysis to each SRAM's power on the
workload. The second column below is the same static analysis with the
SRAMs at their workload power alone, from signoff/barinas_ltm_workload.toml
(``make ir-workload``, runs/ir-workload.rst). The sign-off analysis gives
the larger drop of the two.

.. list-table:: Power and static IR drop (full-15, commit 9ac0000)
   :header-rows: 1

   * - Figure
     - Sign-off analysis
     - SRAMs at workload power
   * - Power per SRAM
     - 4.64 mW
     - 2.84 mW
   * - Power of the ten SRAMs
     - 46.4 mW
     - 28.4 mW
   * - Power of the block
     - 81.7 mW
     - 63.7 mW
   * - Supply current at 0.63 V, per rail
     - 130 mA
     - 101 mA
   * - Static IR drop at the bump points, VDD
     - 1.34% (9.4 mV)
     - 0.97% (6.8 mV)
   * - Static IR drop at the bump points, VSS
     - 1.51% (10.6 mV)
     - 1.21% (8.5 mV)

The three blocks of the SoC draw 260.8 mW (414 mA per rail) in the sign-off
analysis and 206.8 mW (328 mA) on the workload alone. Release 1.2 drew
89.6 mW in the sign-off analysis, with a drop of 1.59% on VSS.

The block's drop is measured from ideal sources at the bump points, and the
drop of the SoC's bumps and any metal above M9 adds to it. If the SoC holds
the whole drop to 2% of the supply, the path from each bump to the straps
may drop at most 0.49% (3.1 mV), which is 2% less the larger rail's drop in
the sign-off analysis. With the current shared evenly by the eleven bumps of
a rail (about 11.8 mA each), that is 0.26 ohm at most from each bump to the
straps under it.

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

.. list-table:: Mean clock arrival at the registers (full-19, commit 05acf31)
   :header-rows: 1

   * - Corner
     - Functional (ps)
     - Scan shift (ps)
   * - SS
     - 393.5
     - 393.5
   * - TT
     - 305.4
     - 305.4
   * - FF
     - 255.5
     - 255.5

Each mode's files hold the mean arrival of that mode.

Grid frame end
^^^^^^^^^^^^^^

In releases 1.0 and 1.1 s_grid_tlast has no load and no arc in the models.
From release 1.2 the block reads it to find the next frame after a frame of
another length, and it has a setup and a hold arc at every corner. Release
1.2 carried that logic in spare cells of a metal-only change. In release 2.0
s_grid_tlast feeds the synthesized logic of the grid input (ltm_grid_in),
which ends at the drop register and is placed and repaired like the rest of
the grid input. It keeps the 380 ps input budget of the other grid inputs.
Its margins are in the port tables below, and against release 1.2's in
barinas_ltm_port_compare.rst (Clock arrival and the SoC tree).

Clock arrival and the SoC tree
------------------------------

The port budgets count from the mean clock arrival at the block's registers,
and the SoC's tree balances the neighbours' registers on the shared pins to
that mean. The mean register arrival behind the clk pin is therefore an
interface figure like a pin position. The SoC's tree is built for it, and a
release that moves it changes the timing that the neighbours see at every
port. The block's own constraints and the context check count from the
block's own mean, so they pass whatever the change, and no check of the
block shows it.

Release 2.0 builds the clock tree again with a short trunk and without
balance buffers, so its mean arrival comes earlier than release 1.2's at
every corner. The shift below is release 1.2's arrival less release 2.0's.
The ratios give each corner's arrival as a fraction of the arrival at SS.

.. list-table:: Mean register arrival behind the clk pin
   :header-rows: 1

   * - Corner
     - Release 1.2, full-14 (ps)
     - Release 2.0, full-19 (ps)
     - Shift (ps)
     - Ratio to SS, 1.2
     - Ratio to SS, 2.0
   * - SS
     - 448.2
     - 389.3
     - 58.9
     - 1.000
     - 1.000
   * - TT
     - 343.9
     - 302.3
     - 41.6
     - 0.767
     - 0.777
   * - FF
     - 284.3
     - 253.1
     - 31.2
     - 0.634
     - 0.650

Full-19 moves the mean arrival behind the clk pin 58.9 ps earlier at SS,
41.6 ps at TT and 31.2 ps at FF. The shift is smaller at FF because most of
the delay that the new tree saves is cell delay, which scales by about 0.6
from SS to FF while wire delay does not.

Before you use release 2.0, rebalance the SoC's clock tree at each corner by
that corner's shift. The clock pins of every SoC register on a port of this
block must then arrive earlier by the shift than they did for release 1.2.
These are the statistics block's registers on the grid and pixel streams,
the tone-apply block's on the gain stream and solve_done, the register that
drives rst_n, and the test controller's on the scan ports. Where the ratios
of the two releases differ, a delay change in the SoC's tree that matches
the shift at SS does not match it at TT and FF, so time the rebalance at
all three corners.

Without a rebalance, the neighbours' registers stay at release 1.2's mean.
Each output of this block then changes earlier by the shift against the
register that captures it, so its hold margin shrinks by the shift and its
setup margin grows by it. Each input is captured earlier, so its setup
margin shrinks and its hold margin grows. Output hold at FF is the tightest
case. In release 1.2, m_gain_tdata[3] had a hold margin of 53.1 ps at FF
and scan_out[1] one of 52.4 ps. In release 2.0 the tightest bit of
m_gain_tdata is bit 26, at 26.0 ps with the rebalance and -5.2 ps without
it (full-19):

.. list-table:: Hold margin at FF, the two tightest outputs of release 1.2
   :header-rows: 1

   * - Port
     - Release 1.2 (ps)
     - Release 2.0, rebalanced (ps)
     - Release 2.0, not rebalanced (ps)
   * - m_gain_tdata[3]
     - 53.1
     - 26.0 (m_gain_tdata[26])
     - -5.2 (m_gain_tdata[26])
   * - scan_out[11:0], worst bit
     - 52.4
     - 72.1
     - 40.9

``make handoff`` ends with ``make port-compare``, which writes
barinas_ltm_port_compare.rst into the hand-off folder with
scripts/port_compare.py. It reads the hand-off's port table and release
1.2's (tests/cases/release_1_2_ports.rst, copied from full-14's hand-off).
It gives the mean arrival at each corner with its shift and ratios, the
worst setup and hold margin at each corner without a rebalance, and each
port's setup and hold margins in release 1.2 and in release 2.0 with and
without the rebalance. Margins below zero are in bold. The script fails
when either release lacks a corner's table or a port that the other has.

Release 2.0 may be used only when both of these conditions are met:

* The SoC's clock tree is rebalanced at SS, TT and FF by the shift above.
* The tone-apply and statistics owners accept release 2.0's port timing,
  from the port tables below and barinas_ltm_port_compare.rst. Their
  acceptance of release 1.2's port timing does not carry over.

The abstract keeps its pins and obstructions, so the acceptance of the
abstract stands if release 2.0's abstract equals release 1.2's (Hand-off views).

Timing models
-------------

Each corner has a timing model (barinas_ltm_SS.lib, _TT.lib and _FF.lib),
written by flow/lib/handoff.tcl from the final database with the functional
constraints and scan_en released. The models hold no on-chip variation and
no SRAM derate, so your own derates apply to them. Their arcs count from the
clk pin as a top that drives clk sees it. The model was written with the
BUFx4 on clk, as sign-off drives it, and then the BUFx4's delay into the
lumped pin capacitance was taken out of every clock arc. The library's
comment line gives that delay. A much stronger or weaker clock driver will
move the arcs by a few picoseconds.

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
for setup and 8 ps for hold, without on-chip variation. Full-15's tables
follow.

.. list-table:: Port timing at SS (full-19, commit 05acf31): insertion delay 344.0 to 426.7 ps, mean register arrival 389.3 ps behind the clk pin
   :header-rows: 1

   * - Port
     - Dir
     - Setup or clock-to-output, max (ps)
     - Hold or clock-to-output, min (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - m_gain_tdata[31:0]
     - out
     - 637.1 [16]
     - 464.8 [25]
     - 322.2
     - 67.5
   * - m_gain_tlast
     - out
     - 560.3
     - 535.8
     - 399.0
     - 138.5
   * - m_gain_tready
     - in
     - -8.5
     - 272.4
     - 209.2
     - 108.9
   * - m_gain_tuser
     - out
     - 538.0
     - 511.1
     - 421.3
     - 113.8
   * - m_gain_tvalid
     - out
     - 563.7
     - 540.6
     - 395.6
     - 143.3
   * - rst_n
     - in
     - -240.1
     - 275.3
     - 440.8
     - 106.0
   * - s_grid_tdata[63:0]
     - in
     - -208.5 [41]
     - 278.8 [27]
     - 409.2
     - 102.5
   * - s_grid_tlast
     - in
     - -206.6
     - 269.2
     - 407.3
     - 112.1
   * - s_grid_tready
     - out
     - 557.4
     - 527.9
     - 401.9
     - 130.6
   * - s_grid_tuser
     - in
     - 71.0
     - 290.5
     - 129.7
     - 90.8
   * - s_grid_tvalid
     - in
     - 61.2
     - 288.3
     - 139.5
     - 93.0
   * - s_pix_tdata[31:0]
     - in
     - -196.7 [25]
     - 286.2 [24]
     - 397.4
     - 95.1
   * - s_pix_tlast
     - in
     - -188.8
     - 264.9
     - 389.5
     - 116.4
   * - s_pix_tready
     - out
     - 572.9
     - 544.0
     - 386.4
     - 146.7
   * - s_pix_tuser
     - in
     - -42.9
     - 276.9
     - 243.6
     - 104.4
   * - s_pix_tvalid
     - in
     - -72.2
     - 272.2
     - 272.9
     - 109.1
   * - scan_en (estimate)
     - in
     - 530.7
     - 121.5
     - 8670.0
     - 259.8
   * - scan_in[11:0]
     - in
     - -127.6 [8]
     - 312.7 [5]
     - 328.3
     - 68.6
   * - scan_out[11:0]
     - out
     - 775.9 [11]
     - 525.7 [0]
     - 183.4
     - 128.4
   * - solve_done
     - out
     - 530.0
     - 508.2
     - 429.3
     - 110.9

.. list-table:: Port timing at TT (full-19, commit 05acf31): insertion delay 268.9 to 331.4 ps, mean register arrival 302.3 ps behind the clk pin
   :header-rows: 1

   * - Port
     - Dir
     - Setup or clock-to-output, max (ps)
     - Hold or clock-to-output, min (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - m_gain_tdata[31:0]
     - out
     - 466.6 [16]
     - 352.2 [25]
     - 405.7
     - 41.9
   * - m_gain_tlast
     - out
     - 418.7
     - 401.0
     - 453.6
     - 90.7
   * - m_gain_tready
     - in
     - -26.6
     - 217.2
     - 314.3
     - 77.1
   * - m_gain_tuser
     - out
     - 404.5
     - 385.9
     - 467.8
     - 75.6
   * - m_gain_tvalid
     - out
     - 422.3
     - 406.4
     - 450.0
     - 96.1
   * - rst_n
     - in
     - -197.7
     - 222.3
     - 485.4
     - 72.0
   * - s_grid_tdata[63:0]
     - in
     - -174.2 [41]
     - 224.5 [15]
     - 461.9
     - 69.8
   * - s_grid_tlast
     - in
     - -172.3
     - 215.2
     - 460.0
     - 79.1
   * - s_grid_tready
     - out
     - 416.9
     - 398.8
     - 455.4
     - 88.5
   * - s_grid_tuser
     - in
     - 18.3
     - 230.8
     - 269.4
     - 63.5
   * - s_grid_tvalid
     - in
     - 12.2
     - 226.8
     - 275.5
     - 67.5
   * - s_pix_tdata[31:0]
     - in
     - -167.8 [25]
     - 230.9 [24]
     - 455.5
     - 63.4
   * - s_pix_tlast
     - in
     - -163.7
     - 217.0
     - 451.4
     - 77.3
   * - s_pix_tready
     - out
     - 431.9
     - 410.4
     - 440.4
     - 100.1
   * - s_pix_tuser
     - in
     - -52.0
     - 222.3
     - 339.7
     - 72.0
   * - s_pix_tvalid
     - in
     - -72.4
     - 219.8
     - 360.1
     - 74.5
   * - scan_en (estimate)
     - in
     - 434.2
     - 96.4
     - 8853.5
     - 197.9
   * - scan_in[11:0]
     - in
     - -75.7 [8]
     - 232.5 [4]
     - 363.4
     - 61.8
   * - scan_out[11:0]
     - out
     - 614.0 [11]
     - 403.7 [0]
     - 258.3
     - 93.4
   * - solve_done
     - out
     - 394.4
     - 380.0
     - 477.9
     - 69.7

.. list-table:: Port timing at FF (full-19, commit 05acf31): insertion delay 223.5 to 277.6 ps, mean register arrival 253.1 ps behind the clk pin
   :header-rows: 1

   * - Port
     - Dir
     - Setup or clock-to-output, max (ps)
     - Hold or clock-to-output, min (ps)
     - Setup margin (ps)
     - Hold margin (ps)
   * - m_gain_tdata[31:0]
     - out
     - 369.8 [16]
     - 287.1 [26]
     - 453.3
     - 26.0
   * - m_gain_tlast
     - out
     - 338.1
     - 324.5
     - 485.0
     - 63.4
   * - m_gain_tready
     - in
     - -33.0
     - 189.7
     - 369.9
     - 55.4
   * - m_gain_tuser
     - out
     - 328.3
     - 314.4
     - 494.8
     - 53.3
   * - m_gain_tvalid
     - out
     - 342.1
     - 329.4
     - 481.0
     - 68.3
   * - rst_n
     - in
     - -171.9
     - 193.0
     - 508.8
     - 52.1
   * - s_grid_tdata[63:0]
     - in
     - -153.3 [41]
     - 194.5 [32]
     - 490.2
     - 50.6
   * - s_grid_tlast
     - in
     - -150.0
     - 184.7
     - 486.9
     - 60.4
   * - s_grid_tready
     - out
     - 337.8
     - 322.9
     - 485.3
     - 61.8
   * - s_grid_tuser
     - in
     - -8.3
     - 198.4
     - 345.2
     - 46.7
   * - s_grid_tvalid
     - in
     - -13.0
     - 194.8
     - 349.9
     - 50.3
   * - s_pix_tdata[31:0]
     - in
     - -148.0 [25]
     - 197.9 [11]
     - 484.9
     - 47.2
   * - s_pix_tlast
     - in
     - -146.2
     - 189.4
     - 483.1
     - 55.7
   * - s_pix_tready
     - out
     - 351.0
     - 334.0
     - 472.1
     - 72.9
   * - s_pix_tuser
     - in
     - -53.6
     - 190.3
     - 390.5
     - 54.8
   * - s_pix_tvalid
     - in
     - -68.4
     - 191.1
     - 405.3
     - 54.0
   * - scan_en (estimate)
     - in
     - 380.6
     - 82.4
     - 8956.3
     - 162.7
   * - scan_in[11:0]
     - in
     - -46.4 [8]
     - 197.5 [1]
     - 383.3
     - 47.6
   * - scan_out[11:0]
     - out
     - 518.8 [11]
     - 333.2 [0]
     - 304.3
     - 72.1
   * - solve_done
     - out
     - 317.1
     - 305.4
     - 506.0
     - 44.3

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

.. list-table:: Model against flat block, worst difference of slack, model less flat (full-15, commit 9ac0000)
   :header-rows: 1

   * - Corner
     - Input setup (ps)
     - Input hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - SS
     - +4.8 (s_grid_tdata[63:0])
     - -4.4 (s_grid_tdata[63:0])
     - +0.6 (m_gain_tdata[31:0])
     - -0.6 (s_grid_tready)
   * - TT
     - +3.1 (s_grid_tdata[63:0])
     - -2.9 (s_grid_tdata[63:0])
     - +0.6 (s_grid_tready)
     - -0.6 (s_grid_tready)
   * - FF
     - +2.1 (s_grid_tuser)
     - -2.0 (s_grid_tdata[63:0])
     - +0.6 (m_gain_tdata[31:0])
     - -0.6 (s_grid_tready)

On full-15 every port agrees within 4.8 ps at every corner (10 ps
allowed), and the check passes. On full-19 it passes within 4.9 ps at SS
(s_grid_tdata), 3.2 ps at TT and 2.2 ps at FF (s_grid_tuser)
(barinas_ltm_context.rst). Release 1.2's views agreed within 5.1 ps, with
the largest differences on s_grid_tlast, whose path then ran through spare
buffers and gates to the drop register. On full-7's views output hold did
not agree (14 to 23 ps, the single late arc above), and the early models
close that gap.

Hand-off views
--------------

``make handoff`` writes every view of release 2.0 into
build/barinas_ltm/handoff/ and then runs the constraint writer, the context
check, the port table and the comparison with release 1.2's port timing
(``make port-compare``). A failing check fails the target. The views of
release 2.0 were written from full-19's final database (commit 05acf31),
and ``make handoff`` passed on them with all 19 views, run beside ``make
signoff`` on the same build folder. The abstract equals full-18's, full-17's
and full-16's byte for byte. Full-15's equalled release 1.2's, and
full-16's was not compared with either. The views of releases 1.0 to 1.2 are built from
their own commits (doc/release.rst).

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
   * - barinas_ltm_port_compare.rst
     - Mean arrival and port margins against release 1.2's, with and
       without the SoC's rebalance
     - scripts/port_compare.py (``make port-compare``)

The SRAM has a typical view only, so its arcs are the same in every model and
every figure that runs through it is an estimate. Of the ports, only scan_en
has paths into the macros (their enables). VDD and VSS appear in the models
as plain input pins.

Notes for the statistics block
------------------------------

From release 1.2 the block uses s_grid_tlast to find the start of the next
frame after a frame of another length (doc/interface.rst, Frame
realignment), and release 2.0 realigns frames as release 1.2 does. Your
grid source must therefore:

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

Your pixel source must set s_pix_tuser on the first beat of every frame,
because the block starts a pixel frame only at such a beat and discards
every other beat outside a frame. After a reset of this block alone, your
pixel source may keep its presented beat and go on with its frame: the block
discards the rest of that frame and takes your next frame whole. After a
grid frame that changes W or H, start no pixel frame of the new size before
the solve_done that follows it, and none of the old size after it
(doc/interface.rst, Pixel and gain streams).

Notes for the tone-apply block
------------------------------

A gain beat presented when a reset of this block acts is withdrawn, and the
gains of the pixel beats in flight are lost, so the gain frame in progress
ends without TLAST. The next gain beat after the reset carries m_gain_tuser
and starts a whole frame.

Acceptance by the tone-apply block
----------------------------------

The hand-off is complete when the tone-apply block accepts the abstract and
the port timing. For release 2.0 the statistics block accepts the port
timing of its streams as well (Clock arrival and the SoC tree). That
acceptance is made in the neighbours' own flows, and this project does not
claim it. Before you accept, check that:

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
  arrival at each corner, since both budgets assume it. For release 2.0
  that means the rebalanced SoC tree, and barinas_ltm_port_compare.rst
  shows what each of your pins would see without it.
