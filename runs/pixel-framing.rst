Pixel framing after a reset of the block alone
==============================================

Before commit 5d9c79e the pixel input (ltm_pix_in) and the curve path
(ltm_curve) counted pixel frames from W and H alone, starting at whatever
beat was accepted first after a reset. A pixel source that is not reset with
the block keeps its presented beat and goes on with its frame, as
AXI4-Stream requires. The block then took the rest of that frame as a frame
of its own, and every later frame was offset. A source that waits for
solve_done between frames left the block frozen inside its own frame.

The fix starts a frame only at a beat with s_pix_tuser high. Outside a frame
the pixel input accepts every other beat and discards it (``keep`` in
ltm_pix_in gates the write pointer, the buffer count and the pin count).
The same commit turns the assertions of ltm_curve, ltm_base_copy and
ltm_gain_out off while scan_en is high: scan_en opens the pop clock gate, so
the frame count of the curve path steps at every shift edge without a beat,
and the starvation assertion fired at the second shift edge.

Test
----

tb/barinas_ltm_ports_tb.sv is a second bench of the top, run by sign-off as
an extra bench. It is self-checking against its own first frame: every
grid frame carries the same configuration (96 x 34, detail gain 96) and
grid data, pixel frames are a fixed function of position, and frame 0's
gains are the reference. It follows the framing rule of doc/interface.rst
and checks every gain beat's data, TUSER and TLAST and its latency.

.. list-table:: Verilator 5.046, +period_ns=1.0, plain and with random X start
   :header-rows: 1

   * - Run
     - RTL of 22c2de2
     - RTL of 5d9c79e
     - Cycles
   * - reset_frame: rst_n for 8 cycles inside frame 2, source goes on
     - fail: 1,120 gain beats with no pixel frame behind them, 8,160 gains
       off the reference (every frame offset by 500 beats)
     - pass: 1,132 beats discarded, 5 whole frames exact
     - 53,215
   * - reset_wait: the same reset, source waits for solve_done, three grid
       frames
     - fail: offset gains, then no solve_done 27,414 cycles after grid
       frame 2 (the block is frozen inside its own frame)
     - pass: 3 solve_done pulses, 3 whole frames exact
     - 104,024
   * - scan_idle: scan_en high for 80 edges at 10 ns after reset, then a
       normal frame
     - fail: ``ltm_curve.sv:547: Assertion failed ... curve path starved
       inside a pixel frame``
     - pass: no assertion, and the frame after the scan equals the
       reference
     - 43,589

The first failing lines on the old RTL:

.. code-block:: text

   BENCH ERROR [cycle 43861] gain beat (data 05090461 user 0 last 0) with no pixel beat of a frame outstanding
   BENCH ERROR [cycle 91311] watchdog: no solve_done 27414 cycles after grid frame 2 was loaded
   %Error: rtl/ltm_curve.sv:547: Assertion failed in barinas_ltm_ports_tb.dut.u_curve: curve path starved inside a pixel frame

On the new RTL, 148 more runs of the bench passed: seeds 1 to 12 of each
run, and the reset moved to beats 0 to 5, 44, 47, 48, 300, 496, 500, 1,000,
1,580 and 1,627 to 1,631 of the frame, which includes a reset between frames
and one that takes the TUSER beat of the next frame. The full-rate discard
check failed once, as it should, on a copy of the new RTL that dropped
s_pix_tready after each discarded beat. The locked bench passes its 15 items
on the new RTL (sign-off bench), and the three unit tests pass.

Not tested
----------

- A reset during the discarded beats, a short or long pixel frame, back-pressure
  on m_gain while beats are discarded, a base copy that overlaps the discard,
  and a change of W or H. A cycle-by-cycle reading of the change found the
  outcomes that doc/interface.rst now gives for them (doc/design_review.rst,
  cases 31 to 36), but no committed bench run checks them.
- The exact latency of 14 and 15 cycles and the solve_done delays of 158 and
  171 cycles. The bench checks the 16-cycle limit only.
- scan_idle shows on the RTL only that no assertion fires with scan_en high.
  What a real shift leaves in the registers shows only in a netlist.
