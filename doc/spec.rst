Barinas-LTM specification
=========================

Barinas-LTM computes the base layer of a local tone mapper. For each frame it
takes a 40x30 grid of log2 luminance, solves the weighted-least-squares
smoothing problem on it with a four-level multigrid solver, and turns the
smoothed base into a log2 gain for every pixel of the image, two pixels per
clock. The block is one flat partition, closed on ASAP7 at 1.0 GHz at the SS
corner (0.63 V, 100 C) with ten fakeram_256x64 macros.

This page fixes every number that verification needs. What is seen at the
ports, and the outcome wherever two requests meet, is in doc/interface.rst.
The Python model in model/ implements this page bit for bit.

Frame flow
----------

A grid frame is a run of configuration beats (TUSER high) followed by 300
grid beats (TUSER low) on the grid stream. While the grid beats arrive, the
setup unit writes the level-0 right-hand side, initial solution, edge weights
and reciprocals, and builds the weights and reciprocals of levels 1 to 3. The
sequencer then runs four V-cycles. When the solve has finished and no pixel
frame is in progress, the level-0 solution is copied into the two base
macros, the curve settings that came with the grid frame become active, and
solve_done is asserted for one cycle. Pixel frames that start after that
cycle use the new base. While the curve path works through a pixel frame, the
next grid frame can load and solve.

The grid stream is accepted only while the solver is idle, that is from the
end of reset or from a solve_done until the last grid beat of the next frame.
From release 1.2 the grid input checks s_grid_tlast on that beat and, when
it is low, discards the source's beats up to its next TLAST (Grid frame
realignment).
Before the first solve_done after reset there is no base and the pixel stream
is not accepted.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
   * - Luminance, solution, right-hand side, residual, error, base, gain
     - signed Q4.11
     - 16
   * - Edge weight, gradient table entry, smoothing strength, detail gain
     - unsigned Q2.6
     - 8
   * - Reciprocal diagonal
     - unsigned Q0.16
     - 16
   * - Curve slope
     - unsigned Q2.14
     - 16
   * - Curve breakpoint and offset
     - signed Q4.11
     - 16
   * - Position step
     - unsigned Q0.16 (grid nodes per pixel)
     - 16

Every operation below forms its result exactly at full width and then rounds
once. ``rshift(v, n)`` rounds ``v / 2**n`` to the nearest integer with ties
away from zero: ``(v + 2**(n-1)) >> n`` for ``v >= 0`` and
``-((-v + 2**(n-1)) >> n)`` for ``v < 0``. ``sat16(v)`` clamps to
[-32768, 32767] and ``sat8u(v)`` to [0, 255].

Levels and memory layout
------------------------

.. list-table::
   :header-rows: 1

   * - Level k
     - Width x height
     - Words per half-row
     - Base address
     - Data-term factor s
   * - 0
     - 40 x 30
     - 5
     - 0
     - 1
   * - 1
     - 20 x 15
     - 3
     - 150
     - 4
   * - 2
     - 10 x 8
     - 2
     - 195
     - 16
   * - 3
     - 5 x 4
     - 1
     - 211
     - 64

A node (x, y) is red when (x + y) is even and black otherwise. Each solver
macro word holds four nodes of one color in one row. Slot i of word j in row y
of color c (0 red, 1 black) holds the node at x = 8j + 2i + ((y + c) mod 2),
in bits [16i+15:16i]. Its address is base(k) + y * words(k) + j, so each color
uses 150 + 45 + 16 + 4 = 215 words. A slot whose x lies outside the level is
padding: every word write puts zero in it. Solution and right-hand-side words
of levels 1 to 3 hold no defined value until the solve writes them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Contents of slot i
   * - u_mem_red_sol, u_mem_black_sol
     - solution (level 0) or coarse error (levels 1 to 3)
   * - u_mem_red_rhs, u_mem_black_rhs
     - right-hand side
   * - u_mem_red_rcp, u_mem_black_rcp
     - reciprocal diagonal
   * - u_mem_red_wgt, u_mem_black_wgt
     - east weight in bits [16i+7:16i], south weight in bits [16i+15:16i+8]
   * - u_mem_base_even, u_mem_base_odd
     - base node x = 4j + i of row r in bits [16i+15:16i] of the word at
       address (r div 2) * 10 + j, even rows in u_mem_base_even and odd rows
       in u_mem_base_odd

The east weight of node (x, y) belongs to the edge to (x + 1, y) and the south
weight to the edge to (x, y + 1). An edge that leaves the level has weight
zero. The west weight of a node is the east weight of its west neighbour, and
its north weight is the south weight of its north neighbour.

Setup
-----

Level 0 takes the luminance L of each grid node. For each node:

* right-hand side b0 = L and initial solution x0 = L (s = 1 at level 0);
* gradient g = \|L(x+1, y) - L(x, y)\| for the east edge and
  \|L(x, y+1) - L(x, y)\| for the south edge (17 bits, unsigned);
