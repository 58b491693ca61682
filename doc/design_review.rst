Design review
=============

The block plan was read against the requirements before design work, by
readers who had no part in it, each working concrete cases through it. Every
fault below was shown with a failing case and fixed in the plan before the
specification was written. Cases 19 and 20 came from a second reading of the
plan and the requirements, cases 21 to 26 from the change of release 1.2
cases 27 to 30 from the change of release 2.0 and cases 31 to 36 from the
change of the pixel framing (below). The last column
names the test or run that covers each case; its state is in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - 1
     - High
     - At level 0 with an 8-cycle read-to-write latency, red row 3 writes the
       red solution macro while black row 1 reads it, four port clashes
       every 10 cycles, and no fixed latency suits all four levels.
     - A write queue per solution macro retires writes in cycles in which
       the macro is not read, with forwarding, and a row scoreboard issues a
       half-row only when the rows it reads are written.
     - bench workload (bit-exact); tb/ltm_sweep_tb.sv (1,200 / LANES-cycle sweep)
   * - 2
     - High
     - The register after a macro was outside the stall, so a stall starting
       right after a read overwrote word n-1 with word n and used n twice.
     - The stage after each macro freezes with the pipeline, and a catch
       register in ltm_sram takes the read in flight when a stall starts.
     - bench backpressure (identical gain stream); tb/ltm_sram_tb.sv
   * - 3
     - High
     - A stall derived from the registered pin valid acted one edge late, so
       one idle cycle inside a line shifted every later gain by one pixel.
     - The starvation terms use the input buffers' registered occupancy one
       cycle ahead; the pixel latency budget includes the buffer stage.
     - bench gaps
   * - 4
     - High
     - With m_gain_tready low for three cycles at a frame's end and the
       source idle afterwards, a term on the pin valid held the block frozen
       forever, and the grid port the same way.
     - Beats already buffered are always used, and outside a frame an idle
       stream never stalls.
     - bench drain
   * - 5
     - High
     - At level 1 black row 0 read red row 1 two cycles before its write.
     - The row scoreboard of case 1 applies at every level.
     - bench workload
   * - 6
     - High
     - Black and red residuals of one 2x2 block arrived about 275 cycles
       apart, so restriction needed every coarse row buffered, and coarse
       red right-hand-side words had no write slot.
     - A residual sweep forms both colors' residuals in pairs of rows, one
       coarse row of partial sums is held, and coarse words are written in
       the other color's slots.
     - bench workload
   * - 7
     - High
     - One broadcast operand register cannot serve a pipeline that holds
       words of both colors; the last red words were written to the black
       macro.
     - Operands are registered once at issue and carried down an operand
       pipeline beside the data.
     - bench workload
   * - 8
     - High
     - The kit's fakeram_256x64 model ORs a write into the stored word.
     - The project's model (tb/models/fakeram_256x64.sv) overwrites; it is
       the macro model in every simulation and in sign-off.
     - tb/ltm_sram_tb.sv
   * - 9
     - Medium
     - A grid source that sends row r only after its image band has passed
       deadlocks, because a grid gap stalls the curve path.
     - The grid term stays; doc/interface.rst requires a grid frame, once
       started, to be sent without waiting on the pixel or gain stream.
     - bench slow_grid
   * - 10
     - Medium
     - A hand-built clock trunk leaves gated branches unbalanced, over the
       80 ps skew target.
     - The tree builder builds the whole tree from the clock pin, and clock
       gates are per unit and stage group.
     - make clock-skew after the tree stage and in the own checks on the final database
   * - 11
     - Medium
     - M6 and M8 are both horizontal, so M8 straps meet the lower grid only
       over M6 straps.
     - Vertical M7 straps between them, with the kit's cut pitches.
     - grid check at placement; the ir check of every sign-off run
   * - 12
     - Medium
     - A pixel frame started during the base copy sees a half-copied base.
     - s_pix_tready is low from the copy start until the cycle after
       solve_done, and before the first solve after reset.
     - bench swap
   * - 13
     - Medium
     - Priming a window row with the flags of the pass that read it loaded
       a zero-start row or added the correction twice.
     - Pass flags are applied to each row as it is read into a window.
     - bench workload
   * - 14
     - Medium
     - Prolongation needs two or three coarse error rows that no unit held.
     - A two-row coarse error buffer in the sequencer, each row read from
       both solution macros just before the pass that first needs it.
     - bench workload
   * - 15
     - Low
     - At level 3 the wavefront order costs more cycles than budgeted.
     - All red rows, then all black rows, at levels 2 and 3.
     - FIGURE solve_cycles in bench workload
   * - 16
     - Low
     - At the top and bottom rows both interpolation rows are one grid row,
       so one base macro would be read twice in a cycle.
     - The missing row gets zero weight and is not read.
     - bench size_wide and size_tall
   * - 17
     - Low
     - A level whose data-term factor is below 1 gives a reciprocal that
       does not fit Q0.16.
     - Every level's factor is 1 or more (1, 4, 16, 64).
     - bench extremes (all-zero weights)
   * - 18
     - Low
     - solve_done from a register inside the stall stretched under
       back-pressure.
     - solve_done comes from a register outside the stall.
     - assertion in every bench run
   * - 19
     - High
     - Pixel beats of frame N+1 accepted while the registered s_pix_tready
       falls, just before the swap, waited 150 cycles and used the new base
       and image size although N+1 started before solve_done.
     - A frame starts with its first beat at the pin. With a solve waiting,
       s_pix_tready falls with the last beat of the frame in progress, and a
       frame that has already started finishes on the old base before the
       swap.
     - bench swap
   * - 20
     - Medium
     - A pixel source that pauses between lines to send a grid frame, or
       waits for a line's gains, deadlocks, because a pixel gap freezes the
       whole block.
     - doc/interface.rst adds the reverse rule: a pixel frame, once
       started, is sent without waiting on the grid stream, solve_done or
       its gains, and a pixel gap freezes grid loading and solving. No
       hardware change, because the single stall is a requirement.
     - bench gaps and stress (pixel gaps freeze grid loading and the
       output stays bit-exact); the source rule itself is not simulated

