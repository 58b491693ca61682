One clock tree for gated and free registers
===========================================

The clock gate copies are meant to sit at the leaves of one tree, next to
the leaf buffers of the ungated registers, so that a path between a gated
and an ungated register shares most of its clock path and the common-path
(reconvergence) credit takes back most of the OCV on it. Full-12's tree
split at the clock pin instead.

Cause
-----

The tree builder sorts the sinks of a clock net into two groups. A sink that
is not a register, such as a clock gate's CLK pin, counts as a sink with
insertion delay, like a macro. When a net has both kinds, the builder keeps
the first group on the clock net and moves the registers to a new net,
clk_regs, behind a buffer of their own (clkbuf_regs_0_clk), and builds one
tree for each. The log of full-12's tree stage shows the split:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 907 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2141 sinks.

Every gate copy was therefore on the clkbuf_0_clk tree, and the 2,141
ungated registers, with the SRAM leaf buffers beside them, were on the
clkbuf_0_clk_regs tree. Both roots hang on the clk input wire, so a path
between the trees shares only the clk pin (and in the final database the two
buffers that the last ECO puts on the input wire). At full-12's tree stage,
140 of the 200 worst setup paths at SS and 43 of the 200 worst hold paths at
FF shared nothing but the clk pin, and OpenSTA gives such a path no
reconvergence credit.

Fix
---

The tree stage now calls clock_tree_synthesis with -no_insertion_delay. The
builder then takes the gate copies and the ungated registers as one group of
sinks, clusters them together and builds one H-tree:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 3040 sinks.
   [INFO CTS-0102]  Path depth 5 - 6

The gate copies' own nets stay on the builder's skip list, and the SRAM leaf
buffers and both rounds of leaf balancing work as before. No other script
names clk_regs or its buffers. The last ECO's buffer on the clk input wire
(buffer_clock_input in flow/lib/eco_edit.tcl) now sees one root where it
saw two, and puts its buffers along the line to it.

Trials
------

Both trials ran the tree stage with placement estimates, and the main one
also ran global routing. The main trial uses the new RTL (4df8e6d). Stages
1 to 3 come from the baseline build of that commit, which also ran 4_cts with
the two trees. The changed flow ran ``make -f flow/flow.mk cts``, ``make
clock-skew`` and ``make -f flow/flow.mk grt`` on them. Each run was pinned
to three cores. The common-path figures come from ``report_checks -format
full_clock_expanded`` with the flow's own constraints (scan_en released, as
the tree repair sees them). Each clock pin's path was followed back to find
the last cell that the launch and capture clocks share. Latency and skew
come from scripts/clock_skew.tcl, one corner a session.

.. list-table:: Tree stage on the new RTL (4df8e6d), 4_cts, estimated
   :header-rows: 1

   * - Figure
     - Two trees
     - One tree
   * - Builder sinks
     - 899 gate copies, 2,141 registers
     - 3,040
   * - Tree buffers, dummy loads
     - 566 (104.8 um2), 217 (26.9 um2)
     - 627 (114.3 um2), 359 (36.7 um2)
   * - Balance buffers (rounds 1 + 2)
     - 895 + 779 (266.7 um2)
     - 1,193 + 764 (301.9 um2)
   * - Hold buffers; endpoints under the 10 ps margin before repair
     - 9,796 (714.1 um2); 5,463
     - 4,442 (323.8 um2); 3,583
   * - Cells, utilization
     - 97,169, 54.2%
     - 92,302, 53.4%
   * - Setup WNS at SS, hold WNS at FF
     - +1.5, +7.3 ps
     - +2.6, +9.5 ps
   * - Register skew SS, FF
     - 31.8, 36.4 ps
     - 31.3, 24.6 ps
   * - Register insertion SS: min, mean, max
     - 455.1, 468.1, 486.9 ps
     - 453.5, 466.2, 484.9 ps
   * - Register insertion FF: min, mean, max
     - 297.8, 310.5, 334.2 ps
     - 286.5, 298.0, 311.0 ps
   * - Port registers from the mean, SS, FF
     - 15.4, 23.7 ps
     - 12.1, 9.0 ps
   * - SRAM insertion SS
     - 426.1 to 470.7 ps
     - 405.5 to 439.5 ps
   * - Worst clock slew at a flop, gate copy, SRAM
     - 58.6, 49.0, 38.8 ps
     - 46.9, 36.4, 38.1 ps
   * - Worst setup path at SS: launch, capture, credit
     - 495.5, 436.5, 30.5 ps
     - 493.1, 426.8, 30.0 ps
   * - 200 worst setup paths at SS: mean credit; sharing only the clk pin
     - 32.1 ps; 10
     - 30.5 ps; 0
   * - Worst hold path at FF: launch, capture, credit
     - 290.2, 324.5, 0.0 ps
     - 271.8, 323.1, 16.7 ps
   * - 200 worst hold paths at FF: mean credit; sharing only the clk pin
     - 16.9 ps; 67
     - 23.2 ps; 0
   * - 200 worst setup paths at FF: mean credit; sharing only the clk pin
     - 2.7 ps; 156
     - 2.3 ps; 0
   * - 200 worst hold paths at SS: mean credit; sharing only the clk pin
     - 32.4 ps; 13
     - 34.6 ps; 0
   * - Global route: setup WNS at SS, hold WNS at FF, overflow
     - +11.7, -1.2 ps, 0 tiles
     - +35.4, -1.1 ps, 0 tiles
   * - Global route: cells, utilization
     - 97,524, 54.4%
     - 92,633, 53.6%

