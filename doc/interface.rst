Suhl-SDE interface
==================

These notes give what an integrator and a testbench see at the block's ports and
registers. The function behind them is defined in the Suhl-SDE specification,
whose port table also gives each port's edge and budget.

Pixel input
-----------

The input is a valid/ready stream on ``clk``. A pixel pair is transferred at a
rising edge of ``clk`` at which ``pix_valid`` and ``pix_ready`` are both high.
``pix_data[7:0]`` is the left pixel and ``pix_data[15:8]`` the right one.
``pix_valid`` must not depend on ``pix_ready``, and a source that has raised
``pix_valid`` must hold it and its data until the transfer.

=============  ===============================================================
Flag           Meaning
=============  ===============================================================
``pix_sof``    first pixel of a frame
``pix_eol``    last pixel of a row
``pix_eof``    last pixel of a frame, together with ``pix_eol``
=============  ===============================================================

A frame is ``H`` rows of ``W`` pixel pairs, ``W = 16 * WIDTH`` with ``WIDTH``
taken from the register at the frame start and clamped to 2 to 240. The block
counts ``W`` pixels per row itself and uses the flags as follows.

* With no frame open (after any reset, a BIST run, an abort, or the end of the
  previous frame), pixels are accepted and discarded until one carries
  ``pix_sof``, and the frame opens at the ``clk`` edge that takes that pixel.
  Each discarded pixel sets ``ERR_SOF`` and no other error bit, whatever its
  flags. While ``CTRL.ENABLE`` is 0 and no frame is open, ``pix_ready`` is low.
* An open frame goes on to its ``pix_eof`` whatever happens to ENABLE or the
  registers, and closes at the edge that takes its last pixel.
* ``pix_sof`` inside an open frame sets ``ERR_SOF`` and is otherwise ignored.
* ``pix_eol`` on a pixel other than the ``W``-th of a row, or its absence on the
  ``W``-th, sets ``ERR_EOL``. The row still ends at the ``W``-th pixel.
* ``pix_eof`` is taken on the last pixel of a row, where it closes the frame. On
  any other pixel it sets ``ERR_EOL`` and is ignored.
* ``WIDTH``, ``BASE`` and ``TAU`` are copied at the edge that takes the pixel
  with ``pix_sof``, so a register write never changes a frame in flight. A
  write that takes effect at that same edge does not reach the frame.
* Each error bit is set by a taken pixel and counts at the ``clk`` edge that
  takes it, even if an abort, a BIST request or ``rst_n`` cuts the frame
  before the pixel is used.

``pix_ready`` is low while the core reset is active, while BIST owns or is about
to own the memories, with ``ENABLE`` at 0 and no frame open, for short periods
when the line buffer's writer reaches the guard of the oldest row still being
read, and while a third frame waits at its first pixel. The input holds two
frames, and the third waits until the oldest has been produced. A write of
ENABLE 0 that takes effect at a ``reg_clk`` edge ``E`` lowers ``pix_ready``
after edge ``E + 1``, so one more pixel can be taken at ``E + 1``. That pixel
counts as taken with ENABLE 1: with ``pix_sof`` it opens its frame, and
otherwise it is discarded. While ENABLE is 0, ``pix_ready`` falls in the cycle
after the edge that takes a frame's last pixel.

When every frame has at least five rows, a row at ``W = 3,840`` is accepted in
at most 3,900 cycles in steady state, and ``pix_ready`` stays high across a
frame boundary, because the last four output rows of a frame are produced
while the next frame's first rows are written. A frame of fewer than five rows
can hold the input off for up to four row times. No result is lost.

Results
-------

``res_valid``, ``res_ready`` and ``res_data[31:0]`` form a valid/ready stream on
``clk`` with the same transfer rule. Once ``res_valid`` is high it stays high,
with ``res_data`` unchanged, until the transfer. The block gives one result per
input pixel of every frame it accepts, in raster order.

===========  ================================================================
Bits         Field
===========  ================================================================
``[15:0]``   disparity, signed, in 1/16 pixel; 0 when not reliable
``[23:16]``  confidence, 0 to 255; 0 when not reliable
``[26:24]``  index of the selected lane; 0 when not reliable
``[27]``     0
``[28]``     start of frame
``[29]``     end of frame
``[30]``     end of row
``[31]``     reliable
===========  ================================================================

The output FIFO holds 2,048 results. Starting from an empty FIFO, ``res_ready``
may stay low for 1,920 cycles (half a 3,840-pixel row) and add no input stall
beyond the guard's, which lower ``pix_ready`` for up to 16 cycles a row in
steady streaming at ``W = 3,840`` whatever ``res_ready`` does. A longer stall
fills the FIFO, after which the block stops issuing work and ``pix_ready``
falls once the line buffer is full. No result is ever lost to a stall.