Release 1.2 change
------------------

The change for release 1.2, grid frame realignment on s_grid_tlast
(doc/interface.rst, Frame realignment), was read in the same way against
the requirements, the plan and the released RTL, documents and testbench.
Cases 21 to 24 came from that reading, and the plan was fixed for each.
Ordinary operation was found safe, since the locked testbench sends TLAST on
every 300th grid beat and starts its frame again after each reset. Case 25
was found when the change was mapped onto release 1.1's netlist.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - 21
     - High
     - A frame of 299 grid beats with TLAST on the last never closes. The
       setup unit has taken 299 beats with its frame open, grid starvation
       holds the stall, and the curve path freezes. A source that sends
       grid frame f only after the pixel frames of base f-1 start waits for
       a solve_done that never comes. A reset of the block in mid-frame
       does the same.
     - Spare gates cannot end a frame early, because the setup unit counts
       300 beats itself. The block takes the missing beats from the next
       frame and then drops through its TLAST. doc/interface.rst requires
       the source to send its next frame at once after such a frame, and
       states that a source that waits leaves the block frozen, as release
       1.1 does.
     - patched bench size_wide (a short frame, then a full frame sent
       without waiting) and reset (a block reset in mid-frame while the
       source sends on); the frame after the TLAST beat exact
   * - 22
     - High
     - Gating accept with drop adds a NAND2 and an INV, with up to 80 um of
       wire to spare_setup3 and back, on the s_grid_tvalid path into the
       beat count and pin register. That path had about 120 ps at SS with
       on-chip variation, and the added 120 to 140 ps leaves 0 to -30 ps.
     - drop acts on the unit's reset terms of the count and pin_valid only,
       so the s_grid_tvalid path gains no gate. closing cannot fire in the
       drop state, because the count stays at 0.
     - setup at SS in the ECO's sign-off; port table of release 1.2's
       views
   * - 23
     - High
     - s_grid_tlast has no load in release 1.1, so the port buffering at
       placement gave it no buffer. Taken straight into a NAND2 or AOI22,
       the port fails the electrical check's port-buffer item.
     - A spare BUFx2 is the pin's only load, and every use of TLAST is
       taken after it.
     - electrical check (port buffer) in the ECO's sign-off
   * - 24
     - Medium
     - The spare DFFHQNx1 is in no scan chain and keeps clocking in shift
       with D from shifting flops. Its value at capture is unknown to
       pattern generation, and through the count and pin_valid it makes
       their captures unknown too.
     - scan_en is a term of the flop's D input, so drop is a known 0 at
       every capture. The specification names it as the one functional
       flop outside the chains apart from the reset synchronizer's first
       stage.
     - scan shift simulation on the ECO's netlist, with drop held at 0
       while scan_en is high
   * - 25
     - High
     - In release 1.1's netlist, synthesis merged the unit's reset with NOT
       closing into one AND2x4 that feeds the D logic of grid_count[3] to
       [8] and of s_grid_tready. Joining drop to that term, as the plan
       had it, holds s_grid_tready low in the drop state, so no beat and no
       TLAST is taken again until the block is reset. Gating the count bits
       after the AND2x4 adds a gate on the s_grid_tvalid path (case 22).
     - drop holds only grid_count[0], whose D gate has a reset input of its
       own, and pin_valid at 0. The count is 0 when drop is set and cannot
       carry out of bit 0, so it stays 0 and closing cannot fire. The RTL
       patch is written the same way.
     - patched bench extremes, size_wide, stress, reset and backpressure
       (every error frame dropped up to its TLAST, no run hangs), on the
       patched RTL and in gatesim on the ECO's netlist; equivalence of the
       ECO's netlist with a synthesis of the patched RTL
   * - 26
     - Medium
     - The plan keeps M1 and changes only V1 and the layers above. Every
       new connection to a cell pin lands a VIA12, whose bottom enclosure
       is M1 metal, so the frozen check finds 21 new VIA12 shapes on M1 when
       M1 is held. The tvalid and scan_en nets that the first layout tapped
       also reached M6, and routed again on M2 to M5 they lost two VIA56.
     - M1 changes by the via landings alone, and no changed net has an M1
       wire (eco/splice.py stops on one). The ECO taps only nets whose
       wires stay within M2 to M5, so the frozen check holds M6 to M9.
     - frozen check of the ECO's sign-off (layers M6 to M9); the layers
       that eco/splice.py reports

