Full pass 6: the default sign-off with the timing ECO in the flow
================================================================

Full-6 rebuilt the frozen RTL (7532b07) from an empty build folder on a new
machine and ran `make signoff SIGNOFF_FLAGS=--record` at commit 0449323,
with the timing ECO in the flow for the first time. Stages 1 to 5 are the same
scripts as full-5 and gave the same figures to the picosecond (placement WNS
-46.3 ps, 1,553 balance buffers, global route +14.5 ps, 1,145,584 um routed),
so the runs repeat at a fixed thread count across machines.

Changes
-------

* ECO routing goes straight to a whole reroute (6666695). The incremental
  router had stopped on DRT-1231 in all three trials on full-4 and full-5.
* ECO repair estimates parasitics from placement before it reads the
  extracted SPEF (3513783). With the SPEF alone the resizer fell back to
  wire-load models for every net it changed (EST-0027) and made pin swaps
  only. On 5_1_grt with the same set-up, pin swaps alone ran; with the
  estimate first it resized, buffered and cloned, and WNS went from -21.6 to
  -15.6 ps.
* The ECO then stopped on GRT-0703 at its first setup move. The incremental
  global router, started in a session that had loaded detailed wires, held
  no routes for the resizer to update. The stage now removes every signal
  wire after repair and routes the block globally again (0449323).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 6 min
     - WNS -46.3 ps; 94,805 cells, 52.6%
   * - tree and repair
     - 9 min
     - setup -21.4 ps, hold +5.3 ps; 109,171 cells, 57.0%
   * - global route and repair
     - 15 min
     - setup +14.5 ps, hold +2.5 ps
   * - detailed route (14 threads)
     - 41 min
     - 0 markers, 1,145,584 um
   * - ECO repair and new global route
     - 19 min
     - extracted before: setup -39.1 ps, hold -11.4 ps; after, in its own timing: setup -22.5 ps, hold +5.0 ps; no overflow
   * - ECO detailed route (14 threads)
     - 44 min
     - 0 markers, 1,142,230 um
   * - fill, views, extraction
     - 2 min
     - setup -62.1 ps, hold -5.4 ps; 109,493 cells, 57.1%

The ECO's own lines:

.. code-block:: text

   [INFO RSZ-0038] Inserted 19 buffers in 40 nets.
   [INFO RSZ-0094] Found 19 endpoints with setup violations.
       final |  1 |  7 |  3 |  1 |  2 | +0.0% | -22.547 | ... | u_config.swap$_DFF_P_/D
   [INFO RSZ-0046] Found 175 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 220 hold buffers.
   eco: 246 cells added or resized
   eco: 494 nets touched

The new global route undid the repair. The global-route stage had repaired
setup and slew on its own routes, and the ECO routed every net again with no
repair after it. The stall nets from the setup unit took new routes. The
last net of that path, from one buffer to the four stall registers of the
lanes and windows, now carries 39.7 fF and adds 114 ps.

Sign-off
--------

`make signoff SIGNOFF_FLAGS=--record` at 0449323, 30 minutes on 11 cores:

.. code-block:: text

   SIGNOFF FAIL barinas_ltm (not signed off): 24 passed; failed: rtl; open: mutants, slack, electrical
   fail setup/func/SS: -0.062134 ns (at least 0), u_setup.level[0]$_SDFFE_PP0P_/QN to g_lane[1].u_lane.stall$_DFF_P_/D; 24 of 30298 endpoints miss
   fail hold/func/FF: -0.005435 ns (at least 0), u_curve.far_carry_4[19]$_DFF_P_/QN to u_curve.start_b[13]$_DFF_P_/SI; 30 of 30298 endpoints miss
   fail slew/func/SS: 458 pins over; worst _134624_/A2 0.8154 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst _136230_/Y 34.21 fF (at most 23.04)
   fail pending/*: nothing fails under the pending row barinas_ltm:rtl: remove the row
   fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The rtl check passes. It failed only on its pending row, which is now
removed. Before the sign-off it was also run alone on 3_place, 4_1_tree,
4_cts, 5_1_grt and 5_2_route of this build, and it passed on each (94 to 128
s). Full-5's failure on 708 registers was not seen again, and its cause was
not found.

The worst setup path runs from u_setup.level[0] at the west end to the stall
registers in the middle of the die, through ten gates and nine buffers. It
launches at 521 ps and arrives at 1,504 ps, against 1,442 ps required. Hold
misses by 5.4 ps on 30 scan inputs. IR drop is 1.74% (12.2 mV), clock slew
39.5 ps, port register arrival 44.5 ps from the mean, and power 96.6 mW on the
workload, 46.4 mW of it the macros.

.. list-table::
   :header-rows: 1

   * - Own check
     - full-5 (no ECO)
     - full-6
   * - utilization
     - FAIL, 57.0%
     - FAIL, 57.1%
   * - skew, SS
     - PASS, 72.1 ps
     - PASS, 78.1 ps (465.5 to 543.6 ps); port registers 44.5 ps
   * - skew, FF
     - PASS, 44.2 ps
     - PASS, 45.5 ps
   * - stall slack, SS
     - PASS, +11.6 ps
     - FAIL, -37.9 ps over 969 endpoints
   * - scan shift, reset, sweep time
     - PASS
     - PASS (12 chains of 1,200 to 1,201 flops; no unknown control output in 20,084 cycles; 600 cycles)

`make handoff` wrote the hand-off views of this database.

Mutants
-------

The six survivors were examined one by one against the frozen RTL. None can
change a port with LANES = 2. Mutants 4 and 20 agree with the original for
every 13-bit divisor and for all 65,536 pairs of weight-table entry and
strength, in exhaustive model runs. The solve schedule depends only on the
stall and reset. Over all twelve bench runs, with watch-only monitors on the
queues, every solve issued the same sequence. In it the red right-hand-side
queue never held an entry (8), no read of a node's own solution found its
word still queued (29), and every red solution read was of a word written in
the same solve (3). Mutant 13 needs a reset in the cycle that fetches an odd
coarse row, and resets forced onto such fetches at five offsets changed no
port. The bar of 26 cannot be reached on this draw by a better test.

What to fix first
-----------------

1. Repair design and setup on the ECO's new global routes, as the
   global-route stage does (1b77bb0, run full-7).
2. The stall path from the setup unit needs fewer levels or a register on
   the way, since the extracted wires across the die cost 54 ps more than
   the global-route estimate on this path.
3. Utilization: on 4_cts the buffers under the clock gate copies take
   490 um2, the hold buffers 612 um2 and the balance buffers 216 um2, 4.4%
   of the core together. A tree-stage hold margin of 0 ps instead of 10 ps
   gave 56.4% (a probe of the tree stage alone, hold -2.2 ps), and clusters
   of 40 sinks instead of 20 gave 56.4% with 339 gate copies instead of 696
   (another such probe, setup -18.4 ps, hold +7.1 ps). Neither alone reaches
   55%. Since the ECO now routes the whole block again, hold could be left
   to the ECO's extracted timing, where the tree stage's offset on the
   ungated leaves is gone.
