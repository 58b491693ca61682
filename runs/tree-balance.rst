Tree balance after full-8
=========================

Full-8 (commit 963469e) missed three clock items at sign-off: register skew
123.1 ps at SS against 80, port registers 75.7 ps from the mean (50
allowed), and clock slew 63.9 ps at TT on three registers. Its tree stage
had estimated 90.2 ps of skew at SS. This record finds the causes at the
tree stage and judges each change there, on full-8's own placement (stages 1
to 3 of 963469e, copied), with scripts/clock_skew.tcl on 4_cts. Figures are
estimates from placement parasitics; the extracted figures of the full run
that followed are at the end.

Causes
------

* **Trees under spread gate copies.** Full-8 left each gate copy whose
  cluster spans 40 um or less to drive its registers directly (716 copies),
  and the builder built a tree under the other 33. Its median arrival at the
  tree stage was 538 ps, against 440 ps in the earlier trial where every copy
  drove its cluster, and its latest registers sat behind the builder's delay
  buffers. A cluster is now split until it holds 20 sinks or fewer and spans
  30 um or less, so that every copy drives its cluster directly (885 to 907
  copies, none with a tree).
* **SRAM pins on register leaves.** After the tree, each SRAM clock pin was
  hung on the nearest register leaf. The pin's load made that leaf's
  registers late: on the trial tree, the registers on the leaves that drove
  u_mem_black_rhs and u_mem_black_rcp read up to 490 ps against a mean of
  451 ps. Each SRAM now gets a leaf buffer of its own beside its pin, driven
  from the same net as the nearest register leaf's buffer.
* **Balancing before legalizing.** Leaf balancing ran on the tree as the
  builder placed it. Legalizing then moved buffers: the median rose by 12 ps
  and ten u_config registers on one leaf came to 40 ps before the mean with
  no balance buffer in front of them (409.7 ps, the earliest registers of
  trial A). Balancing now runs a second time on the legal tree, each round
  aiming at its own median plus 10 ps.

Trials
------

.. list-table:: Tree stage on full-8's placement (estimated; SS and FF one corner a session)
   :header-rows: 1

   * - Trial
     - Change
     - Balance buffers
     - Skew SS (range)
     - Skew FF
     - Port registers SS, FF
     - 4_cts cells, utilization
     - 4_cts setup, hold
   * - full-8
     - as run
     - 1,170
     - 90.2 ps
     - 61.3 ps
     - 
     - 97,184, 54.1%
     - +6.9, +6.0 ps
   * - A
     - clusters split to 30 um, no tree under any copy
     - 841
     - 80.0 ps (409.7 to 489.7)
     - 66.5 ps
     - 38.6, 43.3 ps
     - 96,185, 53.9%
     - -1.3, +6.6 ps
   * - B
     - A, SRAM leaf buffers, second balancing round
     - 839 + 814
     - 43.6 ps (446.1 to 489.7)
     - 45.7 ps
     - 23.6, 34.4 ps
     - 96,244, 54.1%
     - -7.4, +8.0 ps
   * - C
     - B, tree built on the platform's M5 values, second round at the first round's target
     - 845 + 118
     - 84.5 ps (441.4 to 525.9)
     - not run
     - 71.2 ps at SS
     - 97,235, 54.1%
     - -7.8, +7.0 ps

Trial C tested two further ideas together. The tree stage sets the clock
estimate again after set_parasitics has scaled M5's capacitance by 1.16, so
the builder and the balancing see arrivals about 22 ps later than the stage
checks. Built on the platform's values instead, the builder left the leaves
of u_grid_in in the west about 70 ps after the mean, and no balance buffer
can take a late leaf back. Holding the second round to the first round's
target saved 700 buffers but kept that late tail. Neither idea was adopted:
the flow takes trial B as it stands (commit c1d0865).

Result in the full run
----------------------

Run full-9 (commit c1d0865, RTL 94db090) built the tree with trial B's
rules: 907 gate copies with no tree, 813 balance buffers in the first round
(median 466.7 ps) and 826 in the second (median 479.3 ps). At 4_cts the
estimate reads 39.5 ps of skew at SS (441.7 to 481.2 ps) and 43.3 ps at FF,
port registers 23.2 and 32.1 ps from the mean, at 96,185 cells and 54.1%.
The extracted figures are in runs/full-9.rst.

Weaknesses
----------

* The second round inserts about as many buffers as the first, since the
  whole tree moves by 12 ps when it is legalized. It adds about 0.3 points
  of utilization.
* The late tail (u_reset_sync and the west leaves) is left as the builder
  makes it; balancing only delays early clusters.
* Each judgement rests on placement estimates. Full-8's estimate read 90.2
  ps where extraction read 123.1 ps.
