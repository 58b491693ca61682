Design review
=============

The block plan was read against the requirements before design work, by
readers who had no part in it, each working concrete cases through it. Every
fault below was shown with a failing case and fixed in the plan before the
specification was written. Cases 19 and 20 came from a second reading of the
plan and the requirements. The last column names the test or run that covers
each case; its state is in the README.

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
