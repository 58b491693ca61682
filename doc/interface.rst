Barinas-LTM interface
=====================

Barinas-LTM has one clock, one reset, two AXI4-Stream inputs, one AXI4-Stream
output, a solve-done pulse and the scan ports. A transfer happens at a rising
edge of clk at which tvalid and tready are both high. Sources must keep tvalid
and the payload steady until the transfer, as AXI4-Stream requires, and the
block does the same on m_gain. Every stream port is registered at the pin.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - clk
     - in
     - 1
     - west
     - clock, 1.0 GHz (100 MHz in scan shift)
   * - rst_n
     - in
     - 1
     - west
     - asynchronous reset, active low
   * - scan_en
     - in
     - 1
     - west
     - scan shift enable, low in functional mode
   * - scan_in
     - in
     - 12
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 12
     - west
     - scan chain outputs
   * - s_grid_tdata
     - in
     - 64
     - north
     - four grid nodes, or a configuration write
   * - s_grid_tuser
     - in
     - 1
     - north
     - high for a configuration beat
   * - s_grid_tlast
     - in
     - 1
     - north
     - end of frame, high on the 300th grid beat
   * - s_grid_tvalid, s_grid_tready
     - in, out
     - 1, 1
     - north
     - grid stream handshake
   * - s_pix_tdata
     - in
     - 32
     - north
     - two pixels of log2 luminance
   * - s_pix_tuser
     - in
     - 1
     - north
     - start of frame, on the first beat of a frame
   * - s_pix_tlast
     - in
     - 1
     - north
     - end of line, on the last beat of each line
   * - s_pix_tvalid, s_pix_tready
     - in, out
     - 1, 1
     - north
     - pixel stream handshake
   * - m_gain_tdata
     - out
     - 32
     - south
     - two gains
   * - m_gain_tuser, m_gain_tlast
     - out
     - 1, 1
     - south
     - s_pix_tuser and s_pix_tlast of the same pixels
   * - m_gain_tvalid, m_gain_tready
     - out, in
     - 1, 1
     - south
     - gain stream handshake
   * - solve_done
     - out
     - 1
     - south
     - high for exactly one cycle when a new base becomes active

Grid stream
-----------

A grid frame is any number of configuration beats followed by 300 grid beats.
A configuration beat (s_grid_tuser high) writes the register at tdata[23:16]
with tdata[15:0]; the register map is in doc/spec.rst. Grid beat n carries
the nodes x = 4 (n mod 10) + i of row y = n div 10 in tdata[16i+15:16i], for
i = 0 to 3, as signed Q4.11 log2 luminance. The source sets s_grid_tlast on
the 300th grid beat of every frame and on no other beat. The block counts the
300 grid beats itself, and its frame ends at its own 300th grid beat.

The grid stream is accepted from the end of reset, and after each solve_done,
until the 300th grid beat of a frame. It is then held off for the whole
solve, including any wait for the curve path and the base copy, and is
accepted again from the cycle after solve_done. Configuration therefore never
arrives during a solve. A configuration beat sent between two grid beats of
one frame is applied when it is accepted, and the base of that frame is then
unspecified; later frames are not affected.

Frame realignment
^^^^^^^^^^^^^^^^^

From release 1.2 the block checks s_grid_tlast on its 300th grid beat, so
that it finds the source's frames again after a frame of another length.
Release 2.0 behaves at the ports as release 1.2 does. Releases 1.0 and 1.1
ignore s_grid_tlast. In them, every frame after such an error is offset by
the same number of beats until the block is reset.

If the 300th grid beat carries TLAST, nothing else happens. With every frame
of 300 grid beats and TLAST on the last, the block behaves cycle for cycle as
release 1.1 does. Outside the drop state below, TLAST on any other beat is
ignored.

If the 300th grid beat comes without TLAST, the frame is solved as usual and
solve_done is asserted, but the base is unspecified, and so are the gains of
the pixel frames that use it. The block then enters a drop state. From the
cycle after solve_done it accepts and discards every beat, configuration
beats included, up to and including the first accepted beat with TLAST
high, whatever its s_grid_tuser. The next beat starts a new frame, and every
frame that starts after the TLAST beat is solved exactly. While the block
drops, s_grid_tready keeps its normal timing, so the discarded beats are
taken at full rate. A reset of the block clears the drop state.

Configuration beats that the block discards are not applied, while those
that it takes into the frame without TLAST are. A source that sends its
configuration only when it changes must therefore send it again after an
error.