A frame cut by an abort, a BIST request or ``rst_n`` gives an exact prefix of its
results, without the end-of-frame flag. An abort or a BIST run also cuts the
previous frame when its last four rows are still being produced, which is the
case during the first rows of the next frame, and also when no frame is open.
An abort keeps the results already in the FIFO. Results still in the FIFO when
BIST takes the memories, or when REQ falls before it takes them, are dropped
and ``STATUS.LOST`` is set. After ``rst_n`` the FIFO is empty.

Registers
---------

The registers are an AXI4-Lite slave on ``reg_clk``, which is ``clk`` gated by
``axil_clk_en``. The SoC drives ``axil_clk_en`` high in every other ``clk``
cycle and changes the AXI inputs only on those edges, as it would with AMBA's
ACLKEN. Addresses are byte addresses, 12 bits wide, and only bits ``[11:2]``
decode a register. All accesses are 32 bits with byte strobes.

==========  ========  =======  ==============================================
Offset      Name      Reset    Fields
==========  ========  =======  ==============================================
``0x000``   CTRL      0        ``[0]`` ENABLE (RW), ``[1]`` ABORT (write 1 to
                               abort the open frame, reads 0)
``0x004``   WIDTH     240      ``[7:0]`` row width in 16-pixel words (RW);
                               the value used is clamped to 2 to 240
``0x008``   BASE      0        ``[3:0]`` base shift in 16-pixel words (RW);
                               values above 12 act as 12
``0x00C``   TAU       64       ``[7:0]`` reliability threshold in 1/256 (RW)
``0x010``   STATUS    ``0x4``  ``[0]`` BUSY, ``[1]`` BIST, ``[2]`` WAIT_SOF
                               (read only); ``[8]`` ERR_EOL, ``[9]`` ERR_SOF,
                               ``[10]`` LOST (write 1 to clear);
                               ``[31:16]`` FRAMES (read only)
``0x014``   ID        fixed    ``[31:12]`` ``0x5DE00``, ``[11:8]`` revision,
                               ``[7:0]`` 0 (read only). Release 1.3 reads
                               ``0x5DE0_0500``.
==========  ========  =======  ==============================================

Unused bits read 0 and ignore writes. Other offsets read 0 and ignore writes.
Every response is OKAY. The revision field of ID and IDCODE changes with each
metal or base revision. It is 5 in release 1.3, and the integration notes list
the revision of every release.

* BUSY is high while a frame is open, rows remain to be produced, or results are
  in flight or in the FIFO.
* BIST is high from a BIST request's acceptance until the memories are handed
  back. WAIT_SOF is high while no frame is open.
* FRAMES counts the frames whose last pixel was accepted, modulo 65,536.
* STATUS shows a pixel taken at ``clk`` edge ``k`` in WAIT_SOF, ERR_EOL,
  ERR_SOF and FRAMES after edge ``k + 1``, and in BUSY after edge ``k + 2``.
  A read returns STATUS as it stood before the ``reg_clk`` edge that accepts
  it, so the first read to show the pixel is accepted at the first ``reg_clk``
  edge after ``k + 1`` (after ``k + 2`` for BUSY).
* STATUS reads ``0x0000_0004`` after ``rst_n``, since WAIT_SOF is high while
  no frame is open. ``reg_rst_n`` leaves STATUS as it is.

AXI ordering
~~~~~~~~~~~~

* One write and one read may be outstanding. The write address and data channels
  are accepted independently, in either order or together. The write takes
  effect at the ``reg_clk`` edge that accepts the later of the two, and
  ``bvalid`` follows in the next ``reg_clk`` cycle and stays high until
  ``bready``. ``awready`` stays low while an address is held or a response is
  waiting, and ``wready`` while data is held or a response is waiting, so a
  write can be accepted at most every second ``reg_clk`` cycle.
* ``arready`` is high while no read data is waiting. ``rvalid`` follows in the
  next ``reg_clk`` cycle and stays high until ``rready``.
* A read accepted at the same ``reg_clk`` edge as a write to the same register
  returns the value before the write. This holds for STATUS too.
* A write to CTRL with bit 1 set also writes ENABLE from bit 0, so ``0x3``
  aborts the open frame and leaves the block enabled.
* A write of 1 to an error bit clears it at the ``clk`` edge after the
  ``reg_clk`` edge that takes the write. An error at that ``clk`` edge or later
  leaves the bit set. An error counts at the ``clk`` edge that takes its pixel.
* ``reg_rst_n`` returns CTRL, WIDTH, BASE and TAU to their reset values and closes
  ``awready``, ``wready``, ``bvalid``, ``arready`` and ``rvalid`` three ``reg_clk``
  edges after it falls, through the synchronised register reset. The datapath
  keeps its shadow copies, so an open frame is not disturbed.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck`` with ``trst_n``. ``tdo`` changes on the
falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR. The instruction
register is 4 bits and captures ``0101``.

=========  ==============  ===================================================
Code       Instruction     Data register
=========  ==============  ===================================================
``0001``   IDCODE          32 bits, ``[31:28]`` revision, ``[27:0]``
                           ``0x5DE0001``. Release 1.3 reads ``0x55DE0001``.
                           Selected after reset.
