Design review
=============

The plan was checked against the requirements before any design work by
independent reads, and later rounds read it against the released
specification, RTL and scripts as well. Each read hunted one kind of fault:

* area and pin counts,
* timing budgets across boundaries and corners,
* clock and power plans,
* the design's own hazards.

A read reported a fault only when a concrete case showed it. Each row below is
such a fault, the fix that the specification now carries, and the test or run
that covers it. Rows R1 to R13 come from the first round, rows S1 to S5 from
the second.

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
       divider's quotient and an interpolated table (row D2), so the phase does not
       enter it.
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

Divider change
--------------

The change of the lane divider from 10 to 16 stages was reviewed on the same
terms. Angles below are in units of ``pi/4096``, and an octant is the fold's
``swap`` with the signs of ``Re`` and ``Im``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The reason given for 10 stages does not hold. The disparity steps where the
       angle crosses an odd multiple of 32 units, and each of these crossings lies
       inside one table segment, so the low quotient bits decide on which side the
       result falls. Over all 524,288 pairs of quotient and octant, 3,808 results
       (0.73%) move by 1/16 pixel.
     - high
     - The divider builds all 16 stages, and every quotient bit reaches the result.
     - model tests ``test_ten_bit_lookup_moves_results_by_one_step`` and
       ``test_every_low_quotient_bit_reaches_a_lane_result``
   * - D2
     - Interpolating and then rounding the angle to whole units reads only
       ``q[5:4]``, because adjacent table entries differ by 0, 1 or 2, so synthesis
       removes the last four stages again. With ``CL = 255``, ``SL = 0``,
       ``CR = 41`` and ``SR = 1`` the quotient is 1,598 (entry 24, fraction 62) and
       the exact angle 31.79 units, a residual of 0, but the angle rounded to 32
       units gives 1.
     - high
     - The angle keeps six fraction bits through the quadrant restore and the scale
       and is rounded once. The magnitude keeps the fraction of its table value
       too.
     - model tests ``test_angle_is_rounded_once_in_the_scale`` and
       ``test_every_low_quotient_bit_reaches_a_lane_result``
   * - D3
     - Tables sampled at the midpoints (``(i + 0.5)/1024``) bias the interpolation
       by half a step. With ``CL = 255``, ``SL = 0``, ``CR = 49`` and ``SR = 11``
       the quotient is 14,712 (entry 229, fraction 56) and the exact angle 287.92
       units, a residual of 4, but midpoint samples give 5.
     - medium
     - Both tables are sampled at the end points, 1,025 entries each. The angle
       width is restated, because the angle reaches 4,096 units when ``Im = 0``
       and ``Re < 0``, which 13 bits signed do not hold.
     - model tests ``test_end_point_tables_carry_no_half_step_bias``,
       ``test_quotient_end_points`` and
       ``test_interpolation_errs_less_than_the_midpoint_lookup``
   * - D4
     - The lane depth was a constant kept by hand. With the lane made deeper and
       the constant left as it was, word ``x`` carries column ``x - 8`` and the
       last 8 results of each row are lost.
     - medium
     - The depth is derived from the lane's parameters and asserted.
     - the assertion in the lanes unit that lane 0's reliable bit arrives
       ``LANE_STAGES`` edges after its inputs (seen to fire with the constant one
       short), and the twelve bench runs bit-exact
   * - D5
     - The floorplan stage sized the die from each synthesis, so 700 to 900 um2
       more cells would move the frozen outline.
     - medium
     - The floorplan stage places every netlist in the outline frozen at RTL
       freeze, and a locked goal on ``die_area_um2`` holds it. The floorplan check
       holds the die to that outline and reports the start utilisation in it.
     - sign-off goal on ``die_area_um2``, floorplan check

ECO-ready base layers
---------------------

