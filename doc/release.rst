Barinas-LTM releases
====================

A release is the hand-off of Barinas-LTM to the SoC integrator: the views
that ``make handoff`` writes from one clean ``make signoff`` of the
release's commit. Releases are named by their commit. Tags may mark them in
a local clone, but the landed repository carries only the branch. The
integration notes (doc/integration.rst) tell you how to place, connect,
power and time the block, and the interface page (doc/interface.rst) what
its ports do. Both describe the latest release.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Verdict
   * - 2.0 (not released)
     - none yet
     - full-15 (commit 9ac0000); full-16 (commits ed0bde6 to 0294ae8);
       full-17 (commit a9b8581); full-18 (layout daba62d, sign-off 43d7151);
       full-19 (commit 05acf31)
     - full-15: SIGNOFF FAIL on routing, drc and goals; full-16: SIGNOFF
       FAIL on slack, clocks and goals (runs/full-16.rst); full-17: SIGNOFF
       FAIL on routing (runs/full-17.rst); full-18: SIGNOFF OPEN on mutants
       alone (runs/full-18.rst); full-19: SIGNOFF OPEN on mutants alone
       (runs/full-19.rst); no release run
   * - 1.2
     - 7e1ae47
     - full-14 (commit 50c21d1), the ECO on full-13's database
     - base: SIGNOFF OPEN on mutants alone, as full-13; ECO: SIGNOFF OPEN
       on mutants alone; no release run
   * - 1.1
     - b945d90
     - full-13 (commit 2c21049)
     - SIGNOFF OPEN on mutants alone; no release run
   * - 1.0
     - 600d5c9
     - full-12 (commit d061988)
     - SIGNOFF OPEN on mutants alone; ``--release`` gives SIGNOFF FAIL on mutants alone

Rebuilding a release
--------------------

Each release rebuilds from its own commit, with the RTL, flow scripts and
make targets of that commit. A later commit can't stand in for it, because
the RTL and the targets change between releases, and release 1.2's ECO
files are not carried beyond it.

Check out the release's commit in a folder of its own, either as a
worktree of your clone or as a new clone, and link build/ in that checkout
to an empty folder outside it. Then run the release's targets from the
table below. For release 1.1:

.. code-block:: text

   git worktree add --detach ../barinas_ltm-1.1 b945d90
   cd ../barinas_ltm-1.1
   mkdir /var/cache/barinas_ltm/rebuild-1.1
   ln -s /var/cache/barinas_ltm/rebuild-1.1 build
   make signoff
   make handoff

From a new clone, run ``git clone barinas_ltm barinas_ltm-1.1`` and then
``git checkout --detach b945d90`` inside it instead of the first line.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Targets
     - Views
   * - 2.0 (not released)
     - none yet
     - ``make signoff``, then ``make handoff``
     - build/barinas_ltm/handoff/
   * - 1.2
     - 7e1ae47
     - ``make signoff``, then ``make handoff``
     - build/barinas_ltm_eco/handoff/
   * - 1.1
     - b945d90
     - ``make signoff``, then ``make handoff``
     - build/barinas_ltm/handoff/
   * - 1.0
     - 600d5c9
     - ``make signoff``, then ``make handoff``
     - build/barinas_ltm/handoff/

At 1.0, 1.1 and 2.0, ``make signoff`` builds every stage to GDS, runs the
sign-off command on signoff/barinas_ltm.toml and runs the own checks beside
it. At 1.2 it first builds release 1.1's stages in build/barinas_ltm/,
because the frozen design of release 1.2 is release 1.1's. It then patches
copies of the RTL and bench into build/barinas_ltm_eco/sources/, builds the
ECO from build/barinas_ltm/6_final.odb into build/barinas_ltm_eco/, signs
off both signoff/barinas_ltm.toml and signoff/barinas_ltm_eco.toml, and
runs the own checks on both final databases. ``make handoff`` at 1.2
writes the ECO's views, and ``make handoff-base`` writes release 1.1's
views from the same build. The ECO's build folder is fixed at
build/barinas_ltm_eco, so link build/ rather than setting BUILD.