* table index = min(63, g >> gradient_shift);
* weight = sat8u(rshift(table[index] * strength, 6)).

The weights of level k+1 come from level k. With fine nodes at (2X, 2Y) to
(2X+1, 2Y+1):

* east weight of (X, Y) = floor((E(2X+1, 2Y) + E(2X+1, 2Y+1)) / 2), and
  E(2X+1, 2Y) itself, not halved, when fine row 2Y+1 does not exist;
* south weight of (X, Y) = floor((S(2X, 2Y+1) + S(2X+1, 2Y+1)) / 2);
* both are zero where the coarse edge leaves level k+1.

Level 1 has 15 rows, so coarse row 7 of level 2 spans fine row 14 only.

The reciprocal of a node at level k is computed from its four weights, with
d = 64 * s(k) + east + south + west + north (units of 2^-6):

* rcp = min(65535, (2^23 + d) div (2 d)), which is rshift(2^22 / d) rounded to
  nearest with ties away from zero.

At level 0 with d = 64 (all weights zero) the reciprocal saturates to 65535,
one LSB below 1.0.

The setup unit takes one level-0 node per cycle, so a grid beat takes four
cycles and the grid input buffer holds the stream back. 300 grid beats sent
at full rate are taken in about 1,550 cycles, because the coarse reciprocals
take cycles between them. It computes one
reciprocal per cycle. The level-0 values for a row are written once the next
grid row has arrived, because the south weights need it. A coarse row is
written as soon as the finer rows that it spans are complete, so only the
last coarse rows fall after the last grid beat. The solve starts when setup
has written every level, about 100 cycles after the last grid beat.

Solver arithmetic
-----------------

A Gauss-Seidel update of node n at level k with neighbours j (west, east,
north, south; absent neighbours have weight zero) is

.. code-block:: text

   acc   = (b << 6) + sum(w_j * x_j)          exact, units 2^-17
   x_new = sat16(rshift(acc * rcp, 22))

The residual of node n is

.. code-block:: text

   acc = (b << 6) + sum(w_j * (x_j - x)) - ((s(k) * x) << 6)
   r   = sat16(rshift(acc, 6))

which equals b - (s + sum w) x + sum w x_j rounded once. Restriction forms the
right-hand side of level k+1 from the residuals of level k:

.. code-block:: text

   b(k+1)(X, Y) = sat16(r(2X, 2Y) + r(2X+1, 2Y) + r(2X, 2Y+1) + r(2X+1, 2Y+1))

A fine node that does not exist contributes zero. This is four times the 2x2
average, so that the coarse operator with data-term factor 4 s(k) and the
coarse weights above approximates four times the Galerkin operator, and the
coarse error comes out in the units of the fine solution.

Prolongation corrects a fine node (x, y) of level k from the error e of level
k+1 (width W', height H'):

