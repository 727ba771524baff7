Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it, and again later on the same terms. Each row is a
fault that a concrete case showed, the fix that the specification now carries,
and the test or run that covers it. Rows R1 to R13 come from the first review,
rows S1 to S5 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pipeline always advanced, so a cycle without a pixel took a slot in the
       9-column sum, the filter taps and the delay line, and lane ``k`` compared
       against the wrong right column for ``8k`` columns.
     - high
     - A sequencer issues column slots, and every register that holds a
       neighbouring column loads only on its stage's valid bit.
     - bench run ``gaps`` (random ``pix_valid`` gaps and ``res_ready`` stalls,
       result by result against the model)
   * - R2
     - Lane confidence came from the per-eye magnitudes, which do not measure the
       match, so the lane with the most contrast won.
     - high
     - A per-lane match score drives the selection. Row S1 replaced the first
       score.
     - bench run ``shifts``, model tests
   * - R3
     - The right eye took ``8k`` registers per lane against one for the left eye,
       so lanes were 7 pixels apart.
     - medium
     - Delay-line sections of nine registers, so lane ``k`` sees right column
       ``x - b - 8k``.
     - bench run ``shifts`` (a known shift at each lane's offset)
   * - R4
     - The sign of ``Im`` against a positive scale constant mirrored every result
       about its lane's offset.
     - medium
     - The specification fixes the sign convention, the filter kernels and
       ``Im = CL*SR - SL*CR`` together.
     - bench run ``shifts`` (shifts on both sides of each offset), model tests
   * - R5
     - Row-by-row sharing by two stereo pairs needs 16 rows per eye, and every
       9-row window would mix the pairs.
     - high
     - The memory stays as required and the pairs are shared frame by frame, with
       no idle cycles at the boundary. The integration notes tell the SoC to order
       its reads by frame.
     - bench run ``workload`` (two frames of two image pairs)
   * - R6
     - ``trst_n`` through a synchroniser left the TAP unreset with TCK stopped, and
       ``pix_ready`` took pixels after ``rst_n`` fell.
     - high
     - ``trst_n`` acts at once, and each port handshake follows the reset of the
       logic behind it (row S4 changed how).
     - bench runs ``resets`` and ``tap``
   * - R7
     - A TAP flop drove the SRAM muxes, so BIST overwrote results in the FIFO and
       its patterns reached ``res_data``.
     - high
     - The request is synchronised into ``clk``, the engine drains the datapath,
       marks the FIFO's results as lost, and switches the muxes from a ``clk``
       flop.
     - bench run ``bist_stream``
   * - R8
     - A toggle request across two reset domains started unrequested runs after a
       reset of either side.
     - medium
     - The request is a level, the engine starts on its rising edge, and the edge
       detector resets to 1.
     - bench runs ``resets`` and ``bist``
   * - R9
     - The frame-end rows took no FIFO credit, so a 3,000-cycle stall at
       ``pix_eof`` overflowed the FIFO.
     - high
     - The sequencer takes a credit for every result-producing slot.
     - bench run ``stall``
   * - R10
     - Zero padding did not cover the 9x9 mean, so border results depended on the
       previous frame or row.
     - medium
     - Rows and columns outside the frame are masked out of the sum and the count,
       and the count selects the reciprocal.
     - bench run ``edges``
   * - R11
     - ``pix_ready`` stayed low for four rows after ``pix_eof``, so the next
       frame's first row started 19,200 cycles late.
     - medium
     - A frame's last four output rows are produced while the next frame's first
       rows are written.
     - bench run ``workload`` (``FIGURE row_cycles`` spans the boundary)
   * - R12
     - A register after ``axil_clk_en`` made ``reg_clk`` rise a core cycle after
       the SoC's AXI edge.
     - high
     - ``axil_clk_en`` drives the clock gate's enable directly.
     - bench run ``axil``, timing of ``axil_clk_en`` in every mode
   * - R13
     - A 10 ns outside delay on ``tdo`` leaves no time inside its half-period
       window.
     - medium
     - The 50% budget applies to the 10 ns window (5 ns).
     - sign-off timing of ``tdo``
   * - S1
     - The score ``rhoL2 + rhoR2 - 2*Re`` penalises the very phase shift that a lane
       measures. Correct lanes with a 90 degree shift scored 20,000 and an unrelated
       lane 1,600, so 32 pixels were reported for 4.
     - high
     - The score is ``rhoL2 + rhoR2 - 2*|QL*conj(QR)|``, with the magnitude from the
       divider's quotient and a 1,024-entry table, so the phase does not enter it.
     - model test of the failing case, bench run ``shifts``
   * - S2
     - With forcing gates only, a TAP flop that powered up at 1 kept its value after
       ``trst_n`` rose without a TCK edge, and its release started a BIST run.
     - high
     - The TAP state, instruction and MBIST_CTRL flops have a true asynchronous
       reset, each with its own scan multiplexer.
     - bench run ``tap`` (``trst_n`` with TCK stopped)
   * - S3
     - With only ``pix_eof``, the block could not realign after a reset, BIST run or
       abort in mid-frame, and took the rest of the old frame as a new one.
     - high
     - A ``pix_sof`` input. With no frame open, pixels are discarded until one
       carries ``pix_sof``.
     - bench runs ``resets``, ``bist_stream``, ``protocol``
   * - S4
     - Gating handshakes with the raw reset pin changed them asynchronously at a
       live neighbour's clock edge, and opened the ports two cycles before the logic
       left reset.
     - medium
     - The registered, synchronised reset of each domain gates its handshakes, and
       that path is timed.
     - bench run ``resets`` (first-cycle access after each reset)
   * - S5
     - At the start of a row lane ``k`` compared left columns below ``b + 8k`` with
       the previous row's right columns, and could report a reliable result
       pointing outside the image.
     - medium
     - Lane ``k`` is valid only when ``x - b - 8k >= 0``.
     - bench runs ``shifts`` and ``gaps`` (bit-exact against the model)