Rebuilding release 1.0, 1.1 or 1.2 now fails the lock check, because the
locked testbench is release 1.2's patched bench and tb/barinas_ltm_tb.sv at
7e1ae47 and earlier differs from it. The other checks give the figures
recorded for that release.

The flow pins its thread counts, so a rebuild gives the same layout. Run
full-14 rebuilt release 1.1's stages from an empty folder, and its DEF and
netlist equal full-13's byte for byte (the GDS and SPEF differ only in
their date stamps). Give each release an empty build folder of its own.
The hand-off folder holds these views in every release.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - barinas_ltm.gds
     - Layout
   * - barinas_ltm.lef
     - Abstract: outline, pins, VDD and VSS on M9, one obstruction per layer
   * - barinas_ltm.v
     - Final netlist
   * - barinas_ltm.spef
     - Parasitics of the final database
   * - barinas_ltm_SS.lib, _TT.lib, _FF.lib, with an _early copy of each
     - Timing models per corner, late and early
   * - barinas_ltm_func_SS.sdc to barinas_ltm_shift_FF.sdc
     - Stand-alone constraints for each mode and corner
   * - barinas_ltm_ports.rst, barinas_ltm_context.rst
     - Port timing table, and the models against the flat block

IR drop, power and every path through a macro rest on the SRAM's typical
timing and power view, so they are estimates in every release.

Release 2.0
-----------

Release 2.0 is an all-layer revision of release 1.2. It keeps the outline
and die, the pins and their layers, the macro places and orientations, the
power grid, the zones, the port constraints, the twelve scan chains, the
spare groups and the Vt rules. It changes the RTL of the grid input and
builds the clock tree and every layer again.

The grid frame realignment of release 1.2 is written into ltm_grid_in, with
the same port behaviour (doc/interface.rst, Frame realignment). drop is now
an ordinary register in a scan chain, so the scan_en clear of the metal
version is gone. It joins the reset of the whole grid count and of
pin_valid, but not the reset of open, which has a process of its own (review
case 30), and it adds no gate on the path from s_grid_tvalid to
s_grid_tready. No spare cell is connected, and every spare group holds its
full set again. The spares are fixed once detailed placement has legalized
them, and the flow's spare check requires it.

The clock tree is built by the flow itself (flow/lib/cts.tcl) from the plan
in doc/spec.rst (Floorplan and clocking). A trunk of two BUFx16f runs from
the clk pin to the root on M6 and M7 with a wide rule (double width in
full-15, three times the minimum width after it). An H-tree
of four halvings along the core's length feeds 16 slices, and each slice
has taps and branch buffers. Every register and SRAM sits one leaf driver
below the tree: a gate copy, a leaf buffer for the ungated registers or an
SRAM buffer. Each tap, branch and leaf driver is sized within its kind to
its level's median arrival. The tree has no balance buffer and no dummy
load. The plan gives a mean register insertion of 378.7 ps at SS.

.. list-table:: Changes from release 1.2
   :header-rows: 1

   * - Area
     - Release 1.2
     - Release 2.0
   * - RTL
     - Freeze 4df8e6d with eco/rtl.patch applied to a copy
     - Freeze 5d9c79e, with the drop register in ltm_grid_in and in a scan
       chain, pixel frames that start only at s_pix_tuser, and assertions
       off in scan shift
   * - Testbench
     - Release 1.1's bench with eco/tb.patch applied to a copy
     - The same patched bench, now the locked testbench, and the ports
       bench (tb/barinas_ltm_ports_tb.sv) beside it
   * - Clock tree
     - Release 1.1's tree: an H-tree below clkbuf_0_clk, 1,927 balance
       buffers and 379 dummy loads (runs/baseline-1.2.rst)
     - Trunk, H-tree, taps, branches and sized leaf drivers built by the
       flow, with no balance buffer or dummy load
   * - Spare cells
     - Placed, 12 of 224 connected
     - Fixed from placement, none connected
   * - Layout
     - Full-13 with 22 nets routed again (full-14)
     - Every layer built again (full-15)
   * - Sign-off
     - signoff/barinas_ltm.toml and signoff/barinas_ltm_eco.toml
     - signoff/barinas_ltm.toml alone, with the release's targets on
       insertion, skew, power, hold and setup as goals
   * - Flow
     - The timing ECO routes every signal net again
     - The timing ECO routes only the nets that it frees, around every kept
       wire, as the last ECO and the last repair do (full-19)

