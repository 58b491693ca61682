Clock tree trials on place-5
============================

Three clock trees were built on the placed database of place-5 (RTL of
a39f7e7) to choose the tree's structure before the first full pass. Latency
and skew are those of the registers' clock pins at SS, with placement-
estimated wires, read with scripts/clock_skew.tcl or OpenSTA's
report_clock_latency; SRAM clock pins are counted apart.

cts-1: the tree builder's defaults over 53 clock gates
------------------------------------------------------

clock_tree_synthesis with sink clustering and -balance_levels. The builder
put the 53 gates on a tree of their own and each gate's registers on a
subtree behind it, then added 50 delay buffers to balance the two. Read with
the platform's clock-wire resistance, register latencies spread from 500 to
700 ps; in report_clock_latency the spread was 168 to 668 ps, the early end
being SRAMs hung on trunk nets. Hold repair of an earlier trial of the same
tree needed 11,519 buffers, and every gate's enable lost the subtree's
insertion delay (about 270 ps) on its gating check.

cts-2: copies of each clock gate at the leaves
----------------------------------------------

Each gate's registers were split by location into clusters of at most 20,
and each cluster got its own copy of the gate (ICGx2) beside it: 672 copies
for 53 gates. The gates then sit at the leaves of one tree, so that gated
and free registers see the same insertion delay, and the gating checks see
a clock no earlier than the registers'. With the clock wires on M5 (the
layer the tree is built for): 207 ps of skew at SS, latency 422 to 629 ps,
mean 491 ps; 98% of registers lay within 76 ps (448 to 524 ps). The tails
were the grid input's pin registers and the reset synchronizer at the west
end (610 to 629 ps), behind one leaf buffer at the end of a long unbuffered
wire (225 ps through that stage), and two SRAMs hung on nets of the gates'
tree (352 and 402 ps).

cts-3: repeaters on long tree wires, SRAMs on register leaves
-------------------------------------------------------------

The same with -distance_between_buffers 60 and the SRAMs hung only on leaf
nets that clock flops: 140 ps of skew at SS (117 ps at FF), latency 397 to
537 ps, mean 468 ps; 98% of registers within 86 ps (418 to 504 ps); SRAMs
at 439 to 461 ps. The late tail is still the west end (grid pin registers
518 ps, reset synchronizer 537 ps); the early tail is one gain-output flop
(397 ps) and the grid input buffer (407 ps).

.. code-block:: text

   clock_skew_slow_ps 140.4
   clock_latency_slow_ps min 397.0 mean 467.8 max 537.4
   sram_latency_slow_ps min 438.5 max 461.2
   port_register_offset_slow_ps 69.7 (363 port registers; worst u_reset_sync.stage1)
   clock_skew_fast_ps 117.3

The flow keeps cts-3's tree and adds leaf balancing (delay buffers in front
of clusters that arrive early), since skew is still over its 80 ps limit.
