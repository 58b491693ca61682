Full pass 4: the next RTL, to global routing
============================================

Full-4 builds branch rtl-local-loads (commit f688e83) from synthesis through
global routing in a build folder of its own. The branch holds the RTL change
that full-1's global routes called for: u_config registers the base swap (a
cycle early, from the sequencer's next state and the stall terms) and the
write enable and address of each configuration beat, and each lane and window
registers its own stall, so the configuration loads and the gate enables
start at local flops instead of crossing the die. Every cycle is unchanged
(bench, unit tests and reset check pass; a cycle-by-cycle comparison of the
new registers against the old signals over the bench's tests matched).
Synthesis on the branch also keeps state machines as written (-nofsm), which
the RTL match needs (see signoff/pending, barinas_ltm:rtl).

.. list-table::
   :header-rows: 1

   * - Stage
     - full-3 (frozen RTL 088dae6)
     - full-4 (branch, f688e83)
   * - synthesis
     - 79,842 cells
     - 79,615 cells
   * - placement (estimated wires)
     - WNS -0.1 ps, TNS -0.1 ps; 94,872 cells, 52.8%
     - WNS -46.3 ps, TNS -161 ps; 94,805 cells, 52.6%
   * - tree and repair (estimated wires)
     - setup +0.6 ps, hold +6.7 ps; 107,842 cells, 56.6%
     - setup -40.2 ps (TNS -289 ps), hold +7.5 ps; 107,319 cells, 56.4%
   * - global route, resistance-aware
     - 72 min; wire 1,412,163 um, 37.0% of resources
     - 46 min; wire 1,336,787 um, 35.0% of resources
   * - after repair with global routes
     - setup +0.1 ps, TNS 0; hold -36.1 ps (1,201 endpoints)
     - setup +0.6 ps, TNS 0; hold -4.1 ps
   * - detoured clock nets
     - 0
     - 0

With estimated wires the branch reads worse after the tree: the stall terms
(grid_starve | pix_starve | gain_block) now load four more registers, in the
lanes and windows, and the worst paths run from u_setup.intake_r to those
stall registers. With global routes, which see the real distances, it ends
better on hold by 32 ps and equal on setup, and its global route takes 26
minutes less. The stall check on the branch's tree (estimated wires) reads
+6.1 ps over 757 endpoints from the three stall registers it knows
(u_sequencer.stall, stall_west, stall_east), against +8.3 ps for full-2;
the script does not yet trace the new per-unit stall registers, so the
gate enables they drive are not in that figure. Full-4 was not routed in detail: the session's routing time
went to full-3. It is the candidate for the next full pass.