The RTL freeze moved from 4df8e6d to f2627a1, because release 1.2's grid
frame realignment is now written into the RTL instead of a patch. It then
moved to 5d9c79e: the pixel input counted frames from whatever beat came
first after a reset of the block alone, so every later frame was offset
when the pixel source was not reset with the block, and the curve path's
starvation assertion fired in scan shift (runs/pixel-framing.rst). The
shift mode's constraints leave scan_en free from 403bf96
(runs/shift-mode.rst). The outline derived at the first freeze is kept.

Run full-15 built commit 9ac0000 with one ``make signoff`` from a clean
checkout and an empty build folder, followed by ``make handoff``. It gives
SIGNOFF FAIL, so release 2.0 has not been released and release 1.2 stays
the latest release. The double-width rule of the clock trunk and H-tree
breaks the kit's rule that a wire across its layer's direction may not be
an even multiple of the minimum width (36 markers of M6.W.3 and M7.W.3 in
drc, and two spacing markers in routing). Hold at FF is 7.3 ps against the
10 ps target, on paths into SRAM inputs. The mean insertion is 18.2 ps under
the plan against 15 ps allowed. runs/full-15.rst gives the causes and the
fixes.

Run full-16 built every layer again with the RTL frozen at 5d9c79e, the
shift mode with scan_en free, the wider trunk rule and the SRAM clock lead.
Its drc and routing checks pass, but a change to the last routes
(0294ae8, reverted since) moved the trunk and H-tree to M2 to M5 after the
last hold repair, so it gives SIGNOFF FAIL on slack, clocks and goals
(runs/full-16.rst). The hand-off views of full-16 were not written.

Run full-17 built the layout again with the clock trunk on a line of its
own (a9b8581). Its sign-off fails only on routing: 119 spacing markers
between signal wires and the wide-rule clock wires on M6 and M7, which the
flow's router did not report (runs/full-17.rst). Setup, hold, skew, the port
registers and the insertion plan pass.

Run full-18 built every layer again with the clock rule's spacing at
0.104 um (daba62d), and its ``make signoff`` at 43d7151, which changes only
the pending list, gives SIGNOFF OPEN on mutants alone, on its 'tool:' row
(runs/full-18.rst). Routing passes with 0 markers. ``make handoff`` passed
with all 19 views. The release bars (``signoff run --release``) allow
nothing open, so release 2.0 is not released on it.

Run full-19 took full-18's routed database through the timing ECO again
with the freed-net route (05acf31), so that every ECO of the flow routes
only the nets that it frees. Its first ``make signoff``, run beside ``make
handoff``, gave SIGNOFF FAIL on rtl alone: the check read the RTL a second
time with Yosys's coarse optimisations, and 705 registers then had no
partner. Run again alone on the same database, it gives SIGNOFF OPEN on
mutants alone, on its 'tool:' row, with rtl passing (runs/full-19.rst).
``make handoff`` passed with all 19 views. Release 2.0 is not released on
it, for the same reason as full-18.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Release 1.2 (full-14)
     - Release 2.0 (full-15)
     - Release 2.0 (full-19)
   * - Setup at SS, 1.0 GHz
     - +27.8 ps
     - +44.9 ps
     - +41.7 ps
   * - Hold at FF
     - +10.4 ps
     - +7.3 ps (target 10 ps, missed)
     - +14.0 ps
   * - Worst slew, capacitance
     - 285.9 ps, 16.62 fF
     - 9.1% and 24.2% under the limits at FF
     - 7.4% and 13.9% under the limits at FF
   * - Mean register insertion at SS, TT, FF
     - 471.4, 359.5, 295.6 ps
     - 360.5, 278.6, 231.9 ps
     - 393.5, 305.4, 255.5 ps
   * - Register skew at SS, FF
     - 60.6, 44.8 ps
     - 61.4, 38.4 ps
     - 67.2, 41.8 ps
   * - SRAM clock arrival at SS, from the register mean
     - 28 to 65 ps early
     - 20.4 ps early to 20.0 ps late
     - 33.7 to 10.0 ps early
   * - Clock power (estimate)
     - 15.95 mW
     - 8.18 mW
     - 8.06 mW
   * - Power in the sign-off analysis (estimate)
     - 89.57 mW
     - 81.66 mW
     - 81.80 mW
   * - Static IR drop (estimate)
     - 1.43% VDD, 1.59% VSS
     - 1.34% VDD, 1.51% VSS
     - 1.51% at the worse rail
   * - Cells, synthesized and routed
     - 80,791, 95,627
     - 80,353, 90,028
     - 80,922, 93,084
   * - Utilization, routed
     - 54.2%
     - 52.7%
     - 53.2%
   * - Mutants
     - 25 of 30 caught (26 needed), open
     - 25 of 30 caught (26 needed), open
     - 25 of 30 caught (26 needed), open

