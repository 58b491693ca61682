Tree-stage area and skew
========================

Full-7's routed database sits at 57.1% utilization against 53% +/- 2, and
its register skew at SS reads 80.3 ps against 80. This pass finds the causes
in the placement and tree stages and runs the changed flow from the reused
synthesis through global routing (5_1_grt). Routing, the timing ECO and
sign-off were not run.

A buffer on every flop output
-----------------------------

Full-7's placement carried 19,850 buffers named ``gainN``. All of them come
from ``repair_design`` at placement. This OpenROAD release takes
``-buffer_gain`` as ``-pre_placement`` (RSZ-0149), which buffers a driver
whose load exceeds four times the mean input capacitance of its largest
usable size. The scan flops are on the dont-use list (``SDF*``), so that
synthesis maps plain flops. The resizer therefore finds no usable size of
SDFHx1, counts its input capacitance as zero, and buffers every flop output
with more than 0.58 fF of pin load, where a BUFx2 input (0.52 fF) stops paying off. The buffer takes
every load, so the flop drives the buffer alone:

.. code-block:: text

   Net net16661  (gain16661/Y, BUFx2; its input is the QN of one SDFHx1 alone)
    _091032_/A input (INVx1_ASAP7_75t_L) 0.437-0.599
    g_lane[0].u_lane.accumulator_m2[19]$_DFF_P_/SI input (SDFHx1_ASAP7_75t_L) 0.452-0.567

Every scan input sat behind such a buffer, 12,961 of them right after their flop. The cause is
therefore not the scan stitching. Every flop output was buffered, and the
scan input was one of its loads.

The flow now releases the scan flop masters that the netlist holds
(``set_dont_use_cells`` in flow/lib/common.tcl). Their other sizes stay
barred. A trial that released every SDFH size gave the same 52.6%, because
the same step then upsized 9,864 flops to SDFHx4. With SDFHx1 alone, a flop
output gets a buffer only where its load exceeds four times its own input
capacitance (about 2.6 fF). 10,331 scan inputs are now driven straight from
the previous flop's QN. The 4,079 others sit on flop outputs whose load
exceeds that, where the buffer serves the function.

Hold repair at the tree then puts buffers on the scan hops that need them
at FF. Before repair, 2,019 scan inputs missed hold and 2,909 more lay
within the 10 ps margin. Buffers that end at a scan input went from 1,340 to
3,951, and the hold buffers from 8,394 to 10,619. The margin stays at 10 ps,
so that the tree's hold is not below full-7's.

The 50 ps offset on the ungated leaves
--------------------------------------

Leaf balancing counted the registers on ungated leaf nets 50 ps earlier than
the estimate (``direct_leaf_route_ps``). That figure was measured on full-3
and full-4, whose balance chains ended in a BUFx2 and left up to 175 ps of
clock slew. The same change (7ec0c6d) ended each chain in a BUFx8, and the
gap went away with it. On the full-7 tree the placement estimate falls short
of extraction by about the same amount for both classes. The offset then
made the ungated leaves late:

.. list-table:: Full-7 register latency by class, mean (range), ps
   :header-rows: 1

   * - Class
     - Registers
     - SS, tree estimate
     - SS, extracted
     - FF, tree estimate
     - FF, extracted
   * - ungated leaf
     - 2,133
     - 513.6 (498.6 to 539.8)
     - 520.5 (489.8 to 543.6)
     - 332.4
     - 330.0
   * - behind a gate copy
     - 12,278
     - 478.0 (463.4 to 503.7)
     - 491.2 (465.5 to 526.1)
     - 308.7
     - 313.0

The extracted figures come from the final database in the build folder,
which is full-6's final stage on the same stages 1 to 5 (skew 78.1 ps). On
that database the estimate is 6.8 ps short for the ungated leaves and 13.2
ps short for the gated registers at SS, and at FF it is 2.4 ps long and 4.7
ps short. The ungated leaves' lead of 35 ps in the estimate was kept after
routing. The offset is removed.

Buffers under the gate copies
-----------------------------

The tree builder treats each gate copy's output as a clock net of its own.
Under every copy of 20 registers it put a BUFx12 root and two BUFx12
branches, 2,247 buffers of 536 um2, with 652 of the 861 dummy loads. The
copies were placed to drive their own clusters, so the tree stage now puts
each copy's output net on the builder's skip list. ``set_cts_config
-skip_nets`` fails in this release, so cts.tcl calls
``cts::set_skip_clock_nets`` directly.