The base layers of release 1.1 (the spare groups, the revision wrapper and the
metal-only ECO stage) were read once after release 1.0, against the released
specification, RTL and scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spare ``SDFHx1`` flops added after global placement would reach the scan
       stitch, which collects every ``SDFHx1``. Stitched, they put a tie net on
       the clock of their chains, which then stop shifting. Left out, they fail
       the floorplan check's rule that every scan flop is on a chain (26,687 of
       about 26,850), and the netlist scan simulation stops on 160 unchained
       scan flops.
     - high
     - The groups are added after the stitch and before detailed placement. The
       stitch, the floorplan and scan checks and the netlist scan simulation
       skip ``spare_*`` by name and count the spares on a line of their own.
     - floorplan check and scan shift simulation on the final netlist of
       release 1.1, spare check
   * - E2
     - The sign-off's DRC runs on a random fifth of the 10 um windows. The dry
       run's new metal lies in a few windows near the TAP and one spare group,
       each drawn with a chance of about one in five, and in a metal-only
       revision that metal is all that changes.
     - medium
     - The ECO record lists the windows that the edited nets cross and the draws
       (the default seed and further seeds) that covered each. A window that no
       draw covered is recorded as unchecked.
     - the dry run's record
   * - E3
     - ``[frozen]`` compares the ECO with a database rebuilt from the release's
       files. After a tool update the rebuild can differ from the released
       masks, while the frozen, equivalence and timing checks all pass against
       it.
     - medium
     - The ECO stage stops unless the rebuilt ``final.def`` and ``final.gds``
       have the SHA-256 given in the release's record and manifest.
     - a planted fault, a base with one moved cell, stops the stage
   * - E4
     - Release 1.0's ID register reads ``0x5DE0_0100``, low nibble 0, while the
       version of IDCODE is 1. A revision in the low nibble would read 0 on every
       1.0 part and ``0x5DE0_0102`` on 1.1, two fields that both look like
       versions.
     - medium
     - The revision sits in ID bits 11 to 8, which already read 1 in 1.0.
       Release 1.1 reads ``0x5DE0_0200`` and IDCODE ``0x25DE0001``.
     - bench runs ``tap`` and ``axil`` (the register run)
   * - E5
     - A bench that took the expected revision from the wrapper's parameter could
       not read it in the flat synthesised and final netlists, so the gate
       simulation would fail to compile the TAP run at every sign-off of 1.1 and
       of each ECO.
     - medium
     - The bench keeps the expected revision in a package of its own. A revision
       change changes the RTL parameter and that package together.
     - the sign-off's gate simulation of 1.1 and of the dry run

The read left three points open. Their answers are as follows.

* The tie cells' fanout inside a group. A group has two ``TIELOx1``, which
  hold 12 and 17 inputs, below the flow's fanout limit of 24.
* Whether coverage counts the wrapper's constant bits. The wrapper is in the
  coverage run like every RTL file, so the sign-off of 1.1 reports them with
  the rest of the RTL.
* Whether RVT spares are fast enough for a fix on a ``clk`` path. The dry run
  answers this for its own path only, which lies on ``tck`` and ``reg_clk``.
  A fix on a ``clk`` path stays unproved.

Power and IR recovery
---------------------

The clock gates of release 1.2 were read once after release 1.1, against the
requirements, the released specification, power notes, RTL and flow scripts,
with release 1.1's instance power at hand.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Once the macros are gated, BIST is the peak. Gating the datapath alone
       (about 11,000 registers) would leave the line buffer's reader words,
       read registers and write packing on the free clock, and BIST near
       165 mW, over the 160 mW budget.
     - high
     - The readers' words, the read registers, the packing and the write
       copies are gated too, 22,912 registers in all.
     - the sign-off's power of both windows (BIST 151.3 mW in run 33, 150.2 mW
       in the release run, run 41)
   * - P2
     - With one workload the sign-off would judge the drop in BIST, where the
       band is gated, while streaming keeps the band's current. A drop met in
       BIST could be missed in streaming.
     - high
     - One configuration variant for each window, each held to 2.0% on both
       rails. The mesh was made denser where BIST still dropped 2.20%.
     - the sign-off's ir of both variants (run 41: streaming 1.02% and
       1.12%, BIST 1.20% and 1.60%)
   * - P3
     - A metal fix that takes a spare flop and connects its clock to the
       nearest leaf may land on a gated branch, which stops in BIST and when
       its unit is idle.
     - medium
     - The procedure connects a spare flop to a leaf of the branch its logic
       runs on, an ungated one for control, and the spare check holds every
       group within 60 um of an ungated ``clk`` leaf.
     - the spare check (``check-spares``, largest 30.5 um in run 41) and its
       planted fault (``check-spares-gated-fault``); the procedure in the
       flow notes, section "Metal-only ECO"

The locked testbench's pending list has one row, ``*``, which lets the
project list any item of its own while this recovery is open. No item of
release 1.2 needed it, and ``signoff/pending`` is empty at the release.