``1000``   MBIST_CTRL      2 bits: ``[0]`` REQ, ``[1]`` CHECKER. Capture loads
                           the current value, Update-DR the new one.
``1001``   MBIST_STATUS    22 bits: ``[0]`` DONE, ``[1]`` ABORTED, ``[21:2]``
                           FAIL. Captured at Capture-DR; FAIL and ABORTED
                           read 0 while DONE is 0. Update-DR does nothing.
``1111``   BYPASS          1 bit. Every other code also selects BYPASS.
=========  ==============  ===================================================

``trst_n`` low puts the TAP in Test-Logic-Reset, selects IDCODE and clears
MBIST_CTRL at once, without a ``tck`` edge, and the TAP stays there after the
release until ``tck`` moves it.

Memory BIST
~~~~~~~~~~~

A run is started by raising REQ through MBIST_CTRL. The block then:

1. lowers ``pix_ready`` and stops issuing new work,
2. waits 256 cycles for the datapath to drain,
3. drops the results still in the FIFO, setting ``STATUS.LOST`` if there were
   any, and holds ``res_valid`` low,
4. tests all 20 macros with March C- in 2,560 cycles and sets DONE.

MBIST_CTRL takes a new value at the rising ``tck`` edge that leaves Update-DR
(``T0``). Counted in ``clk`` edges from ``T0``, the last pixel is taken at
``T0 + 4`` and ``pix_ready`` is low after it, March C- starts at ``T0 + 261``
and DONE is set at ``T0 + 2,827``. Each of these can come one edge later, where
``T0`` falls in the setup window of the request's synchroniser. MBIST_STATUS
reads DONE at the third rising ``tck`` edge after it is set. The block sets
DONE only once the TAP has seen DONE low since the request, which takes two
``tck`` edges after ``T0``, so ``tck`` must run for those two edges, or DONE
waits for them.

FAIL bit ``i`` is macro ``i``: the left line buffer's eight macros are 0 to 7,
the right ones 8 to 15, and the FIFO's four macros 16 to 19. The memories stay
with BIST until REQ falls. When REQ falls the block returns the memories, empties
the FIFO, and waits for ``pix_sof``. If the memories are not yet taken, the
FIFO is emptied too, and ``STATUS.LOST`` is set if it held results. REQ
falling before DONE aborts the run and sets ABORTED and DONE, nine ``clk``
edges after the ``tck`` edge that clears REQ (ten at most). ``trst_n`` clears
REQ, so it also aborts a run, and ``rst_n`` resets the engine, which then
ignores a REQ that is already high until it has been seen low.

DONE, ABORTED and FAIL keep their values after REQ falls, until the next
request or ``rst_n`` clears DONE, and FAIL and ABORTED read 0 while DONE is 0.
FAIL names only the macros that the run being reported read wrong, so it is 0
for a run aborted before March C-. The TAP sees DONE fall two ``tck`` edges
late, and until then a capture still shows the last run's DONE, ABORTED and
FAIL.

Resets
------

================  ============================================================
Reset             Effect
================  ============================================================
``rst_n``         Resets the datapath, line-buffer and FIFO state, the BIST
                  engine and STATUS. ``pix_ready`` and ``res_valid`` go low
                  three to four ``clk`` cycles after the fall. ``pix_ready``
                  rises again at the fourth ``clk`` edge after the release
                  (the fifth where the release meets an edge), and
                  ``res_valid`` with the first result. Then the block waits
                  for ``pix_sof``.
``reg_rst_n``     Resets CTRL, WIDTH, BASE, TAU and the AXI interface (see
                  above). The AXI handshakes open at the fourth ``reg_clk``
                  edge after the release. STATUS keeps its value, and the
                  datapath is not disturbed.
``trst_n``        Resets the TAP at once (see above), and through REQ aborts a
                  BIST run.
================  ============================================================

Each reset may be asserted alone at any time. Assertion is asynchronous and
release must meet the budget of its clock.

Where requests meet
-------------------

================================  ============================================
Case                              Outcome
================================  ============================================
AXI read and write to one         the read returns the value before the write
register at one edge
Error event (a pixel taken) and   the bit stays set
W1C clear at the clearing
``clk`` edge
FIFO full                         no slot is issued without a credit, so the
                                  FIFO never overflows and no result is lost;
                                  with ``res_ready`` held low the FIFO fills to
                                  2,044 to 2,048 results
FIFO empty                        ``res_valid`` low until a result arrives
ABORT and pixels                  a pixel taken at the ``clk`` edge after the
                                  ``reg_clk`` edge that takes the ABORT write
                                  counts as taken before the abort: it may
                                  open, continue or close a frame, and its
                                  errors and FRAMES count; the abort then cuts
                                  the input, and ``pix_ready`` is low for the
                                  two cycles after that pixel
BIST request while streaming      steps 1 to 4 above; the cut frame gives a
                                  prefix of its results
Line-buffer writer against        the writer stalls the input at the guard, so
readers                           a word is never overwritten before its last
                                  read
================================  ============================================
