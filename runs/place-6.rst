Placement 6: the curve path and the reciprocal inside the period
================================================================

Place-6 places the RTL of 13ecc91 with the flow through global placement
(4 threads), in a build folder of its own. Worst setup slack at SS moved from
-98.4 ps (place-5) to -5.6 ps, TNS from -1,868 ps to -34.6 ps; hold at FF
before repair is -9.1 ps.

What changed, each against a start point of place-5's worst 400 endpoints:

- u_curve.first_line and first_column (36 of them): kept per-consumer copies
  of each flag, and the position step now compares against a registered
  clamp threshold beside the add, so the flag picks only at the end.
- u_curve.u_pixel_*.total_sum, blend and fraction sums (about 25): the
  vertical and horizontal blends leave carry-save rows, the long adds are
  split in halves with both carries formed, and rounding is a select between
  two sums. The pixel-to-gain latency rose from 11 to 14 cycles (limit 16).
- u_setup.u_reciprocal.divisor (11): 3d is formed in the first stage and
  registered, so each radix-4 step is three single subtracts and a select.
  Latency and every quotient bit are unchanged.
- u_sequencer.u_restrict.pick_r (5): one kept copy for each coarse column.
- u_grid_in.read_ptr (3): the head's tuser comes from its own register.

Synthesis grew by 1,037 cells (+1.3%) to 79,435; placed, 94,462 cells and
52.6% utilization, 0.7% SLVT.

.. code-block:: text

   setup_wns_ps -5.6
   setup_tns_ps -34.6
   hold_wns_fast_ps -9.1
   cells 94462
   slvt_share_pct 0.7
   utilization_pct 52.6

The remaining eleven failing endpoints: u_sequencer.u_prolong.delta to the
lanes' x_south_p and multiplicand_m1 (-6 ps), u_curve.u_pixel_b.whole_11
(-5 ps) and u_config.step_x to u_curve.second_b (-3 ps).