Release 1.2 built these fixes in metal on release 1.1's database. From
release 2.0 the realignment is synthesized from ltm_grid_in (doc/spec.rst,
Grid frame realignment), so the fixes of cases 23 to 26 belong to release
1.2 alone. In release 2.0 drop is a scanned register and joins the reset of
the whole grid count, and the rule of case 22 still holds.

Release 2.0 change
------------------

The change for release 2.0 writes the grid frame realignment into
ltm_grid_in and builds the clock tree again on new base layers, with targets
on insertion delay and clock power. It was read in the same way against the
requirements, the plan and the released specification, interface,
integration notes, clock scripts, constraints and run records, with the cell
delays of the kit's Liberty at SS and FF. Cases 27 to 29 came from that
reading, and the plan was fixed for each. The RTL part keeps release 1.2's
port behaviour, because the count is already 0 whenever drop is set and the
TLAST beat that clears drop is still discarded. Case 30 is not a fault of
the plan but a hazard in writing the RTL, and the plan now names it. The
figures for a new tree are hand estimates, and none comes from a built
tree.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - 27
     - High
     - The plan held that a shallower tree leaves the port timing of the
       neighbours alone. The SoC balances their registers on the shared pins
       to this block's mean arrival behind the clk pin (448.2 ps at SS and
       284.3 ps at FF in full-14's port tables). The first target, a mean
       insertion of 375 ps at SS against 471 ps in release 1.2, moves that
       arrival about 96 ps at SS and, because cell delay scales by about 0.6
       to FF and wire delay does not, about 60 ps at FF. Without a rebalance in
       the SoC, the accepted hold margin at FF of m_gain_tdata[3] (53.1 ps)
       falls to about -7 ps and that of scan_out[1] (52.4 ps) to about
       -8 ps. The block's own constraints and context check move with the
       mean, so no check in the plan would show it.
     - The mean arrival behind the clk pin is an interface figure. The
       hand-off gives it at SS, TT and FF against release 1.2's, with the
       hold margin that each neighbour would see without a rebalance. The
       integration and release notes make the SoC rebalance and the
       neighbours' acceptance of the new port timing conditions of using
       release 2.0.
     - the hand-off port tables at SS, TT and FF compared with release
       1.2's; the note on port timing in doc/integration.rst
   * - 28
     - Medium
     - The 375 ps insertion target had no budget. About four fifths of the
       119 ps from the clk pin to the root is cell delay (the BUFx4 port
       driver into 80 um of wire and two BUFx12f), so the best trunk saves
       about 30 ps. Below the root the planned tree has at least seven
       stages and a gate copy, and 375 ps would leave about 34 ps a stage,
       the Liberty's minimum for a BUFx12f at SS, with nothing for
       balancing or for the gap between estimate and extraction (22 ps on
       full-8).
     - The target is a mean insertion of at most 430 ps at SS, and within
       15 ps of the specification's own per-stage derivation, which is made
       before the tree is built. A trunk of about 90 ps, seven buffer stages
       of about 40 ps and a gate copy of about 50 ps give about 420 ps.
     - scripts/clock_skew.tcl at the tree stage, after global route and on
       the sign-off database; the insertion goals in
       signoff/barinas_ltm.toml
   * - 29
     - Medium
     - The two power targets contradicted each other. A 20% cut of full-3's
       clock power (19.1 mW) saves 3.8 mW, which gives 85.8 mW from
       full-14's 89.6 mW, against a fixed power target of 85.0 mW.
     - clock_power_mw must be at least 20% below release 1.2's on the same
       workload, and power_mw at most release 1.2's power_mw less 20% of
       release 1.2's clock_power_mw. Both of release 1.2's figures are
       measured first, on full-14's ECO database.
     - the goals on clock_power_mw and power_mw in signoff/barinas_ltm.toml
   * - 30
     - Caution
     - In the RTL of releases 1.1 and 1.2, open and the grid count share
       one reset branch. Joined to that branch, drop would return open to
       its reset value of 1 in the drop state, which starts at closing, so
       s_grid_tready would rise during the solve.
     - drop joins the reset of the whole count and of pin_valid, and open
       has a process of its own with the unit's reset alone.
     - tb/ltm_grid_in_tb.sv, with its bad case (make test-grid-realign)