.. list-table::
   :header-rows: 1

   * - Source error
     - What the block takes as its frame
     - Source frames not solved
   * - Long frame (more than 300 grid beats)
     - Its configuration beats and first 300 grid beats; the rest is
       discarded up to TLAST.
     - The long frame
   * - The source abandons a frame and sends it again from its first beat
       (a reset of the source alone, for example)
     - The abandoned beats and the first beats of the repeated frame; the
       rest of the repeated frame is discarded up to its TLAST.
     - The abandoned and the repeated frame
   * - Short frame (TLAST before the 300th grid beat)
     - The short frame and the first beats of the next frame; the rest of
       the next frame is discarded up to its TLAST.
     - The short and the next frame
   * - Reset of the block inside a frame, the source sending on
     - The rest of the source's frame and the first beats of the next
       frame; the rest of the next frame is discarded up to its TLAST.
     - The cut and the next frame

Each case costs one solve with an unspecified base. After a short frame or a
reset of the block in mid-frame, the block is still inside its own frame and
waits for the missing beats. Grid starvation holds the stall until they
arrive, as in any frame, so the source must then send its next frame at once
(Integration rules).

Pixel and gain streams
----------------------

A pixel frame of W x H pixels is H lines of W / 2 beats, in raster order.
Beat m of a line carries pixel 2m in tdata[15:0] and pixel 2m + 1 in
tdata[31:16]. W, H and the position steps come from the active curve
settings. The source sets s_pix_tuser on the first beat of every frame.

A pixel frame starts when a beat with s_pix_tuser high is accepted outside a
frame, and ends when its last beat (beat W / 2 of line H, counted from W and
H) has been accepted. Inside a frame the block does not check s_pix_tuser or
s_pix_tlast. It carries both to m_gain_tuser and m_gain_tlast of the gain
beat for the same pixels. Outside a frame it accepts every beat with
s_pix_tuser low and discards it, with no gain beat, while the pixel buffer
has room. It thus finds the source's next frame after a reset of the block
alone or a frame longer than W x H. Gain beats leave in the order of the pixel beats, with the
same layout. A frame's gains use the base and curve settings that were
active when it started.

After a grid frame that changes W or H, start no frame of the new size
before the solve_done that follows it, and no frame of the old size after
it. Frames that start after that solve_done are counted in the new size.

Without back-pressure on m_gain and with no gap in s_pix, the gain beat of a
pixel beat appears 14 cycles after the edge that accepted the pixel beat.
The block stalls on back-pressure on m_gain, on a gap in s_grid or s_pix
inside a frame, and at some frame starts (Where requests meet). A stall from
m_gain, s_grid or s_pix freezes the curve path too, so a beat in flight takes
one cycle more for each stalled cycle. A stall from m_gain or s_grid while
the pixel source goes on sending also leaves one more beat in the pixel
buffer, so every later beat takes one cycle more until s_pix pauses. A frame
start's stall delays only the earlier beats whose gain beats are due at or
after the stalled edge, by one cycle. A beat that is not in flight during a
stall from m_gain, s_grid or s_pix thus takes 14 to 16 cycles.

Solve and base swap
-------------------

A solve starts after the 300th grid beat has been accepted. When it has
finished, the block waits until no pixel frame is in progress, copies the new
base (150 cycles, during which s_pix_tready is low), makes the frame's curve
settings active, and asserts solve_done for one cycle. s_pix_tready rises in
the cycle after solve_done. solve_done is not held by back-pressure on
m_gain. With nothing stalling, solve_done comes 171 cycles after the last
beat of the frame that the swap waited for, or 172 after a stall that left
one more beat in the pixel buffer, with s_pix_tready low from the cycle
after that beat. When no frame is in progress, it comes 158 cycles after
s_pix_tready falls, or 171 cycles (172 after such a stall) after the last
beat that the block kept if that is later, because the swap also waits for
the curve path to empty.

