Select copies in the sequencer
==============================

Commit 4df8e6d splits two wide selects of u_sequencer into registered
copies. The half flag of the split own-node operands, which was one
register (lane_half) loaded from op_macro.half on every gclk edge, is now
six registers, u_sequencer.g_split_own.g_lane[0..1].half_rhs, half_aux and
half_weight. The idle select of the macro port multiplexers, which was the
decode phase == IDLE, is now port_idle[7:0], one register a macro that
predicts the decode of the next cycle. Each copy must equal its original in
every cycle, and the bench can pass with a copy that differs, for example
one that is wrong only in reset.

`make select-copies` binds a watch-only monitor
(tests/select_copies/ltm_select_copy_monitor.sv) into the unchanged bench
and runs all twelve runs. The monitor rebuilds lane_half as its own gclk
register and compares every half copy with it on every gclk edge and every
clk edge, stalled cycles included. It compares every bit of port_idle with
phase == IDLE on the same edges, in reset cycles too, because the
multiplexers pass setup writes while the block is in reset. Each copy has
its own mismatch count, which must be zero, and the counts of checked
edges must be non-zero.

Before the first reset you should expect no idle check. Neither register
is defined there, and Verilator starts both at zero, where phase reads
IDLE and port_idle reads 0. The idle checks start at the edge after the
first gclk edge that samples rst, which is 2 clk cycles into every run.
The half copies are checked from the second gclk edge, reset or not,
because they and the rebuilt register load the same flag at the first one.

Results
-------

.. code-block:: text

   select-copies: PASS every half and idle select copy equals its original in every checked cycle in 12 of 12 runs in 20 s
   copies: run test=reset,seed=11 half_rhs_0 0 ... port_idle_7 0 half_gclk_checks 123400 half_clk_checks 126102
       half_set 54228 idle_gclk_checks 123399 idle_clk_checks 126101 idle_clear 109556 resets 5 before_reset 2

.. list-table::
   :header-rows: 1

   * - Count over the twelve runs
     - Half copies
     - Idle copies
   * - Mismatches
     - 0
     - 0
   * - gclk edges checked
     - 985,826
     - 985,814
   * - clk edges checked
     - 1,006,959
     - 1,006,947
   * - Checked gclk edges with the flag set, or outside IDLE
     - 352,482
     - 760,552

The twelve runs hold 16 resets, five of them in mid-traffic in the reset
run, and about 21,000 stalled clk cycles are checked.

`make test-select-copies` applies tests/cases/select_copies_bad.sed to a
copy of rtl/ltm_sequencer.sv. It feeds half_aux of both lanes from
op_read.half and resets port_idle to 8'h7f. Every run fails on half_aux_0,
half_aux_1 and port_idle_7 (20 mismatches in the reset cycles of an
ordinary run), and on the bench itself, which the op_read flag breaks. With
the port_idle change alone the bench passes all twelve runs, and only the
monitor rejects it.

The survivor monitors now run from the same script (scripts/bench_monitors.sh,
which takes the check's name), with the same output lines as before. Both
monitors take the run name from tests/monitors/ltm_monitor_pkg.sv.

Not checked
-----------

A copy that differs only while op_macro is not valid would pass, because
the half flag is never set on an invalid operation in these runs (a copy
loaded with op_macro.half && op_macro.valid passed all twelve). Such a copy
would not change a port. The check covers LANES = 2 only, which is the
only build that has the split copies.