Conditions of use
^^^^^^^^^^^^^^^^^

The SoC balances the neighbours' registers on the shared pins to this
block's mean clock arrival behind the clk pin, and every port budget counts
from that mean. The new tree moves it earlier at every corner:

.. list-table:: Mean register arrival behind the clk pin (ps)
   :header-rows: 1

   * - Corner
     - Release 1.2 (full-14)
     - Release 2.0 (full-19)
     - Change
   * - SS
     - 448.2
     - 389.3
     - -58.9
   * - TT
     - 343.9
     - 302.3
     - -41.6
   * - FF
     - 284.3
     - 253.1
     - -31.2

The block's own constraints and context check move with the mean, so no
check of the block shows what the neighbours see. Release 2.0 may therefore
be used only under two conditions:

* The SoC rebalances its clock tree at every corner, so that the
  statistics and tone-apply registers on the shared pins meet this
  release's mean arrival. Without that, a neighbour's hold margin at FF
  shrinks by the change at FF. On full-19, m_gain_tdata[26] then has -5.2 ps
  of hold margin at FF, against 26.0 ps with the rebalance
  (doc/design_review.rst, case 27).
* The tone-apply and statistics owners accept the new port timing.
  doc/integration.rst gives the port tables at SS, TT and FF, with the
  hold margin that each neighbour would see without a rebalance.

The pins and obstructions of the abstract are kept, so the abstract is
expected to equal release 1.2's. Full-15's abstract equals it byte for
byte.

Not run for release 2.0:

* ``signoff run --release``, which is made only on a SIGNOFF PASS.

Limits of release 2.0:

* After a short frame or a reset of this block in mid-frame, the block
  recovers only if the source sends its next frame at once, as in release
  1.2.
* The SRAM model is typical only, at every corner.
* The README lists every known weakness of the block and its flow.

Release 1.2
-----------

Release 1.2 realigns the grid stream on s_grid_tlast (doc/interface.rst,
Frame realignment). In release 1.1 a grid frame of another length, such as
the one left when the statistics block is reset alone in mid-frame, offsets
every later frame until this block is reset. The change is a metal-only ECO
on release 1.1's routed database, so the cells, their places and the base
layers are those of full-13.

The frozen design is unchanged: its RTL, testbench, constraints and flow
scripts are release 1.1's, and make still rebuilds full-13's database. The
change lives in eco/. ``make eco-sources`` applies its patches to a copy in
build/barinas_ltm_eco/sources/, and ``make eco-final`` and ``make eco-gds``
(eco/eco.mk) build the change from build/barinas_ltm/6_final.odb into
build/barinas_ltm_eco/.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - eco/rtl.patch
     - The drop register in ltm_grid_in, with s_grid_tlast and scan_en
       brought to the unit (doc/spec.rst, Grid frame realignment)
   * - eco/tb.patch
     - Error frames in five runs of the bench, each with a source that
       keeps sending
   * - eco/edit.tcl
     - Finds the spares, the unit's reset and the nets to cut by query on
       full-13's final database, connects 12 spares and removes the wires
       of the nets whose pins change
   * - eco/route.py
     - Routes those nets alone, in a scratch copy of the design in which
       every other net is special wiring
   * - eco/splice.py
     - Copies the new wires into the edited database
   * - eco/final.tcl
     - Final database, DEF, netlist and SPEF with the fill kept, the spare
       rules and the timing of the new paths
   * - signoff/barinas_ltm_eco.toml
     - The ECO's sign-off configuration