An ICGx2 took 50 ps on average and up to 99 ps at SS into a spread cluster,
and the skew at the tree came to 85.4 ps in that trial. The copies are now
ICGx5 (33 um2 more over 749 copies), and the skew at the tree is 51.0 ps.

Results
-------

.. list-table:: Cells and area by class at 4_cts (um2; core 40,745 um2)
   :header-rows: 1

   * - Class
     - full-7
     - this pass
   * - logic
     - 59,771, 6,377.7
     - 59,771, 6,377.6
   * - flops
     - 14,411, 5,252.7
     - 14,411, 5,252.7
   * - buffers from repair before placement
     - 19,848, 2,495.5
     - 8,113, 1,639.6
   * - hold buffers
     - 8,394, 611.9
     - 10,619, 774.1
   * - clock tree buffers
     - 2,755, 619.1
     - 456, 82.8
   * - clock tree dummy loads
     - 861, 109.7
     - 209, 27.8
   * - balance buffers
     - 1,553, 215.8
     - 649, 110.4
   * - clock gates and copies
     - 749, 207.5
     - 749, 240.2
   * - other buffers
     - 829, 132.5
     - 847, 134.9

.. list-table:: Stage figures (utilization from scripts/check_floorplan.tcl)
   :header-rows: 1

   * - Stage
     - Figure
     - full-7
     - this pass
   * - 3_place
     - cells, utilization
     - 94,805, 52.6%
     - 83,087, 50.5%
   * - 3_place
     - setup, hold
     - -46.3, -4.8 ps
     - -24.7, -4.8 ps
   * - 4_cts
     - cells, utilization
     - 109,171, 57.0%
     - 95,824, 53.6%
   * - 4_cts
     - setup, hold
     - -21.4, +5.3 ps
     - -33.6, +6.2 ps
   * - 4_cts
     - skew SS, FF (estimated)
     - 76.4, 61.5 ps
     - 51.0, 55.8 ps
   * - 5_1_grt
     - cells, utilization
     - 109,251, 57.0%
     - 95,872, 53.6%
   * - 5_1_grt
     - setup, hold
     - +14.5, +2.5 ps
     - +8.2, -5.2 ps
   * - 5_1_grt
     - skew SS, FF (placement estimate; global-route parasitics)
     - 
     - 51.0, 55.8 ps; 41.6, 26.8 ps

At the tree the ungated leaves now average 440.6 ps at SS and the gated
registers 438.4 ps (295.0 and 285.8 ps at FF). Adding full-7's per-class
shortfall of the estimate gives 48.6 ps at SS and 49.4 ps at FF after
extraction. The latest registers (u_mem_black_rhs.read_done and the reset
synchronizer, 474.2 ps) share the westmost leaf with an SRAM clock pin, and
the earliest lie behind gate copies at 423.2 ps.

Open items
----------

* Placement now reads 50.5%, which fails ``make check-floorplan`` (51% at
  least) on 3_place. The tree stage adds 3.1 points, so the routed database
  should land near 53.7%.
* Setup at the tree is 12 ps worse than full-7 and 6 ps worse at global
  route, on the listed stall path (u_setup.level[1] to u_config.swap). Its
  capture register is on an ungated leaf, and full-7's offset clocked that
  leaf about 35 ps late, which the path used as margin.
* Hold at global route reads -5.2 ps on five scan inputs (scan_in[3] into
  u_sequencer.u_prolong, -7.5 ps, is the worst path). The tree stage repaired
  them to +10 ps on placement estimates. The global-route stage repairs no
  hold, and the timing ECO repairs hold on extracted parasitics.
* Clock slew at the registers reads up to 117.6 ps at the tree (estimated),
  against 56.5 ps on full-7 and the 60 ps limit. It comes from 12 of the 749
  gate copies, each over a cluster that spans more than 40 um
  (u_window_red.u_gate.u_cell_copy4, 110 um, is the worst). Every copy under
  40 um stays below 60 ps. The next change is to skip only copies whose
  output net spans 40 um or less (``getTermBBox`` half-perimeter), so that
  the 21 spread ones keep a tree. It was written but not run, so it is not
  in this change.
* Not checked: detailed routing, extraction, the ECO and sign-off. The
  per-class shortfall of the estimate was measured on a tree with buffers
  under the gate copies, so the projection for ICGx5 copies that drive their
  clusters directly rests on that tree.