.. code-block:: text

   X  = x >> 1,  Xn = clamp(X - 1 if x even else X + 1, 0, W' - 1)
   Y  = y >> 1,  Yn = clamp(Y - 1 if y even else Y + 1, 0, H' - 1)
   p  = 9 e(X, Y) + 3 e(Xn, Y) + 3 e(X, Yn) + e(Xn, Yn)
   x' = sat16(x + rshift(p, 4))

A red update does not read the red node's own old value and a black update
does not read the black node's, so the hardware adds the correction only to
black values as they are read into the red pass, and the result is the same as
correcting every node.

Solve schedule
--------------

A sweep updates every red node of the level and then every black node, each
with the newest values of its neighbours. A solve is four V-cycles:

.. code-block:: text

   x0 = L
   repeat 4 times:
       for k in 0, 1, 2:
           if k > 0: x(k) = 0
           2 sweeps at level k
           residual of level k, restricted into b(k+1)
       x(3) = 0
       4 sweeps at level 3
       for k in 2, 1, 0:
           correct x(k) from x(k+1)
           2 sweeps at level k
   base = x0

The coarse solution starts at zero through a pass flag: the first red pass at
levels 1 to 3 reads the black neighbours as zero, and nothing is cleared. The
coarse weights are stored as computed, and the level's data-term factor s(k)
is the per-pass scale operand, used in the residual and held in the
reciprocal. The model's convergence on the test frames is given under
Convergence.

Schedule in hardware
^^^^^^^^^^^^^^^^^^^^

The sequencer issues one solver word per cycle, four nodes, one per lane.
Red-black ordering makes the order within one color free, so any issue order
that respects the row dependencies gives the same result. A half-row (c, y)
may issue once every row of the other color that it reads (y - 1, y, y + 1) has
been written in the current sweep, or in the case of the red pass of the next
sweep, once the black rows that it reads have been written. The row
scoreboard in the sequencer enforces this rule at every level and for every
pass type. At levels 0 and 1 half-rows are interleaved as a wavefront (red
rows lead black rows by two rows, and the next sweep's red rows follow the
last black rows), so that sweeps run back to back. At levels 2 and 3 all red
rows run before all black rows.

Each solution macro is read in the other color's slots and written in its own
color's slots. Solution writes wait in a write queue per macro and retire in a
cycle in which that macro is not read, and a read of a queued word takes the
queued value. Per-pass operands (level, color, pass type, data-term factor,
flags) are registered once at issue and travel down an operand pipeline beside
the data, shared by all lanes.

The residual of each level is formed by a residual sweep after the second
pre-sweep: a red residual pass and a black residual pass for each row, which
read the node's own solution in the slot where an update reads its
reciprocal. Rows run in pairs of each color, so one coarse row of partial
restriction sums is enough, and coarse right-hand-side words of one color are
written in the other color's slots. The coarse error that a correction needs
is read from both solution macros of level k+1 into a two-row buffer, each
row just before the pass that first needs it. These reads cost the first
post-sweep at level 0 about 40 extra cycles.

A level-0 sweep takes 1200 / LANES cycles in steady state (300 with four
lanes). A solve, from the last grid beat to solve_done, must take fewer than
48000 / LANES cycles (11999 with four lanes). The schedule depends on no
data. With two lanes, the grid frame sent without a gap and nothing
stalling, a solve takes exactly 18,383 cycles from the edge that accepts the
300th grid beat to solve_done, and one more for each pixel frame that starts
after a cycle in which no pixel beat was kept during the solve. The first
solve after reset takes 18,381 cycles, because s_pix_tready is then already
low. A swap that waits for a pixel frame, or for the curve path to empty,
takes longer (doc/interface.rst, Solve and base swap).

Base copy
---------

After the fourth V-cycle the level-0 solution is copied, one red and one black
word per cycle, into the base macros as raster words. The pixel stream is held
off from the start of the copy until solve_done.

Curve path
----------

Pixel luminance L arrives two pixels per beat in raster order. For pixel
(px, py) of a W x H image, with active steps step_x and step_y:

.. code-block:: text

   pos_x = px * step_x + (step_x >> 1) - 32768        signed, units 2^-16 node
   if pos_x < 0:            X0 = 0,  fx = 0
   else:                    X0 = pos_x >> 16,  fx = (pos_x >> 8) & 255
   if X0 >= 39:             X0 = 39, fx = 0
   X1 = min(X0 + 1, 39)

and Y0, Y1 and fy in the same way from py, step_y and the limit 29. The base
value is

.. code-block:: text

   t0 = (256 - fx) * B(X0, Y0) + fx * B(X1, Y0)
   t1 = (256 - fx) * B(X0, Y1) + fx * B(X1, Y1)
   b  = sat16(rshift((256 - fy) * t0 + fy * t1, 16))

Row Y1 has zero weight when fy = 0 and is not read then, so each base macro is
read at most once per cycle. The segment i is the largest index in 0 to 7 with
breakpoint[i] <= b, or 0 when there is none. The gain is

.. code-block:: text

   g = ((offset[i] - b) << 14)
       + slope[i] * (b - breakpoint[i])
       + (((k - 64) * (L - b)) << 8)
   gain = sat16(rshift(g, 14))

which is curve(b) - b + (k - 1)(L - b), with k the detail gain. With k = 1.0
(64) the gain depends on the base alone.

Supported image sizes are widths from 64 to 4096 in steps of 2 and heights
from 32 to 3072. The host sets step_x to round(40 * 65536 / W) and step_y to
round(30 * 65536 / H). A frame starts at a beat with TUSER high, and the
block counts W / 2 beats a line and H lines from that beat, with the active
size. Outside a frame the pixel input discards every beat without TUSER, so
that after a reset of the block alone the count starts again on the source's
next frame. TUSER and TLAST are carried to the gain beat of the same pixels.

Configuration
-------------

A configuration beat carries a register address in tdata[23:16] and a value
in tdata[15:0]. Bits [63:24] are ignored, a register keeps only the bits
listed for it (breakpoints and offsets are signed, the rest unsigned), and
writes to an unlisted address are ignored. Setup registers take effect at once and are used by the grid beats
that follow. Curve registers are written to a shadow set, which is copied to
the active set at the base swap of the same grid frame, so a pixel frame
always uses the settings that arrived with its base.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits used
     - Set
     - Reset value
   * - 0x00 to 0x3F
     - gradient table entry 0 to 63
     - 7:0
     - setup
     - 0
   * - 0x40
     - smoothing strength
     - 7:0
     - setup
     - 64 (1.0)
   * - 0x41
     - gradient shift
     - 3:0
     - setup
     - 0
   * - 0x48 to 0x4F
     - breakpoint 0 to 7
     - 15:0
     - curve
     - 0
   * - 0x50 to 0x57
     - offset 0 to 7
     - 15:0
     - curve
     - 0
   * - 0x58 to 0x5F
     - slope 0 to 7
     - 15:0
     - curve
     - 16384 (1.0)
   * - 0x60
     - detail gain k
     - 7:0
     - curve
     - 64 (1.0)
   * - 0x61
     - image width W
     - 12:0
     - curve
     - 64
   * - 0x62
     - image height H
     - 12:0
     - curve
     - 32
   * - 0x63
     - step_x
     - 15:0
     - curve
     - 40960
   * - 0x64
     - step_y
     - 15:0
     - curve
     - 61440

With the reset values the curve is the identity and the gain is zero.

Pipeline and stall
------------------

Every stream port is registered at the pin. One stall bit freezes every
pipeline stage, every operand register and every macro enable of the solver,
setup, base copy and curve path in the same cycle. It is a register, set one
cycle ahead from three terms:

* the gain output register and its two skid entries, counting the beat
  pushed in this cycle, hold three beats, so a push in the next cycle might
  not fit. Their occupancy registers follow m_gain_tready at each edge; the
  term does not use the current cycle's m_gain_tready, which is only known at
  the edge;
* the curve path is inside a pixel frame, expects a pixel, and the pixel
  input buffer will be empty at the next enabled edge;
* the setup unit is inside a grid frame, expects a grid beat, and the grid
  input buffer will be empty at the next enabled edge.

Each term is formed from registers next to its buffer, so that only two or
three gates and the wire lie between them and the stall register's copies.
The gain term uses flags for two and for three beats held, counted a cycle
ahead, and the push of the current cycle. The grid term uses the pin register's valid bit, the
grid buffer's empty and one-beat flags, and a flag that the setup unit sets a
cycle ahead when its beat buffer will run dry with the frame still open. The
pixel term uses the pixel buffer's empty and one-beat flags and the curve
path's last-column and last-line flags, each decoded a cycle ahead. The
pixel term does not see a beat accepted in the same cycle, so a frame whose
first beat follows a cycle in which no pixel beat was kept (no transfer, or a
discarded beat) stalls the block at the second rising edge after the edge
that accepts that beat.

Beats already buffered are always used, so a stream that ends while the block
is stalled never leaves it frozen. Outside a frame an idle stream never
stalls the block. The pin registers, the input buffers, the output buffer,
the stall register and the solve_done register are outside the stall.

A frozen cycle changes no state inside the stall, so the gain stream under
back-pressure is identical, beat for beat, to the stream without it. Every
macro read port has a catch register that takes a read in flight when a stall
starts and hands it on at release.

The pixel-to-gain latency is the number of cycles from the clock edge that
accepts a pixel beat at s_pix to the edge that first presents its gain beat
on m_gain with m_gain_tvalid high. Without back-pressure and with no pixel gap
it is 14 cycles. It is one cycle more after a stall of the gain or grid term
while the pixel source goes on sending, until s_pix pauses, and one cycle
more for earlier beats whose gain beats are due at or after the edge that a
frame start stalls. Beats in flight during a stall of the gain or grid term,
or of the pixel term at a gap in s_pix inside a frame, take one cycle more
for each stalled cycle, because the stall freezes the curve path. Every
other beat takes at most 16 cycles.

Reset
-----

rst_n is asynchronous and active low. It is synchronized by two flops and
then applied synchronously to control state (valid bits, state machines,
counters, the stall register and configuration) through one more register
stage. Control state takes its reset values at the fourth rising edge after
rst_n falls, and can change again from the third rising edge after rst_n
rises. The block is in reset between those two edges. The registered
s_grid_tready, which follows the grid input's control state, rises at the
fourth rising edge after rst_n rises, or one edge later where rst_n rises
inside the synchronizer's capture window. Reset overrides the
stall. Datapath registers and macro contents are not reset. The minimum reset
length is 8 cycles of clk with rst_n low, which covers the synchronizer, the
distribution stage and the two-entry skid buffers with margin.

While the block is in reset, s_grid_tready, s_pix_tready, m_gain_tvalid and
solve_done are low. After reset the configuration registers hold their reset
values, no frame is in progress, the grid stream is accepted, and the pixel
stream is not accepted until the first solve_done. The first pixel frame then
starts at the first accepted beat with s_pix_tuser high.

Grid frame realignment
----------------------

The grid input checks s_grid_tlast on its 300th grid beat. After a frame
whose 300th grid beat came without TLAST, it discards the source's beats up
to and including the next beat with TLAST, so that the next frame starts on
the source's frame boundary (doc/interface.rst, Frame realignment). One
register in ltm_grid_in holds this drop state:

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Set
     - Cleared
   * - u_grid_in drop
     - 0
     - at the edge that accepts the 300th grid beat (closing) with
       s_grid_tlast low
     - at the edge that accepts a beat with s_grid_tlast high

drop is a term of the synchronous reset of the whole grid_count and of
pin_valid. While it is set, an accepted beat never reaches the skid entries,
so the setup unit never sees it. The beat with TLAST that clears drop is
discarded as well, because pin_valid is reset by the value that drop has
before that edge. The count is already 0 when drop is set, since closing
clears it, and it stays 0 in the drop state, so closing cannot fire there.
drop adds no gate on the path from s_grid_tvalid to s_grid_tready (design
review, case 22).

drop is not a term of the reset of open. The reset value of open is 1, and
drop is set at closing, the edge that starts the solve. open reset in the
drop state would therefore raise s_grid_tready during the solve, against the
rule that the grid stream is held off until solve_done. open keeps the
unit's reset alone, and the logic of s_grid_tready and open is that of
release 1.1 (design review, case 30).

drop is an ordinary register. Scan insertion takes every flop of the
synthesized netlist except the reset synchronizer's first stage, so drop
shifts in one of the twelve chains like any other register.

Release 1.2 carried the same port behaviour as a metal-only ECO of spare
cells on release 1.1's database, with drop outside the chains and cleared by
scan_en (doc/release.rst).

Convergence
-----------

The model (model/convergence.txt, made by model/gen_cases.py) measures the
level-0 residual b - A x of the four workload frames before the solve and
after each V-cycle, in stops (units of 1/2048 of Q4.11):

.. list-table::
   :header-rows: 1

   * - Frame
     - Start, RMS
     - After 1
     - After 2
     - After 3
     - After 4
     - After 4, max
   * - 0
     - 0.187
     - 0.0120
     - 0.0029
     - 0.0022
     - 0.0022
     - 0.0088
   * - 1
     - 0.624
     - 0.052
     - 0.019
     - 0.0085
     - 0.0061
     - 0.0269
   * - 2
     - 0.618
     - 0.067
     - 0.012
     - 0.0030
     - 0.0021
     - 0.0078
   * - 3
     - 0.843
     - 0.087
     - 0.024
     - 0.0091
     - 0.0064
     - 0.0269

The first V-cycle reduces the RMS residual by a factor of 10 to 16, the
second by 3 to 6. After the third the residual stays at a rounding floor of
4 to 13 LSB. Against an exact floating-point solution of the same system the
base is within 0.009 stops at worst (RMS 0.0014 or less).

Floorplan and clocking
----------------------

There is one clock, clk, at 1.0 ns, entering on the west edge. Scan mode runs
clk at 10 ns with twelve chains. Clock gates are ICGx1 cells in the RTL
(ltm_clock_gate), one per unit and stage group, with their test enable tied
to scan_en so that every register shifts.

Before the tree is built, each gate's registers are split by location into
clusters, and every cluster gets a copy of its gate beside it. A cluster is
halved across its longer side while it holds more than 20 registers or its
pins span more than 30 um (half-perimeter). A copy drives its cluster
directly. The ungated registers, the spare flops among them, are clustered by
the same rule, and each cluster gets a leaf buffer. Gate copies and leaf
buffers are the leaf drivers, so every register sits one leaf driver below
the tree. Each SRAM gets a buffer of its own beside its clock pin.

The flow builds the tree itself (flow/lib/cts.tcl) rather than with the tree
builder, so that every leaf driver sits at the same depth:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Drives
   * - trunk
     - 3 BUFx16f
     - 128 and 116 um of wire, from the clk pin to a line 12 um north of the
       core's middle line and along it, then a 12 um drop to the root at the
       middle of the core
   * - root and H-tree levels 1 to 3
     - BUFx16f
     - two branches of 115, 57.5, 28.8 and 14.4 um, along the core's length
   * - tap
     - BUFx16f
     - up to 6 branch and SRAM buffers of one of 16 slices, 28.8 um wide
   * - branch
     - BUFx12f
     - up to 8 leaf drivers within 40 um
   * - leaf driver
     - ICGx5 gate copy, BUFx4f leaf buffer
     - one cluster of up to 20 registers
   * - SRAM buffer, on a tap
     - BUFx6f
     - one SRAM clock pin

Every register thus sees ten stages from the clk pin. A dense slice gets
more taps rather than slower ones. The trunk and the H-tree nets have a
wide rule on M6 and M7: three times the minimum width, and 0.104 um of
spacing. The LEF asks 0.072 um beside any wire wider than the minimum; the
rule adds the wide wire's extra half-width, because the routes of freed
nets around kept wires were seen to place signal wires as if they measured
the rule's spacing from a minimum-width wire on the wide wire's centre
line (runs/full-18.rst). Double
width, which full-15 used, breaks the kit's rule that a wire shorter than
0.64 um may not be an even multiple of the minimum width (M6.W.3 and
M7.W.3): the via stacks from M5 to M7 land offset, because M5 and M7 run on
different pitches, and leave short wide pieces on M6 and M7. Clock nets
that drive no register route on M6 and M7, and the register nets on the
signal layers.
The loads within a level still differ, so once the tree is legal each tap,
branch and leaf driver is sized within its kind until its arrival at SS is
within 3 ps of the level's median: taps from BUFx8 to BUFx24, branches from
BUFx4f to BUFx16f, leaf buffers from BUFx2 to BUFx8, gate copies from ICGx2
to ICGx5 and SRAM buffers from BUFx2 to BUFx8. No buffer is added for
balance.

Each SRAM buffer hangs on a tap, a level above the leaf drivers, and is
sized to arrive 15 ps before the leaf drivers' median; each SRAM must
arrive within 25 ps of that planned time at SS. Full-15 still clocked the
SRAMs from the branches at the registers' median, and its worst hold paths
at FF went into SRAM inputs (50 ps of library hold) from early register
leaves, while the SRAM inputs had 317.7 ps of setup at SS and the SRAM read
paths 253.0 ps. An earlier SRAM clock gives those hold paths the lead and
costs no setup that matters. From a branch, sizing could not reach the lead
(runs/tree-2.0.rst, trials E and F).

The insertion delay was derived from the kit's Liberty before the tree was
built. scripts/clock_plan.py follows the mean path through the tree, with
the loads that the rules above give: two H-tree children a node, 4 branch
buffers a tap, 7 gate copies a branch and 13.6 registers a copy (the mean of
the frozen RTL's clusters), and 20, 12 and 4 um of wire for each sink of a
tap, a branch and a gate copy. The trunk and H-tree wires are taken on M6 at
double width (full-15's rule), the tap and branch wires on M6 and the
register nets at the platform's signal estimate. The arrivals carry the
constraints' late derate, as the checks were taken to report them.

.. list-table:: Clock stages at SS, late derate 1.05 (generated by scripts/clock_plan.py)
   :header-rows: 1

   * - Stage
     - Cell
     - Wire (um)
     - Load (fF)
     - Cell (ps)
     - Wire (ps)
     - Slew (ps)
     - Arrival (ps)
   * - port driver
     - BUFx4
     - 2
     - 2.6
     - 27.8
     - 0.1
     - 16.7
     - 27.8
   * - trunk 0
     - BUFx16f
     - 116
     - 22.7
     - 31.3
     - 9.0
     - 23.7
     - 68.2
   * - trunk 1
     - BUFx16f
     - 116
     - 22.7
     - 33.4
     - 9.0
     - 23.8
     - 110.6
   * - root
     - BUFx16f
     - 230
     - 45.0
     - 41.3
     - 8.9
     - 39.7
     - 160.7
   * - level 1
     - BUFx16f
     - 115
     - 24.8
     - 38.5
     - 2.6
     - 25.9
     - 201.9
   * - level 2
     - BUFx16f
     - 58
     - 14.6
     - 30.8
     - 0.9
     - 18.3
     - 233.5
   * - level 3
     - BUFx16f
     - 29
     - 9.6
     - 26.6
     - 0.3
     - 14.5
     - 260.5
   * - tap
     - BUFx16f
     - 80
     - 23.1
     - 30.8
     - 1.0
     - 23.9
     - 292.3
   * - branch
     - BUFx12f
     - 84
     - 29.7
     - 35.1
     - 0.5
     - 32.7
     - 327.9
   * - gate copy
     - ICGx5
     - 54
     - 15.7
     - 45.7
     - 5.1
     - 38.8
     - 378.7


The plan gives a mean register insertion of 378.7 ps at SS, 281.9 ps at TT
and 228.4 ps at FF. Release 2.0 must come to at most 430 ps at SS and within
15 ps of the plan. The port driver is part of it, since the arrivals are
counted from the clock's source. The spread of loads at the three lowest
levels (1 to 6 branches, 1 to 8 drivers, 1 to 20 registers) is worth up to
about 25 ps at SS before sizing. With the sizing the plan allows a register
skew of about 40 ps at SS after extraction, against the limit of 80 ps.

Run full-15 measured the built tree against this plan (runs/full-15.rst).
Sign-off gives a mean register insertion of 360.5 ps at SS, 278.6 ps at TT
and 231.9 ps at FF, and a register skew of 61.4 ps at SS. That is 18.2 ps
under the plan as published above, so the target of 15 ps is missed. The
table is on the wrong basis: the checks and sign-off take each register's
arrival midway between its early and late arrival, not the late one, so the
plan reads 5% high against them. Without the derate it gives 360.6 ps, but
that agreement comes from two errors of about 20 ps that cancel. OpenSTA
charges the port's driving cell only for its delay beyond its unloaded
delay, 3.9 ps at the pin against the 26.5 ps taken here. The wires of the
trunk, the H-tree and the taps take two to three times the modelled delay:
18.4 ps on each of the root's 115 um branches against 8.4 ps, and 8.6 ps
from a level-3 node to its taps against 0.3 ps, because a tap stands at the
middle of its branch buffers, up to 44 um off the H-tree's line. The cell
delays come within 8 ps of the plan at each level and about 17 ps under it
in all (per-level figures of the routed stage in runs/full-15.rst).

Full-16 built the tree with the trunk at three times the minimum width and
read 375.0 ps at the routed stage, against a plan of 343.0 ps. The wider
rule saved nothing, and the trunk's second stretch took 27.4 ps where the
first, of the same length, took 11.2 ps. It ran on the middle line, as does
every level of the H-tree, and the router detoured it around the root's
west branch (runs/full-16.rst).

The trunk therefore runs 12 um north of the middle line. Its first buffer
stands at the clk pin, the second halfway along the offset line, and a third
directly above the root, from where a 12 um drop reaches the root. The plan
for full-17 starts from full-16's routed tree, level by level, and changes
only the trunk:

.. list-table:: Plan for full-17 at SS, on the checks' basis (ps)
   :header-rows: 1

   * - Term
     - Figure
   * - full-16, register mean at the routed stage
     - 375.0
   * - second stretch on its own line, 116 um at the first stretch's 11.2 ps for 115 um
     - -16.1
   * - first stretch 13 um longer, to the offset line
     - +1.3
   * - corner buffer (BUFx16f into the drop and the root's input, about 5 fF, 40 ps input slew)
     - +27.3
   * - routed stage to sign-off, as on full-15
     - +4.0
   * - plan
     - 391.5

The root's own delay is taken as unchanged, although its input now comes
from a short net. The goal is 391.5 ps within 15 ps. Full-17's sign-off
reads 386.4 ps, 5.1 ps under the plan (runs/full-17.rst).

The plan also sets the clock power. In release 1.2's sign-off, the clock
group drew 15.95 mW at TT: 8.42 mW in the 1,927 balance buffers, 5.20 mW in
621 tree buffers, 1.72 mW in the gate copies, 0.41 mW in 379 dummy loads
and 0.20 mW in the SRAM and input buffers (runs/baseline-1.2.rst). A cell's
figure includes the switching of the net that it drives. The new tree has no
balance buffer and no dummy load, and about 260 tree and branch buffers and
190 leaf buffers. The register nets' switching stays with the gate copies and
leaf buffers, so the internal power of the balance buffers (4.96 mW) and
the dummy loads, and about half of the tree buffers' internal power, are
saved. That puts the clock group near 9 mW, against a target of at most
12.76 mW (20% below release 1.2's).

The die is long and narrow, 5:1, with the long edges north and south. The
ten SRAMs stand in five pairs, and every SRAM has a column of its own, so
the channel in front of its pins is free over the whole core height. In a
pair, the red SRAM stands flush with the north edge, mirrored (MY) so that
its pins face east, and the black SRAM stands flush with the south edge in
R0, with its pins facing west. Both pin edges face one 12 um channel between
them. Neighbouring pairs stand back to back 4 um apart, and rows keep a
2 um halo from every SRAM. The width that the SRAMs leave is shared among
three zones without SRAMs:

.. list-table::
   :header-rows: 1

   * - West to east
     - Share
     - Width (um)
     - Contents
   * - setup zone
     - 0.25
     - 55.2
     - setup unit and configuration, under the grid pins
   * - two SRAM pairs
     -
     - 94.9
     - right-hand-side and reciprocal SRAMs
   * - middle zone
     - 0.55
     - 121.4
     - lanes, windows, sequencer and stall register
   * - three SRAM pairs
     -
     - 144.3
     - solution, weight and base SRAMs
   * - curve zone
     - 0.20
     - 44.2
     - curve path, under the pixel pins and over the gain pins

On the placed database the curve path holds a fifth of the logic area and
the middle zone half of it, so the curve zone takes a fifth and the middle
zone the rest. The setup zone keeps a quarter, because a narrower one moved
the setup logic away from the middle and cost the stall terms 66 ps
(runs/zones.rst).

Clock, reset and scan pins are on the west edge on M4: clk, rst_n and
scan_en together at mid-height, and each scan_in[i] beside its scan_out[i]
in one of twelve equal bands. The grid pins are on the north edge over the
setup zone, the pixel pins on the north edge and the gain pins and
solve_done on the south edge over the curve zone, all on M5. Signals route
on M2 to M7, and M8 and M9 carry the power grid. Taps stand every 25 um,
and the placer's target density is 0.60.

The first 30 um of the setup zone stay nearly empty. Only the grid input
belongs there by the data flow, because the grid pins sit at the zone's
east edge and the rest of the setup path sits beside the SRAMs that it
writes. A target density near the utilization (0.42) fills the end with
the grid input, the node row and the restriction, 100 to 200 um from the
middle that they feed, and costs 10 to 20 ps of setup and the stall path.
A target of 0.50 spreads the dense middle but needed more than three times
the global router's overflow passes (runs/west-end.rst), so the target
stays at 0.60.

Outline
-------

The outline is fixed, so that the abstract does not move with the netlist.
The die is 464.4 x 92.88 um (43,133 um2) with a core margin of 2.16 um,
which gives a core of 460.08 x 88.56 um (40,745 um2). The core height is
328 rows of 0.27 um, a multiple of eight rows, so that an SRAM flush with the
north edge sits on the 48 nm grid of its pins.

The outline was derived once, at RTL freeze (commit 088dae6, 79,842 cells
after synthesis), so that standard cells, taps and SRAMs would fill 53% of
the core after placement and repair:

.. code-block:: text

   core area = (cell area * 1.20 + macro area) / (0.53 - 0.006)
             = (11,932 um2 * 1.20 + 7,022 um2) / 0.524  =  about 40,700 um2

with a 20% allowance for repair buffers and sizing and 0.6% for taps, at 5:1
and rounded to the placement grid. Placement at that freeze came to 52.6%
utilization. The ten SRAMs (16.72 x 42.0 um, 702 um2 each) take 17% of the
core. The five SRAM pairs with their channels and the three 4 um gaps
between pairs leave the zones this much of the core width:

.. code-block:: text

   460.08 - 5 * (2 * 16.72 + 12) - 3 * 4  =  220.88 um

Spare cells
-----------

Spare cells let you make a late functional fix in metal alone. They are
placed in groups after global placement, only in the three zones without
macros, so no group lies in a macro's channel or keep-out. Every group holds
the same cells, all LVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied to
   * - NAND2x1
     - 2
     - TIEHIx1
   * - NOR2x1
     - 2
     - TIELOx1
   * - AO22x1, AOI22x1
     - 1 each
     - TIELOx1
   * - INVx1
     - 2
     - TIELOx1
   * - BUFx2
     - 2
     - TIELOx1
   * - DFFHQNx1 (no scan)
     - 2
     - TIELOx1 (D)
   * - TIELOx1, TIEHIx1
     - 1 each
     - none

Every output is left unloaded. The gates and ties are dont_touch, so that no
repair removes or resizes them. The flops cannot be dont_touch, since the
tree stage must move their clock pins to a leaf buffer, but with a tied D
and a free output they lie on no timed path, so repair never changes them
either. Detailed placement legalizes the groups once at the placement stage,
and from then on every spare is fixed (FIXED in the DEF), so no later stage
moves it; the flow's spare check fails on a spare that is not. The flops
are clocked by clk, ungated, and the tree clusters each with the ungated
registers next to it on a leaf buffer. A fix that uses a spare flop then changes only its
D and QN nets and no net of the tree, so the tree's skew and every other
register's hold stay as signed off. A flop left off the tree would need its
clock pin joined to a leaf in metal, which changes that leaf's load and
arrival after sign-off. Where a fix needs a gated register, the group's
AOI22 and inverters build the enable as a hold mux in front of D. The spare
flops have no scan input and are in no chain.

The number of groups follows from what a small fix needs and from how far
its new wires may run. A small fix takes a flop and about five gates (two
two-input gates, an AO22 or AOI22, an inverter and a buffer), so one group
serves two fixes. A metal-only change gets no repair buffers, so its spares
must lie close to the logic that it patches. Groups stand on two rows, at a
quarter and three quarters of the core height, in columns at most 30 um
apart across each zone. No cell of a zone is then more than 37 um
(Manhattan) from a group, which is about 8 fF of wire at the flow's 0.2 fF
per um. Into 10 fF (that wire and two inputs), an INVx1 switches in about
55 ps with a 120 ps slew at SS, well under the 320 ps slew limit.

.. list-table::
   :header-rows: 1

   * - Zone
     - Width (um)
     - Columns x rows
     - Groups
     - Flops
     - Gates
     - Small fixes
   * - Setup and configuration (west)
     - 53.2
     - 2 x 2
     - 4
     - 8
     - 40
     - 8
   * - Lanes, windows and sequencer (middle)
     - 117.4
     - 4 x 2
     - 8
     - 16
     - 80
     - 16
   * - Curve path (east)
     - 42.2
     - 2 x 2
     - 4
     - 8
     - 40
     - 8
   * - Block
     - 212.8
     -
     - 16
     - 32
     - 160
     - 32

The widths are those of the zones less the macros' keep-outs. The 16 groups
hold 224 cells and 24.5 um2, 0.06% of the core, which counts in the
utilization like any other cell.

No spare is connected in release 2.0, and every group, spare_setup3
included, holds its full set of cells again. The twelve that release 1.2
connected in the setup zone made the grid frame realignment, which is now
synthesized from the RTL.