The ECO adds, removes, moves and resizes no cell. Every wire outside the
change is kept exactly, because the router works on the scratch copy and
only the changed nets' wires are copied back. The change's wires run on M2
to M5 with cuts V1 to V4. M1 changes only by the bottom enclosures of the
new VIA12s on the pins, and M6 to M9 are unchanged.

.. list-table:: Changes from release 1.1
   :header-rows: 1

   * - Area
     - Release 1.1
     - Release 1.2
   * - Grid stream
     - s_grid_tlast ignored
     - Frame realignment on s_grid_tlast; after a short frame or a block
       reset in mid-frame the source must send its next frame at once
   * - RTL
     - Freeze 4df8e6d
     - Freeze 4df8e6d with eco/rtl.patch: the drop register, which holds
       grid_count[0] and pin_valid at 0
   * - Testbench
     - Twelve runs
     - The same twelve runs with the error frames of eco/tb.patch
   * - Layout
     - Full-13
     - Full-13 with 12 spares of the setup zone connected and 22 nets
       routed again (full-14)
   * - Sign-off
     - signoff/barinas_ltm.toml
     - Also signoff/barinas_ltm_eco.toml, with a [frozen] table that starts
       from full-13's final database and keeps base_layers, pins, outline,
       ports and M6 to M9, and without the allow entry for
       s_grid_tlast

The patched bench adds these error frames. After each, the frame that
starts after the TLAST beat must be exact, solve_done must keep its
one-cycle pulse, and no run may hang. The bench names each solve whose base
is unspecified and does not compare it.

.. list-table::
   :header-rows: 1

   * - Run
     - Error frame
   * - extremes
     - Long frame of 301 grid beats
   * - size_wide
     - Short frame, then a full frame sent without waiting
   * - stress
     - Frame abandoned and sent again from its first beat
   * - reset
     - Reset of the block inside a frame while the source keeps sending
   * - backpressure
     - Frame without TLAST, ended by TLAST on a configuration beat; TLAST
       on the last configuration beat of a normal frame

The locked bench passes unchanged on the patched RTL
(eco/design_locked_bench.json), with release 1.1's figures: a solve of
18,383 cycles and a latency of 14.

