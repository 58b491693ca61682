Spare cells at placement and the tree
=====================================

The block had no spare cells, so a late functional fix needed new base
layers. flow/lib/spares.tcl now adds 16 groups of 14 cells after global
placement and scan stitching (doc/spec.rst, Spare cells). It finds the three
zones without macros from the SRAM instances' boxes and puts each group on
the placement row nearest its target. The gates and ties are dont_touch and
the flops hang on clk, so the tree builder puts them on register leaves.
check_spares, at the end of placement, the tree's repair and the final
stage, fails when a group is short of a cell, a cell has been resized, an
input is no longer tied or an output drives a net.

The trial ran stages 1 to 4 of commit 4df8e6d with this change, at the
flow's 4 threads (setup.tcl pins them over the command line), against the
baseline of the same commit without spares. Figures are the flow's
estimates (placement parasitics, SS for setup, FF for hold).

.. code-block:: text

   spares: 4 groups in the setup zone, 2.16 to 55.348 um
   spares: 8 groups in the middle zone, 154.228 to 271.674 um
   spares: 4 groups in the curve zone, 419.994 to 462.24 um
   spares: 16 groups of 14 cells
   check: 16 spare groups complete, 224 cells, 24.5 um2

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Baseline
     - With spares
   * - 3_place
     - Setup WNS / TNS (ps)
     - -1.8 / -3.1
     - -1.8 / -3.1
   * - 3_place
     - Hold WNS, before repair (ps)
     - -9.2
     - -9.2
   * - 3_place
     - Cells / utilization
     - 83,959 / 50.8%
     - 84,183 / 50.8%
   * - 4_1_tree
     - Balance buffers, rounds 1 and 2
     - 895, 779
     - 880, 676
   * - 4_cts
     - Setup WNS / TNS (ps)
     - +1.5 / 0.0
     - 0.0 / 0.0
   * - 4_cts
     - Hold WNS (ps)
     - +7.3
     - +9.0
   * - 4_cts
     - Hold buffers
     - 9,796
     - 10,853
   * - 4_cts
     - Cells / utilization
     - 97,169 / 54.2%
     - 98,337 / 54.4%

Placement slack is unchanged, since the spares come after global placement
and lie on no timed path. The tree differs: the 32 spare flops are sinks,
and the legalizer moved the cells that the groups displaced, so the
builder's clusters and the balance buffers changed (all 32 flops sit on
clknet_leaf_*_clk_regs nets or behind a balance buffer). Hold repair then
took a different number of buffers. The spares' own area is 0.06% of the
core; the rest of the change in utilization at the tree stage is hold
buffers, which move from run to run with the tree.

Full-12 went from 54.1% at the tree stage to 54.6% routed. The same rise
from 54.4% would end at about 54.9%, inside the 53% +/- 2 band by only a
tenth of a point, and any further hold buffers come out of that.

Every spare survived each stage, counted by name (spare_*) and master:

.. code-block:: text

   3_place   224 cells, 192 dont_touch
   4_1_tree  224 cells, 192 dont_touch
   4_cts     224 cells, 192 dont_touch
   NAND2x1 32, NOR2x1 32, AO22x1 16, AOI22x1 16, INVx1 32, BUFx2 32,
   DFFHQNx1 32, TIELOx1 16, TIEHIx1 16

Checks
------

scripts/check_floorplan.tcl counted every plain flop but the reset
synchronizer's first stage as a fault, and scripts/scan_shift_trace.py every
flop without scan. Both now leave out the cells that stages.tcl names by
spare_pattern, and check_floorplan.tcl has a spares rule (outside every SRAM
column, inputs tied, outputs free). tests/cases/floorplan_bad.tcl also
floats one spare input. On the trial's 3_place.odb:

.. code-block:: text

   ok   scan-chains (12 chains of 1200 to 1201 flops, 32 spare flops left out)
   ok   spares (224 cells)
   check_floorplan: 8 passed, 0 failed
   FAIL spares: spare_curve3_nand0/A is not tied          (bad case)
   scan_shift_trace: 32 spare flops left out of the chains
   scan_shift: PASS 12 chains of 1200 to 1201 flops shifted in 61 s
   FLOW FAIL: spare cells: spare_middle0_nand0 is a NAND2x2_ASAP7_75t_L;
     spare_middle0_nand0 has dont_touch 0; 31 spare flop cells, expected 32
                                                          (make test-spares)

signoff's early run passes (lock, placement, exceptions, constrained, sdc)
with 59,292 timed endpoints, as on the baseline's placement, so the tied D
pins add no endpoint. structure, equiv and rtl were run on the trial's
4_cts.odb in place of the final database. All three pass with no entry:
equiv proves 14,407 registers, the synthesized ones, since the spare flops
drive nothing, rtl proves 14,534 against the RTL, and structure finds no
constant output, unread input or undriven net among the spares. The electrical check was not run, since it needs extracted
parasitics. The kit's tie cells have no capacitance limit and the spares'
outputs have no load, so only the spare flops' clock pins enter it, as
registers on a leaf. signoff/barinas_ltm.toml needs no entry for the spares.

Not run: global routing, detailed routing, both ECOs and fill. The spares'
survival through them rests on dont_touch and on check_spares in the final
stage, which the next full run exercises.