The worst setup paths of the new RTL (u_sequencer.u_prolong into the lanes
with two trees, g_lane[0].u_lane.result into u_sequencer.u_restrict with one)
run between gated registers, so they already shared the upper tree and their
credit hardly moves. Setup after global routing is 23.7 ps better, and hold
there is the same, since the global-route stage repairs no hold. The worst
hold path with two trees, u_setup.weight_word[68] into the clock pin of
u_mem_black_wgt, shared only the clk pin. With one tree no path of the 200
worst at either corner does, and hold repair at the tree needs less than
half the buffers. Skew is equal at SS and 12 ps lower at FF, and the
port registers sit closer to the mean.

A first trial ran the same change on full-12's placement (its 3_place,
outside make) against full-12's own tree stage, with the two paths that
full-12's sign-off report names:

.. list-table:: Tree stage on full-12's placement, 4_cts, estimated
   :header-rows: 1

   * - Figure
     - Full-12
     - One tree
   * - Hold buffers; cells, utilization
     - 9,313; 96,185, 54.1%
     - 4,447; 91,706, 53.4%
   * - Setup WNS at SS, hold WNS at FF
     - +4.4, +9.1 ps
     - +4.7, +8.8 ps
   * - Register skew SS, FF
     - 39.5, 43.3 ps
     - 26.1, 21.6 ps
   * - Register insertion SS: mean, max
     - 458.0, 481.2 ps
     - 462.4, 475.2 ps
   * - Scan hop u_grid_in.entry[30] to u_setup.u_node_row.taps[151]/SI at FF:
       launch, capture, credit, hold buffers, slack
     - 295.0, 324.4, 0.0 ps, 1, +15.2 ps
     - 275.9, 313.3, 16.7 ps, 0, +13.0 ps
   * - u_sequencer.phase[1] to u_mem_red_sol.u_macro/wd_in at SS: credit, slack
     - 0.0, +98.8 ps
     - 37.0, +132.1 ps

On full-12's placement both ends of the hop now share the root and the first
level of the tree. Its capture clock comes 11 ps earlier, and it meets the
10 ps hold margin with no buffer.

Weaknesses
----------

* The mean insertion delay hardly falls (466.2 against 468.1 ps at SS). The
  clk pin lies on the west edge and the root at the middle of the sinks, so
  the port's driver takes 119 ps at SS (late) to reach clkbuf_0_clk, a
  quarter of the insertion delay. That is 33 ps less than when it drove both
  roots (152 ps), but the one tree has six buffers on every path where the
  gate-copy tree had five.
* The ungated registers now hang on leaves of the same depth as the gate
  copies, so they arrive one gate delay early and leaf balancing delays more
  of them: 283 more balance buffers and 142 more dummy loads. The clock cells
  grow by 54.5 um2 in all, and the hold buffers shrink by 390.3 um2.
* The SRAM clocks arrive 27 to 61 ps before the register mean at SS (from
  3 ps after it to 42 ps before it with two trees). Each SRAM's buffer is a
  sibling of a register leaf buffer, and leaf balancing delays the registers
  behind that leaf but not the SRAM. This favours setup out of the SRAMs and
  costs setup into them. The SRAMs are outside the register skew figure.
* Not checked: detailed routing, extraction, both ECOs, sign-off and the
  hand-off timing, and the effect on the last ECO's hold figure. Every
  figure above rests on placement or global-route estimates. The comments
  in flow/lib/cts.tcl were reworded after the trials, with no change to a
  command.