The change of the pixel framing starts a pixel frame only at a beat with
s_pix_tuser and discards every other beat outside a frame, so that frames
are found again after a reset of the block alone. It also turns the RTL's
assertions off while scan_en is high and leaves scan_en free in the shift
mode's constraints. It was read against the requirements, the RTL, the
specification, the interface, the integration notes and the sign-off
configuration, with cycle-by-cycle simulation of the cases below. Each fix
is in the documents or the configuration. The RTL was not changed for any
of them.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - 31
     - Medium
     - The documents tied the one-cycle stall at a frame's start to a cycle
       without a pixel transfer. It follows any cycle in which no beat was
       kept: six discarded beats run straight into a frame, and the block
       stalls after its first beat. Two such frames during a solve make it
       18,385 cycles long, where the text gave 18,383.
     - The specification and interface name the condition as a cycle in
       which no pixel beat was kept (no transfer, or a discarded beat).
     - No committed test. The ports bench holds the latency to 16 cycles
       only, and the locked bench's unstalled solves have no discarded beat.
   * - 32
     - Low
     - "solve_done comes 158 cycles after s_pix_tready falls when no frame is
       in progress" fails when the last beat came shortly before: with 0 to
       10 cycles between them, solve_done came 169 to 159 cycles after the
       fall, because the swap also waits for the curve path to empty.
     - The interface gives the later of 158 cycles after the fall and 171
       cycles after the last kept beat, and the specification's exact solve
       time excludes a swap that waits.
     - No committed test.
   * - 33
     - Medium
     - The rule "after a grid frame that changes W or H, start no pixel frame
       until the solve_done that follows it" lets a source send a frame of
       the old size after that solve_done, where it is counted in the new
       size as a short frame on the new base.
     - The rule forbids a frame of the new size before that solve_done and a
       frame of the old size after it.
     - No committed test. The interface gives the outcome of a short frame.
   * - 34
     - Low
     - The interface said that beats outside a frame are discarded at full
       rate and that the block finds the next frame after a frame of any
       other length. s_pix_tready still needs room in the pixel buffer, and
       after a short frame the next frame completes the count, so only the
       frame after it is exact.
     - The interface says "while the pixel buffer has room" and names a
       longer frame. The short frame has a row of its own.
     - tb/barinas_ltm_ports_tb.sv, runs reset_frame and reset_wait (full-rate
       discard with a free gain sink)
   * - 35
     - Low
     - With scan_en free in the shift mode, the reason of the shift-mode
       crossing entry for rst_n ("the first stage drives nothing") is false,
       and an entry of scheme other is taken on its reason alone.
     - One synchroniser entry covers rst_n in both modes, and the crossings
       check verifies its structure in each.
     - sign-off crossings (both modes), first on a copy of full-16's placed
       database and then on its final one
   * - 36
     - Low
     - s_grid_tready and s_pix_tready fall only at the edge at which reset
       acts, so a beat presented then is transferred at that edge and lost.
       This is older than the change. With the new framing it costs at most
       the frame that the beat belongs to.
     - The interface says so (Reset). The ready outputs are not moved a
       cycle earlier under this change.
     - tb/barinas_ltm_ports_tb.sv, runs reset_frame and reset_wait, in which
       beats are accepted at each edge after rst_n falls
