Barinas-LTM release 1.0
=======================

Release 1.0 is the hand-off of Barinas-LTM to the SoC integrator: the
views that ``make handoff`` writes, at the commit that this page is part
of. The views come from run full-12, which built every stage of commit
d061988 from a clean checkout and an empty build folder. No later commit up
to this release changes an input of any stage: at this commit,
``make gds`` on full-12's build folder finds the inputs of every stage
unchanged and remakes nothing. The integration notes
(doc/integration.rst) tell you how to place, connect, power and time the
block, and the interface page (doc/interface.rst) what its ports do.

**The block is not signed off.** The sign-off verdict of full-12 is
SIGNOFF OPEN, and ``signoff run --release`` on the same database gives
SIGNOFF FAIL, in both cases on the mutants check alone. Every other check
passes. The mutants item stands in signoff/pending on a row that starts
with 'tool:' (runs/mutant-proofs.rst), and none of its six survivors can
change a port of the block. The release run, from a checkout of commit
f6e0c43 on full-12's database, ended as follows:

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL barinas_ltm (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

Build the views from this commit as follows. The flow pins its thread
counts, so a rebuild gives the same database.

.. code-block:: text

   ln -s /var/cache/barinas_ltm/build build     # or any folder outside the checkout
   make signoff                                  # every stage, the sign-off run and the own checks
   make handoff                                  # the views in build/barinas_ltm/handoff/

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

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result on full-12
   * - Setup at SS, 1.0 GHz
     - +24.0 ps
   * - Hold at FF
     - +3.1 ps
   * - Slew, capacitance, fanout
     - no pin over at any corner
   * - Port register arrival
     - 43.7 ps from the mean at SS (50 ps allowed)
   * - Static IR drop
     - 1.61% VDD, 1.58% VSS (estimate)
   * - Power on the workload
     - 88.3 mW (estimate)
   * - Routing, DRC, LVS, equivalence, gate-level simulation
     - pass
   * - Mutants
     - 24 of 30 caught (26 needed), open

IR drop, power and every path through a macro rest on the SRAM's typical
timing and power view, so they are estimates.

Limits of this release
----------------------

* Hold and slew pass with little in hand: 3.1 ps of hold at FF and the
  worst slew 2.1 ps under the 320 ps limit. A change before the last ECO
  can reopen both.
* The SRAM model is typical only, at every corner.
* The README lists every known weakness of the block and its flow.