Before the first solve_done after reset there is no base and s_pix_tready is
low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration beat during a solve
     - Not accepted: s_grid_tready is low from the 300th grid beat until the
       cycle after solve_done.
   * - Grid frame offered while the finished solve waits for the curve path
     - Not accepted until the cycle after solve_done, because the solution
       macros hold the finished solve until the copy.
   * - Pixel frame offered during the base copy
     - Not accepted until the cycle after solve_done, and then uses the new
       base.
   * - Pixel frame offered right after reset
     - Not accepted until the first solve_done.
   * - Pixel beats outside a frame with s_pix_tuser low (the rest of a frame
       that a reset of the block cut, or beats after the end of a long frame)
     - Accepted and discarded, with no gain beat, up to the next beat with
       s_pix_tuser high, which starts a frame.
   * - Pixel frame shorter than W x H
     - The block completes its count with the first beats of the next source
       frame, which get gains for the wrong positions, and discards the rest
       of that frame. The frame after them is exact. A source that waits
       after the short frame leaves the block frozen inside its frame.
   * - Pixel frame that starts after a cycle in which no pixel beat was kept
       (no transfer, or a discarded beat)
     - The block stalls at the second rising edge after the edge that
       accepts its first beat.
   * - A solve finishes while a pixel frame is in progress
     - The frame finishes on the old base. s_pix_tready falls in the cycle
       after the frame's last beat is accepted, so no beat of the next frame
       is accepted before the swap.
   * - A solve finishes after the first beat of the next pixel frame was
       accepted
     - That frame has started and finishes on the old base. The swap waits
       for its last beat.
   * - Back-pressure on m_gain at the last beats of a frame, inputs idle
       afterwards
     - Buffered beats are always used. The frame completes when m_gain_tready
       returns, and the block does not stay frozen.
   * - Gap in s_pix inside a pixel frame
     - The whole block freezes, grid loading and solving included, until the
       next pixel beat arrives.
   * - Gap in s_grid inside a grid frame
     - The whole block freezes, the curve path included, until the next grid
       beat arrives.
   * - Back-pressure on m_gain
     - The whole block freezes while the output buffer is full. The gain
       stream is identical, beat for beat, to the stream without
       back-pressure.
   * - Idle inputs outside a frame
     - No effect; nothing freezes.

Integration rules
-----------------

Because a gap inside a frame on either input freezes the whole block, the
sources must not make one stream wait on the other:

* A grid frame, once its first beat is sent, must be sent to its end without
  waiting on the pixel stream, on solve_done or on the gain stream.
* A pixel frame, once its first beat is sent, must be sent to its end without
  waiting on the grid stream, on solve_done or on the gains it has produced.
  A source that waits for a line's gains before sending the next line hangs,
  because the line's last gains are still in the pipeline.
* The gain sink must accept every gain beat without waiting for more input
  beats.
* After a grid frame that it ended early (TLAST before the 300th grid beat),
  or one that a reset of the block cut, the grid source must send its next
  frame at once, without waiting on the pixel stream, on solve_done or on
  the gain stream. A source that waits leaves the block frozen, as release
  1.1 does.
* After a pixel frame that it ended early, the pixel source must send its
  next frame at once, for the same reason. A reset of the block alone needs
  no such rule on the pixel stream, because the block discards the rest of
  the cut frame.

A source may pause within a frame; the block then freezes and resumes with no
loss.

Reset
-----

rst_n is asynchronous and active low, with a minimum low time of 8 cycles.
The block is in reset from the fourth rising edge after rst_n falls to the
third rising edge after rst_n rises. In that time s_grid_tready,
s_pix_tready, m_gain_tvalid and solve_done are low, so no transfer happens.
s_grid_tready and s_pix_tready fall only at the edge at which reset acts, so
a beat can still be transferred at that edge. It is lost, with the rest of
its frame.
s_grid_tready rises at the fourth rising edge after rst_n rises, or one edge
later where rst_n rises inside the synchronizer's capture window.

Reset clears every frame in progress and the drop state, returns the
configuration registers to their reset values and discards the base, so the
pixel stream waits for a new solve. The first cycle after reset can carry a
grid beat if s_grid_tready is high in it. A gain beat presented when reset
acts is withdrawn, and the gains of the pixel beats in flight are lost, so
the gain frame in progress ends without TLAST.

A pixel source that is not reset with the block may keep its presented beat
and go on with its frame. From the cycle after the first solve_done the
block accepts and discards the rest of that frame, and its next frame starts
at the source's next beat with s_pix_tuser high. Every frame from there on
gets the gains of its own pixels.

Scan
----

With scan_en high, every functional flop except the reset synchronizer's
first stage shifts along one of twelve chains from scan_in[i] to
scan_out[i], the clock gates pass the clock, and the macro enables are held
low. The grid input's drop register shifts like any other. The spare flops
(doc/spec.rst, Spare cells) are in no chain. The chains are stitched after
placement; until then scan_out is low.

After a shift, every control register, drop included, holds the value
shifted into it, so you must reset the block before it takes a frame again.

Integration
-----------

Placement, pin positions, clock and scan hook-up, the power feed, the port
budgets and the hand-off views are described in doc/integration.rst.