**The block is not signed off.** Run full-14 built release 1.1's stages
from an empty build folder with the frozen flow (``make -f flow/flow.mk
gds`` at cfdc43e, whose stage inputs equal 50c21d1's), and then ran ``make
signoff SIGNOFF_FLAGS=--record`` at 50c21d1, which found every base stage
up to date by its content key, built the ECO and signed off both
configurations. The rebuilt DEF and netlist equal full-13's byte for byte;
the GDS and SPEF differ only in their date stamps. The databases from global
routing on are not equal byte for byte, although every report of those
stages is the same. The base configuration's
verdict is full-13's: SIGNOFF OPEN on the mutants check alone, 27 checks
passing. The ECO's configuration
includes the same locked limits, names the patched design and bench, and
adds the [frozen] table and the ECO's own goals: no cell added, removed,
moved or resized, and no net routed again beyond the change's 22. Its
verdict on full-14 is SIGNOFF OPEN: 28 checks pass, and mutants is open
alone on its 'tool:' row (25 of 30, the same draw and survivors as the
base). Release 1.1's hand-off margins hold on the ECO: hold +10.4 ps at FF,
the worst slew 10.7% and the worst capacitance 27.9% under their limits.
These margins are read from the run's items and are not goals of the
configuration.

``make handoff`` passed on full-14's ECO database. Every model agrees with
the flat block within 5.1 ps (on s_grid_tlast at SS), the worst port hold
margin is 45.6 ps at FF (s_grid_tlast: 57.9 ps), and the abstract equals
release 1.1's apart from its generator line.

.. list-table:: Frozen figures
   :header-rows: 1

   * - Item
     - Release 1.1 (full-13)
     - Release 1.2 (full-14)
   * - Cells added, removed, moved or resized
     -
     - none
   * - Nets routed again
     -
     - 22, the nets whose pins change
   * - Spare cells connected
     - 0 of 224
     - 12 of 224
   * - Layers changed
     -
     - wires on M2 to M5, cuts V1 to V4, and the M1 enclosures of 21 new
       VIA12s; M6 to M9 held
   * - Setup at SS, 1.0 GHz
     - +27.8 ps
     - +27.8 ps
   * - Hold at FF
     - +10.4 ps
     - +10.4 ps
   * - Worst slew, capacitance
     - 285.9 ps, 16.62 fF
     - 285.9 ps, 16.62 fF
   * - s_grid_tlast to drop, setup at SS
     - no path
     - +339.7 ps
   * - s_grid_tlast to drop, hold at FF
     - no path
     - +27.6 ps

The other new paths are in doc/integration.rst (Grid frame end).

Not run for release 1.2:

* ``signoff run --release``, which is made only on a SIGNOFF PASS.
* A source that waits after a short frame or a block reset in mid-frame.
  The patched bench always sends on, and such a source leaves the block
  frozen by design, as in release 1.1.
* A full run with the timing ECO's freed-net route. Outside the change,
  release 1.2 keeps release 1.1's wires.

Limits of release 1.2:

* After a short frame or a reset of this block in mid-frame, the block
  recovers only if the source sends its next frame at once.
* drop is in no scan chain and is 0 at every capture, so scan patterns do
  not test the gates that set it.
* spare_setup3, the group nearest the grid pins, has one INVx1 and one
  DFFHQNx1 left.
* The limits of release 1.1 stand.

Release 2.0 writes the change into the RTL, and eco/ and the ECO's
configuration leave the repository with it. The limits that came from the
metal-only change therefore end with release 1.2:

* The twelve spares in use, and spares that were placed but not fixed.
* drop outside the scan chains, with its scan_en clear seen only by the
  scan shift simulation.
* The keep-out passes of the ECO's route, which were needed because the
  router does not apply end-of-line and corner rules against special
  wiring (8 markers, then 0, in a loop of at most four passes).
* The hold at SS on the untouched path from scan_in[5], which moved from
  +19.5 to +18.9 ps with no traced cause.
* The ECO's second configuration and its own mutants row, which repeated
  the base's draw and survivors.

Release 1.1
-----------

Release 1.1 hands off the views of run full-13, which built every stage of
commit 2c21049 from a clean checkout and an empty build folder
(runs/full-13.rst). The commits after 2c21049 up to the release change only
documents, run records, signoff/pending and runs/signoff.csv, none of which
is an input of a stage.

**The block is not signed off.** Full-13's verdict is SIGNOFF OPEN: 27
checks pass, and the mutants check is open alone, at 25 of 30 caught
against 26, on its 'tool:' row (runs/mutant-proofs.rst). Since the verdict
is not SIGNOFF PASS, no ``signoff run --release`` was made on full-13.

.. list-table:: Changes from release 1.0
   :header-rows: 1

   * - Area
     - Release 1.0
     - Release 1.1
   * - RTL
     - Freeze 94db090. One lane_half register, which synthesis merged with
       the read stage's half flag, drove 96 operand multiplexers of both
       lanes, and each macro's port multiplexers took their select from a
       decode of the phase register.
     - Freeze 4df8e6d. Six copies of the half flag, one per lane and
       operand, and one register of the next cycle's idle decode per macro,
       with the same cycle behaviour (``make select-copies``).
   * - Floorplan
     - Fixed outline, zones, macro columns, pins; target density 0.60
     - Unchanged; the abstract's pins and obstructions are the same. The
       empty west end is explained by trials (runs/west-end.rst).
   * - Spare cells
     - None
     - 16 groups of 14 cells (224 cells, 24.5 um2) in the three zones,
       gates and ties dont_touch, flops on register leaves of the tree
       (doc/integration.rst, Spare cells)
   * - Clock tree
     - Two trees below the clk pin, one for the gate copies and one for
       the free registers, sharing only the input buffers
     - One tree for the gate copies and the free registers
       (runs/clock-trunk.rst)
   * - Flow
     - Timing ECO with a whole reroute; last ECO on its extraction
     - The routed timing ECO timed on its own extraction, with a setting
       for a freed-net route (not used); a last repair on the extraction
       of the last ECO's route, with a 13 ps hold margin and a 296 ps slew
       aim (runs/hold-margin.rst)
   * - CI
     - Flow to placement in a persistent cache
     - Flow to placement in an empty folder of its own on every run

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Release 1.0 (full-12)
     - Release 1.1 (full-13)
   * - Setup at SS, 1.0 GHz
     - +24.0 ps
     - +27.8 ps
   * - Hold at FF
     - +3.1 ps
     - +10.4 ps
   * - Worst slew at SS, TT, FF (limit 320 ps)
     - 311.7, 312.2, 317.9 ps
     - 282.0, 281.7, 285.9 ps
   * - Port register arrival at SS (50 ps allowed)
     - 43.7 ps from the mean
     - 20.9 ps from the mean
   * - Mean register insertion delay at SS
     - 447.4 ps
     - 471.4 ps
   * - Static IR drop (estimate)
     - 1.61% VDD, 1.58% VSS
     - 1.43% VDD, 1.59% VSS
   * - Power in the sign-off analysis (estimate)
     - 88.3 mW
     - 89.6 mW
   * - Cells, synthesized and routed
     - 79,691, 98,203
     - 80,064, 95,627
   * - Utilization, routed
     - 54.6%
     - 54.2%
   * - Routing, DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass
   * - Mutants
     - 24 of 30 caught (26 needed), open
     - 25 of 30 caught (26 needed), open

``make handoff`` passed on full-13's database. Every port of every model
agrees with the flat block within 4.6 ps (10 ps allowed), the port table
meets every budget with the worst hold margin 45.6 ps at FF (27.2 ps in
1.0), and the abstract equals release 1.0's apart from its header, so the
statistics and tone-apply blocks keep their pin positions.

Not run for release 1.1:

* ``signoff run --release``, since the verdict is not SIGNOFF PASS.
* A full run with the timing ECO's freed-net route. Its trial on full-13's
  routed database met setup (runs/eco-incremental.rst), but the released
  flow still routes the whole block again after the timing ECO.
* The metal-only change that the spare cells serve; no spare is connected.

Limits of release 1.1:

* The SRAM clocks arrive 28 to 65 ps before the register mean at SS, and
  the register insertion delay at SS is 24 ps longer than in 1.0, so the
  SoC's tree must match a deeper block at the clk pin.
* The SRAM model is typical only, at every corner.
* The README lists every known weakness of the block and its flow.

Release 1.0
-----------

Release 1.0, commit 600d5c9, handed off the views of run full-12, which
built every stage of commit d061988 from a clean checkout and an empty
build folder. No commit between d061988 and 600d5c9 changes an input of any
stage: at 600d5c9, ``make gds`` on full-12's build folder found the inputs
of every stage unchanged and remade nothing.

**The block was not signed off.** The sign-off verdict of full-12 is
SIGNOFF OPEN, and ``signoff run --release`` on the same database gives
SIGNOFF FAIL, in both cases on the mutants check alone. Every other check
passes. The release run, from a checkout of commit f6e0c43 on full-12's
database, ended as follows:

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL barinas_ltm (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Limits of release 1.0:

* Hold and slew passed with little in hand: 3.1 ps of hold at FF and the
  worst slew 2.1 ps under the 320 ps limit. Release 1.1 takes both to the
  hand-off margins.
* The block carried no spare cells, so a functional fix needed new base
  layers.
