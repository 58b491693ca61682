Mutant proofs under the sign-off command's time limit
=====================================================

The mutants check replaces a drawn mutant when a proof shows that it
changes no output. On the default draw two mutants were replaced that way
(16 and 29), and six stay survivors (3, 4, 8, 14, 20 and 30), which leaves
24 of 30 caught against the bar of 26. Mutants 4 and 20 are equivalent by
reasoning about their units, so this record asks why the proof did not
replace them.

Each survivor's proof runs under a CPU limit of 20 s. The command line
comes from the check's own mutants/proofs/proof4.log.cmd (commit d061988,
run full-11), and its log is empty:

.. code-block:: text

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof4.blif; strash; miter proof.aig; scleanup;
       &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The command's help says that `patience = N` multiplies every tool's time-out
on a large design. With `patience = 10` added to a copy of
signoff/barinas_ltm.toml, `signoff run --only mutants` gave the same
verdict, the same six survivors and the same limit of 20 s in every
proof's command line, in 194 s. The setting was not committed.

The proof files exist only while the check runs. They were copied out of a
second such run, and the command line above was run on them by hand with
`--cpu=1500` in place of `--cpu=20`, one core each:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Given 20 s
     - Given 1,500 s
   * - 4
     - u_setup.u_reciprocal.g_stage[3].minus_one[12] stuck at 0
     - undecided
     - "Networks are equivalent", 40.1 s of CPU
   * - 20
     - bit 4 of entry * strength stuck at 1 in u_setup.u_east_weight
     - undecided
     - "Networks are equivalent", 41.6 s of CPU
   * - 14
     - u_prolong.rst stuck at 0 in one block's load
     - undecided
     - undecided at dprove's own 60 s limit in frame 40, 95 s of CPU
   * - 30
     - op_macro.color == c stuck at 0 in u_sequencer.aux_queue
     - undecided
     - undecided at dprove's own 60 s limit in frame 31, 1,159 s of CPU
   * - 3
     - phase[1] stuck at 1 in phase == IDLE, u_mem_red_sol's inputs
     - undecided
     - "NOT EQUIVALENT", output asserted in frame 11, 579 s of CPU
   * - 8
     - u_queue_red_rhs.shift stuck at 0
     - undecided
     - stopped at the 1,500 s limit, undecided

For 4 and 20, dprove itself reports 3.2 s and 4.4 s. The rest of the 40 s
goes to reading the design and to the reductions before dprove (&lcorr and
&scorr), so 20 s can't decide either of them on this block, and the limit
does not follow `patience`. Mutants 4 and 20 are therefore not replaced on this
design, although the check's own proof shows them equivalent when it is
given the time. The mutants row in signoff/pending starts with 'tool:' for
that reason. With both replaced, the bar would be judged on two new draws,
which only the command can make, so the row stays open.

Mutant 3 differs in the proof because the proof cuts the macros out and
takes their read data as free inputs. In the block, the setup unit's
writes to u_mem_red_sol in the idle phase are never read: a red update
does not read its own old value, and every red word that a solve reads was
written earlier in that solve (doc/spec.rst, Solver arithmetic).

`make mutant-equiv` stands in for the proof of 4 and 20 (commit bf30f4c).
It applies each mutation to a copy of its unit by a sed case in
tests/cases/, simulates the original and the mutated unit side by side in
Icarus over all 8,192 divisors and all 65,536 pairs of table entry and
strength, and compares every output in every cycle. Both are equal on
every case (18 s). `make test-mutant-equiv` shows it fail on two mutations
that change the outputs (bit 11 of the same difference, and bit 6 of the
product). Both run in CI.

`make survivor-monitors` backs the analysis of the other four survivors. It
binds watch-only monitors into the unchanged bench and runs all twelve
runs (15 s). In every run the red right-hand-side queue never shifts and
never holds an entry (8), no residual own-solution select takes a queued
word (30), and no red solution word taken from the macro during a solve was
unwritten in that solve (3), while the setup unit's idle-phase writes that
3 redirects number 150 to 1,049 per run. For 14, no bench reset lands on the
fetch of block 1 of the odd coarse row, so the mutant is never activated.
After each of the 16 resets that block is loaded again before any
correction takes a value from it. A correction at level 2 does read it
first, but only in slot 3 of word 1, which is padding and always zero.
`make test-survivor-monitors` shows the check fail when two monitors are
weakened.

Not checked: no run places a reset exactly on that fetch. The schedule is
fixed, so a run could time one through rst_n, but the bench already has its
twelve runs. A probe on a copy of the RTL that loaded that block with other
data in every reset cycle still passed all twelve runs. It is not
committed, so survivor 14 rests on the per-reset check above, that probe
and reasoning.

Draw on the RTL of 4df8e6d
--------------------------

The RTL change of 4df8e6d (the select copies of the sequencer) changes the
default draw. `signoff run signoff/barinas_ltm.toml --only mutants` on
commit a353cf8 read:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 262 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Survivor on 4df8e6d
     - On d061988
     - Change
   * - 3
     - 4
     - u_setup.u_reciprocal.g_stage[3].minus_one[12] stuck at 0
   * - 8
     - 8
     - u_sequencer.u_queue_red_rhs.shift stuck at 0
   * - 14
     - 14
     - u_sequencer.u_prolong.rst stuck at 0 in the load of block 1
   * - 20
     - 20
     - bit 4 of entry * strength stuck at 1 in u_setup.u_east_weight
   * - 29
     - 30
     - op_macro.color == c stuck at 0 in u_sequencer.aux_queue

The old survivor 3 (a red solution word taken from the macro before the
solve wrote it) is not in the new draw, and its slot holds a mutant that
the bench catches. The reciprocal and edge-weight survivors are the same
changes as before, so the proofs above and `make mutant-equiv` stand for
them. With either one replaced by a caught mutant, the draw would reach
26 of 30. The survivor monitors keep the numbers of the d061988 draw in
their keys (m3, m8, m14, m30).
