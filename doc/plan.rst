Suhl-SDE specification
======================

Suhl-SDE is the depth engine of a driver-assistance vision SoC. It takes one
rectified pair of 8-bit left and right luma pixels per cycle, removes the local
mean over 9x9 pixels, filters each eye with fixed 17-tap even and odd Gabor
filters, and compares the left eye against the right eye at ``LANES`` offsets
8 pixels apart. Each lane measures the phase difference without unwrapping,
divides, looks up an arctangent and scales the result to 1/16 pixel. A selector
keeps the reliable lane whose magnitudes match best, and an output FIFO absorbs
downstream stalls.

The phase method, the reliability test and the 9-bit and 19-bit widths follow
"High Performance Stereo Computation Architecture" (Diaz, Ros, Mota, Ortigosa,
del Pino), sections 2 and 3. We implement it on ASAP7 as one flat block closed
at 1.47 GHz (0.680 ns), with 16 ``fakeram_256x128`` macros for the line buffer
and 4 ``fakeram_256x64`` macros for the output FIFO.

This document is the specification that the reference model (``model/``), the
RTL and the testbench are written from. Port and register behaviour in detail is
in the interface notes.

Names
-----

============================  =================================================
Item                          Name
============================  =================================================
level, top module             ``suhl_sde``
sign-off configuration        ``signoff/suhl_sde.toml``
SDC clocks                    ``clk`` (port ``clk``), ``reg_clk`` (generated
                              from ``clk``), ``tck`` (port ``tck``)
modes                         ``func``, ``shift``, ``capture``, ``bist``
sizing parameter              ``LANES`` on ``suhl_sde`` (3 to 7)
throughput figure             ``FIGURE row_cycles N`` from the workload run
============================  =================================================

Ports
-----

=======================  ==========  ======  ============  ==========================
Port                     Direction   Edge    Clock         Budget outside
=======================  ==========  ======  ============  ==========================
``clk``                  in          south                 core clock, 0.680 ns
``rst_n``                in          south   ``clk``       asynchronous assert
``reg_rst_n``            in          south   ``reg_clk``   asynchronous assert
``pix_valid``            in          west    ``clk``       40% of 0.680 ns
``pix_ready``            out         west    ``clk``       40%
``pix_data[15:0]``       in          west    ``clk``       40%, ``[7:0]`` left,
                                                           ``[15:8]`` right
``pix_sof``              in          west    ``clk``       40%, first pixel of a frame
``pix_eol``              in          west    ``clk``       40%, last pixel of a row
``pix_eof``              in          west    ``clk``       40%, last pixel of a frame
``res_valid``            out         east    ``clk``       40%
``res_ready``            in          east    ``clk``       40%
``res_data[31:0]``       out         east    ``clk``       40%
``axil_clk_en``          in          south   ``clk``       50% of 0.680 ns
``axil_*`` (AXI4-Lite)   in/out      south   ``reg_clk``   50% of 1.360 ns
``tck``                  in          south                 20 ns test clock
``trst_n``               in          south   ``tck``       asynchronous assert
``tms``, ``tdi``         in          south   ``tck``       50% of 20 ns
``tdo``                  out         south   ``tck``       5 ns of its 10 ns window
``scan_en``              in          south   shift clocks  50% of 10 ns
``scan_mode``            in          south   static
``scan_in[15:0]``        in          south   shift clocks  50% of 10 ns
``scan_out[15:0]``       out         south   shift clocks  50% of 10 ns
=======================  ==========  ======  ============  ==========================

The AXI4-Lite ports are ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``,
``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``,
``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``,
``axil_arready``, ``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``,
``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. There are no protection inputs.

``pix_sof`` is not in the requirements' port list. We added it because without a
start-of-frame mark the block cannot realign to the source after a reset, a BIST
run or an abort in mid-frame.

Result word
~~~~~~~~~~~

===========  ================================================================
Bits         Field
===========  ================================================================
``[15:0]``   disparity, signed, in 1/16 pixel; 0 when not reliable
``[23:16]``  confidence, 0 to 255; 0 when not reliable
``[24+:3]``  index of the selected lane; 0 when not reliable
``[27]``     0
``[28]``     start of frame (first result of a frame)
``[29]``     end of frame (last result of a frame)
``[30]``     end of row (last result of a row)
``[31]``     reliable
===========  ================================================================

Disparity is positive when a feature of the right image lies to the left of the
same feature in the left image: with ``R(x) = L(x + d)`` the true disparity is
``d``.

Clocks, resets and modes
------------------------

* ``clk`` clocks the datapath, all 20 macros, the BIST engine and the status
  logic.
* ``reg_clk`` is ``clk`` through one integrated clock gate whose enable is the
  pin ``axil_clk_en``, with no register in between. The SoC asserts
  ``axil_clk_en`` in every other ``clk`` cycle, as AMBA's ACLKEN does, so the
  register clock is half the core clock and rises on the same ``clk`` edge at
  which the SoC's AXI master launches and samples. The gate's test enable is
  ``scan_en``. ``reg_clk`` is a generated clock on the gate's output (edges 1, 2
  and 5 of ``clk``).
* ``tck`` is asynchronous to both and clocks the TAP and its data registers.
  ``tdo`` is launched on the falling edge.

Each domain has its own reset:

* ``rst_n`` passes a two-flop synchroniser on ``clk`` and one more register
  stage, and then resets the datapath, the line-buffer and FIFO state, the BIST
  engine and the status registers synchronously (ASAP7's scan flops have no
  asynchronous reset). The third stage is built three times from the settled
  second stage: one copy resets the logic, and one each, placed next to its
  port, gates ``pix_ready`` and ``res_valid``. The copies always agree, so the ports close three or four cycles
  after ``rst_n`` falls, on a ``clk`` edge, and open in the first cycle in which
  the logic behind them is out of reset. Until the
  synchronised reset arrives, the block handles transfers normally. After a
  reset the block discards input pixels until one with ``pix_sof``.
* ``reg_rst_n`` passes the same three stages on ``reg_clk`` and resets the
  register file and the AXI interface. Its registered reset gates the AXI ready
  and valid outputs in the same way. A register reset alone does not disturb a
  frame in flight, because the datapath works from shadow copies taken at the
  frame start.
* ``trst_n`` resets the TAP without any ``tck`` edge. The TAP state, the
  instruction register, the MBIST_CTRL register, the ``tdo`` flop and the flop
  that releases its reset are flops with a true asynchronous reset
  (``DFFASRHQNx1``), so that the TAP holds Test-Logic-Reset, a BIST request of
  0 and ``tdo`` at 0 from the moment ``trst_n`` falls until the first ``tck``
  edge after its release. All but the ``tdo`` flop have a scan multiplexer in
  front of D. The release of ``trst_n`` is timed as a ``tck`` input. The
  falling-edge ``tdo`` flop takes its reset from the releasing flop, which
  leaves reset at the first rising edge after ``trst_n``, so that the ``tdo``
  flop's own release lands half a period from the edge that clocks it.
* With ``scan_mode`` high the reset synchronisers are bypassed, so the reset pins
  control the flops directly.

=========  ==============  ===========  ========================  ===================
Mode       ``scan_mode``   ``scan_en``  BIST owns the memories     Clocks
=========  ==============  ===========  ========================  ===================
func       0               0            0                         ``clk`` 0.680 ns,
                                                                  ``reg_clk`` 1.360 ns,
                                                                  ``tck`` 20 ns
shift      1               1            0                         all 10 ns, from
                                                                  the tester
capture    1               0            0                         as func
bist       0               0            1                         as func
=========  ==============  ===========  ========================  ===================

The shift mode holds ``scan_en`` at 1 for the tester but leaves it free in
timing, so that its path through the buffer tree to the scan flops, the TAP's
scan multiplexers and the clock gates' test enables is timed against the
shift clocks, with 5 ns of the 10 ns period outside.

Crossings
~~~~~~~~~

================================  ==============  ==============================
Signal                            Scheme          Notes
================================  ==============  ==============================
BIST request, ``tck`` to ``clk``  synchroniser    a level; the engine starts on
                                                  its rising edge
BIST done, ``clk`` to ``tck``     synchroniser    qualifies the fail and
                                                  aborted bits
BIST done, back to ``clk``        synchroniser    the engine writes a run's
                                                  results only while it sees
                                                  the TAP's copy low
BIST fail and aborted bits        qualified       static while the TAP's copy
                                                  of done is high
``rst_n``, ``reg_rst_n``          reset           two flops and a third stage
register values to ``clk``        synchronous     ``reg_clk`` is ``clk`` gated
================================  ==============  ==============================

The engine's edge detector resets to 1, so a request that is already high when
``rst_n`` ends starts nothing.

Frame protocol
--------------

A frame is ``H`` rows of ``W = 16 * WIDTH`` pixel pairs, marked by ``pix_sof``,
``pix_eol`` and ``pix_eof``. The block counts ``W`` pixels per row itself,
discards pixels until ``pix_sof`` whenever no frame is open, and copies
``WIDTH``, ``BASE`` and ``TAU`` at the frame start. The input stage opens and
closes a frame, and checks each pixel's flags, at the ``clk`` edge that takes
the pixel at the port, and the pixels that wait in its skid buffer carry that
decision. For each frame it gives
``H * W`` results in raster order. The rules for each flag, for errors and for
aborted frames are in the interface notes.

Datapath function
-----------------

This section defines every result bit. ``L(x, y)`` and ``R(x, y)`` are the 8-bit
pixels of the frame, ``0 <= x < W`` and ``0 <= y < H``. ``>>>`` is an arithmetic
shift right (floor), and all other arithmetic is exact integer arithmetic.

Local mean removal
~~~~~~~~~~~~~~~~~~

For each eye ``P`` (``L`` or ``R``), row ``y`` and column ``x``, the window holds
rows ``y-4`` to ``y+4`` that lie in ``[0, H-1]`` (``nr`` rows, 1 to 9) and columns
``x-4`` to ``x+4`` that lie in ``[0, W-1]`` (``nc`` columns, 5 to 9). Pixels
outside the frame are masked out of the sum and the count.

* ``S = sum of P over the window`` (at most 20,655, 15 bits).
* ``Q = round(65536 / (nr * nc))`` from a 45-entry table, values 809 to 13,107.
* ``m = (S * Q + 32768) >> 16``.
* ``D(x) = P(x, y) - m``, 9 bits signed, in ``[-255, 255]``.

Gabor filters
~~~~~~~~~~~~~

The even and odd kernels are ``round(64 * exp(-i*i/16) * cos(pi*i/4))`` and
``round(-64 * exp(-i*i/16) * sin(pi*i/4))`` for ``i = -8 .. 8``, rounded half away
from zero (a wavelength of 8 pixels and a Gaussian of sigma 2.83 pixels):

====  ====  ====  ====  ====  ====  ====  ====  ====  ====
i     0     ±1    ±2    ±3    ±4    ±5    ±6    ±7    ±8
====  ====  ====  ====  ====  ====  ====  ====  ====  ====
CE    64    43    0     -26   -24   -9    0     2     1
SO    0     ∓43   ∓50   ∓26   0     ±9    ±7    ±2    0
====  ====  ====  ====  ====  ====  ====  ====  ====  ====

SO is odd: ``SO(1) = -43`` and ``SO(-1) = 43``. With ``D`` taken as 0 outside
``[0, W-1]``:

* ``Ce(x) = sum over i of D(x+i) * CE(i)``, ``So(x) = sum of D(x+i) * SO(i)``
  (at most 69,870 in magnitude, 18 bits signed).
* ``C(x) = sat((Ce(x) + 128) >>> 8)`` and ``S(x) = sat((So(x) + 128) >>> 8)``,
  where ``sat`` limits to ``[-255, 255]``: 9 bits signed each.

With this sign of SO the phase ``atan2(S, C)`` rises by ``pi/4`` per pixel on a
sinusoid of wavelength 8.

Reliability
~~~~~~~~~~~

For each eye and column, with ``C`` and ``S`` of columns outside ``[0, W-1]``
taken as 0:

* ``rho2 = C*C + S*S`` (at most 130,050, 17 bits).
* ``Cx = C(x+1) - C(x-1)`` and ``Sx = S(x+1) - S(x-1)`` (10 bits signed).
* ``N = C*Sx - S*Cx`` (19 bits signed). ``N`` is about twice the phase
  derivative times ``rho2``, and the derivative is about ``k0 = pi/4``.
* ``E = 256*N - 362*rho2``, where 362 is ``2*sin(k0)`` in units of 1/256,
  because ``Cx`` and ``Sx`` are central differences and an ideal sinusoid of
  wavelength 8 gives ``N = 2*sin(k0)*rho2``.
* The column is reliable when ``|E| * 256 < TAU * 362 * rho2``, where ``TAU`` is
  the shadowed register in units of 1/256. The compare is strict, so a column
  with ``rho2 = 0`` is never reliable.

Lanes
~~~~~

Lane ``k`` (``0 <= k < LANES``) compares left column ``x`` with right column
``xr = x - b - 8*k``, where ``b = 16 * BASE`` pixels (``BASE`` clamped to 0 to
12). The lane is valid only when ``xr >= 0``. With ``CL, SL`` and ``CR, SR`` the
filter outputs of the two columns:

* ``Re = CL*CR + SL*SR`` and ``Im = CL*SR - SL*CR`` (19 bits signed).
* Fold: ``a = |Re|``, ``c = |Im|``. If ``c <= a`` then ``num = c``, ``den = a``,
  ``swap = 0``, else ``num = a``, ``den = c``, ``swap = 1``. If ``den = 0`` then
  ``den = 1``.
* Divide: restoring, 16 steps. ``r = num``; each step doubles ``r`` (19 bits),
  and if ``r >= den`` subtracts ``den`` and emits 1, else emits 0. The first step
  gives the quotient's MSB. ``q`` is 16 bits; ``num = den`` gives ``q = 65535``.
* Tables, sampled at the end points of the 1,024 segments of ``[0, 1]``:
  ``ATAN[i] = round(atan(i/1024) * 4096/pi)`` (values 0 to 1,024, 11 bits) and
  ``MAG[i] = round(1024 * sqrt(1 + (i/1024)^2)) - 1024`` (values 0 to 424,
  9 bits), for ``i = 0`` to ``1,024``, 1,025 entries each. Adjacent ``ATAN``
  entries differ by 0, 1 or 2 and adjacent ``MAG`` entries by 0 or 1.
* Interpolation: ``i = q >> 6`` (``q[15:6]``) and ``f = q & 63`` (``q[5:0]``).
  ``A = 64*ATAN[i] + f*(ATAN[i+1] - ATAN[i])`` and
  ``G = 64*MAG[i] + f*(MAG[i+1] - MAG[i])``. Both keep their six fraction bits:
  ``A`` is in units of ``pi/262144`` (0 to 65,535) and ``G`` in units of 1/65536
  (0 to 27,135). Every quotient bit reaches the result through ``A`` and ``G``.
* Quadrant: if ``swap``, ``A = 131072 - A``. If ``Re < 0``, ``A = 262144 - A``.
  If ``Im < 0``, ``A = -A``. ``A`` is in ``[-262144, 262144]``, 20 bits
  signed. Both ends are reached where ``q = 0`` and ``Re < 0``, ``+pi`` with
  ``Im >= 0`` and ``-pi`` with a small negative ``Im`` (``Re = -129,032``,
  ``Im = -1``), so 13 bits signed would not hold the angle in whole units.
* Scale, the one rounding of the angle: ``disp = 16 * (b + 8*k) + ((A + 2048)
  >>> 12)``. One pixel of disparity is a phase of ``pi/4``, so the residual is
  ``A / 4096`` in 1/16 pixel and lies within ±64.
* Magnitude of ``QL * conj(QR)``: ``M = den + ((den * G) >> 16)``. When
  ``Re = Im = 0`` (``den`` forced to 1), ``M = 0``.
* Match score: ``score = max(0, rhoL2 + rhoR2 - 2*M)``, which estimates
  ``(rhoL - rhoR)^2``. It does not depend on the measured phase, which is what
  the lane is meant to measure.
* The lane is reliable when it is valid and both columns are reliable.

Selector and confidence
~~~~~~~~~~~~~~~~~~~~~~~

The selector visits the lanes from 0 up and keeps the reliable lane with the
lowest score. A later lane replaces the kept one only with a strictly lower
score, so ties keep the lower lane. With no reliable lane the result is flagged
not reliable, with disparity, confidence and lane index 0.

For the kept lane, with ``sum = rhoL2 + rhoR2`` and ``score`` clamped to ``sum``,
an 8-step restoring division gives ``f = floor(256 * score / sum)`` (255 when
``score = sum``) and the confidence is ``255 - f``.

Micro-architecture
------------------

Every stage is registered for 0.680 ns at the slow corner. There is no global
stall. A processing sequencer issues one slot per cycle, and every register
that holds a neighbouring column loads only on a valid slot, so a bubble never
shifts one column against another.

Line buffer
~~~~~~~~~~~

Each eye has eight ``fakeram_256x128`` macros. Row ``r`` (a running row count
that continues across frames) is stored in macro ``r mod 8`` of its eye, 16
pixels a word, ``WIDTH`` words. Each time a macro is reused its row start steps
down by 16 words (mod 256), so row ``r``'s word ``w`` lands on row ``r-8``'s word
``w-16``. The 16 spare words are a guard in which the readers of the oldest row
may trail the writer. Per eye and per 16 cycles a macro sees at most one write
and two reads, on a fixed slot schedule. The macro outputs are registered next
to the macro, in the wrapper.

The input stage packs 16 pixels of each eye into a 128-bit word. The writer
stalls the input (``pix_ready`` low) when the next word would reach the guard of
the oldest row that a reader still needs.

Slots and rows
~~~~~~~~~~~~~~

Output row ``y`` is produced once rows up to ``y+4`` are written, or the frame
has ended. Each output row takes ``W + 16`` slots of read column ``X = 0 .. W+15``:
the left readers read column ``X`` and the right readers column ``X - b``, and
both read zeros outside ``[0, W-1]``. A result needs 13 columns of look-ahead (4
for the mean, 8 for the filters and 1 for the derivative), so the first 16 slots
of a row fill the windows and the result for column ``x`` belongs to slot
``X = x + 16``. Rows are independent, so no state carries from one row to the
next. A 3,840-pixel row takes 3,856 slots, within the 3,900 cycles allowed.

The sequencer issues a slot when the rows it needs are written far enough
(at least two words ahead of the left reader in the newest row, or the row is
complete or outside the frame) and the output FIFO has a credit for every
result that the slot may produce. A frame's last four output rows need no
further input, so they are produced while the next frame's first rows are
written, and ``pix_ready`` stays high across the boundary when every frame has
at least five rows. The input stage holds two frames, and a third waits at
its first pixel until the oldest has been produced, so a shorter frame can
hold the input off for up to four row times. No result is lost.

Vertical sums and mean
~~~~~~~~~~~~~~~~~~~~~~

Each macro pair's reader shifts out one pixel of each eye per slot. A systolic
chain through the eight pairs, one register per pair, adds the rows that lie in
the frame, and carries each eye's 12-bit column sum and centre-row pixel west to
the front end. The front end keeps a running 9-column sum and the count, looks up
``Q``, and subtracts the mean from the centre pixel.

Right-eye delay line and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The right eye's ``C``, ``S``, ``rho2`` and reliable bit pass through sections of
nine registers, eight for the 8-pixel offset and one to match the left eye's hop
per lane, so lane ``k`` sees right column ``x - b - 8k``. The left-eye signals
advance one register per lane, so each lane sees only its neighbours. The
arctangent and magnitude tables are logic. The selector's best-so-far result
travels with the lanes.

The divider gives one quotient bit per stage, 16 stages for ``q[15:0]``. Its
steps are non-restoring: a stage adds or subtracts ``den`` by the sign of the
partial remainder, which the previous stage registered, so no select follows
the 19-bit adder. The quotient bits equal those of the restoring definition
above. ``Re`` and ``Im`` are held as 18-bit magnitudes with a sign, because
``|Re|`` and ``|Im|`` are at most 130,050.

Each table is a two-level lookup of logic (a base per 16 entries and an offset)
that also gives the rise to the next entry. A rise of 0, 1 or 2 makes
``f * (T[i+1] - T[i])`` a shift of ``f``, which joins the sum of base and offset,
so the interpolation adds no stage. The quadrant restore and the rounding
constant fold into one offset and one add on the 20-bit angle. The magnitude
product ``den * G`` is formed from three 17 x 5-bit products and summed in two
adds, so no stage is deeper than a divider step.

========================  ======  ==========================================
Lane stage                Edges   Work
========================  ======  ==========================================
products                  3       partial products, ``Re`` and ``Im``, absolute values
fold                      1       octant fold, ``den`` forced to 1
divider                   16      one quotient bit an edge
tables                    3       index copies, lookup, interpolation
score                     4       quadrant and magnitude products, two sums, score
========================  ======  ==========================================

The lane is 27 edges deep. The depth is derived from these stage counts in the
RTL (``LANE_STAGES``), which delays the tags beside the lanes, and an assertion
in the lanes unit holds the lanes to it in every simulation.

Output FIFO
~~~~~~~~~~~

Four ``fakeram_256x64`` macros form one 1,024 x 64-bit memory, two results a
word, with the macro chosen by the two high address bits. Writes use even cycles
and reads odd cycles. Small staging registers keep one result per cycle at the
output. Capacity is 2,048 results, above the half row of 1,920 plus the results
in flight. Credits start at the capacity, are taken by the sequencer for each
result-producing slot and returned when a result leaves the block. A credit
covers its result from the slot to the output, whatever the depth between, so
the count holds at any lane depth. With 27-edge lanes a result reaches the FIFO
71 cycles after its slot (``workload`` run), so at most 71 results are in
flight.

Floorplan
---------

The block is a strip four times wider than high, with the line-buffer macros
in one row along the north edge and the logic in a band beneath them. The
outline was frozen with the RTL (section "RTL freeze"), and the sign-off holds
the die area between 62,600 and 62,650 um2.

Outline
~~~~~~~

At RTL freeze the die was sized from the synthesised netlist before the scan
swap. The cells took 11,885 um2 (run 16's synthesis of the frozen RTL) and the
20 macros 25,281 um2, so at 62% the core needed 59,945 um2. With the core
2.16 um inside the die on every side and the die four times wider than high,
the die would be 125.13 um high. We rounded the core height to 56 steps of 8
rows (2.16 um each), because the step is also a whole number of M4 tracks,
which the macro pins use. That gave a core of 495.56 x 120.96 um and a die of
499.88 x 125.28 um, the outline of section "RTL freeze". Every netlist since
is placed in this outline, so a later netlist change moves the utilisation
and not the die. In run 20 the floorplan stage found 12,838 um2 of cells and
the 25,281 um2 of the macros in the 59,943 um2 core, a start utilisation of
63.6%.

Macros
~~~~~~

A ``fakeram_256x128`` is 16.72 x 84.00 um, 69% of the core height, so the 16
line-buffer macros fit in one row only. That row stands against the north
edge. A row through the middle would cut the logic in two, and the band
beneath the row, about 37 um high, keeps the datapath in one piece and next
to the south edge, where the clock, register, TAP and scan pins are.

The order along the row follows the data. Pixels enter on the west edge, the
systolic sum chain runs through the eight pairs to the front end at the west
end, and the filters, lanes and selector follow eastwards beneath the row.
The output FIFO stands at the east end of the row, next to the result pins.

=====================  ============================  ============================
Item                   Placement                     Reason
=====================  ============================  ============================
pair ``g_row[i]``      i-th from the west, flush     the sum chain runs from
                       with the north edge           pair 7 to pair 0 and on
                                                     to the front end
``u_left``,            mirrored (MY) and upright     every pin on one long edge,
``u_right``            (R0), pin edges 10 um apart   both edges face the channel
pair pitch             about 54.9 um, backs 11.5 um  the gaps between pairs hold
                       apart                         logic too
FIFO banks             2 x 2 block, about 8.7 um     next to ``res_*``
                       from the east core edge
FIFO bank rows         2.16 um apart, inside their   pins at an abutted edge
                       halos                         cannot be entered
macro halo             1.08 um, no cell              the tap cells' halo
=====================  ============================  ============================

Each line-buffer macro has 267 pins on its pin edge, so the channel between
the two macros of a pair carries their address, data and BIST wires. A soft
placement blockage keeps global placement out of every channel, and only the
wrappers' read registers are legalised there. Pairs whose backs would stand
closer than 8 um are placed back to back instead, so that no unusable sliver
remains.

Pins
~~~~

The pins follow the same flow: the pixel stream on the west edge, the result
stream on the east edge next to the FIFO, and every other pin on the south
edge, facing the logic band. ``clk`` stands in the middle of the south edge,
so its tree starts at the centre of the strip. Scan chain ``c`` serves the
``c``-th of 16 vertical slices of the core, and its ``scan_in`` and
``scan_out`` sit on the south edge under that slice. The north edge carries no
pin, because the macro row fills it. Pins are on M4 on the west and east edges
and on M5 on the south edge. The integration notes list every pin with its
position.

Spare groups and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the base layers carry spare cells and the revision's tie
cells, so that a fix or a new revision can be made in metal alone.

There are 81 spare groups. 72 stand on a grid of 24 columns along the strip,
about 20.6 um apart, by 3 rows across the logic band beneath the macro row,
which is about 37 um high, so no cell of the band is more than about 16 um
from a group. One more group stands at mid-height in each of the 8 back gaps
of the macro row, 7 between line-buffer pairs and 1 between the last pair and
the FIFO block, because the wrapper logic in the gaps stands up to 80 um above
the band. The last group stands in the strip east of the FIFO block, beside
the output FIFO's logic. The pin channels between the two macros of a pair and
of the FIFO block take none, so their cells, and the few at the west end of
the macro row, are up to about 66 um from a group. Groups 00 to 71 are
numbered column by column from the west and from the south within a column,
groups 72 to 79 are the gaps from the west, and group 80 is the east strip.

A group is 14 RVT cells of about 1.5 um2 in all, placed as a two-row cluster:

============  =====
Cell          Count
============  =====
``INVx1``     2
``NAND2xp5``  2
``NOR2xp33``  2
``AOI22xp5``  1
``OAI22xp5``  1
``XOR2xp5``   1
``BUFx2``     1
``SDFHx1``    2
``TIELOx1``   2
============  =====

Each row of the cluster ends in a ``TIELOx1`` that holds the inputs of that
row's cells low, 12 inputs on one row and 17 on the other, below the flow's
fanout limit of 24. Outputs are open. The flops' clocks are tied low too and
they are on no scan chain, so with the scan enable tied low they act as plain
flops. The clock trees, the scan chains, hold repair and the power analysis
therefore see no spare. An ECO that uses a spare flop connects its clock to
the nearest leaf buffer of the tree. Every spare carries ``dont_touch`` except
the flops, because the tree builder refuses a flop that carries it.

Spares are named ``spare_gNN_TYPE_k``, with the group number, the cell type
and a count within the group (``spare_g07_NAND2xp5_2``), 1,134 cells in all.
The hand-off lists every spare with its type, group and location.

The groups are added after the scan stitch and before detailed placement.
Each is placed as a fixed cluster at its grid point, and the block's own cells
make way for it in the next legalisation, so the clock tree's repair and the
later stages move only the block's own cells. The stitch collects every
``SDFHx1``, and spares added before it would put tie nets on the chains
(design review, row E1). The stitch, the floorplan and scan checks and the
netlist scan simulation therefore skip ``spare_*`` by name and count the
spares on a line of their own. A check of the spares tests the counts of
every group, the distance across the band, the ties, the open outputs, the
fixed placement, and that no spare is on a chain or a clock net.

The eight tie cells of the revision (section "RTL freeze") are placed side by
side near the TAP's cells and fixed in the same stage. A bit's two ties stand
next to each other, so flipping the bit is a change of one via and a short
wire.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7. The supply uses the cell rails on M1 and M2, straps
on M5, M6 and M7, and a mesh on M8 and M9 over the whole die, which the bumps
feed from above.

=========  ==========  ============  ========================================
Layer      Width (um)  Pitch (um)    Purpose
=========  ==========  ============  ========================================
M1, M2     0.018       row           cell rails
M5         0.12        5.4           straps over rows and macros
M6         0.288       5.4           straps
M7         0.632       5.4           current up to M8, under the deck's
                                     0.64 um limit
M8, M9     1.7         5.556         mesh under the bumps, nine straps to a
                                     bump pitch, VSS 2.778 um from VDD
=========  ==========  ============  ========================================

Pitches are per rail. The block draws 196.5 mW at the slow corner in the
sign-off of run 20, some 312 mA at 0.63 V. The bumps of each rail stand 50 um
apart, with VSS 25 um from VDD both ways, which gives 30 VDD and 20 VSS bumps
on the die, so a VDD bump carries about 10 mA and a VSS bump about 16 mA. Every layer is about
0.4 ohm a square. Single straps at the bump pitch dropped 15% to 20% of VDD
in the first whole sign-off (run 11), so the current has to spread in a dense
mesh before it goes down. At 10 um per rail, 1.9 um is the widest strap that
keeps the 1 um spacing of wide metal. Each bump is a 16 um pad over an M9
strap of its own rail, and the sign-off feeds it at up to eight points 2 um
apart along that strap.

Release 1.2 doubles the M7 straps and puts nine M8 and M9 straps of 1.7 um to
each bump pitch in place of five of 1.9 um, 1.6 times the mesh's metal. The
pitch must divide the 50 um bump pitch, and the two rails' bumps, 25 um
apart, must land on straps of their own rail, so 25 um is an odd number of
half pitches. At 5.556 um the strap can be 1.7 um wide with 1.08 um between
rails. The current of the logic band and of the macro row's top travels up to
30 um on M9 to a bump row, and with release 1.1's mesh the first gated layout
still dropped 2.20% on VSS in the BIST window (power notes, section
"Release 1.2"). The mesh is drawn with an offset of 1.111 um, which puts the
bump columns on strap centres, and the signal pins do not move.

The static drop must stay within 3% of VDD at 1.25 times the peak workload's
power. The drop scales with the current, so the sign-off holds it to 2.4% at
the peak.

Control and test
----------------

Registers
~~~~~~~~~

==========  ==========  ==========================================================
Offset      Name        Fields
==========  ==========  ==========================================================
``0x000``   CTRL        ``[0]`` ENABLE (reset 0), ``[1]`` ABORT (write 1, reads 0)
``0x004``   WIDTH       ``[7:0]`` row width in 16-pixel words (reset 240)
``0x008``   BASE        ``[3:0]`` base shift in 16-pixel words (reset 0)
``0x00C``   TAU         ``[7:0]`` reliability threshold in 1/256 (reset 64)
``0x010``   STATUS      ``[0]`` BUSY, ``[1]`` BIST, ``[2]`` WAIT_SOF, ``[8]``
                        ERR_EOL, ``[9]`` ERR_SOF, ``[10]`` LOST, ``[31:16]`` FRAMES
``0x014``   ID          ``0x5DE0_0500``: ``[31:12]`` ``0x5DE00``, ``[11:8]``
                        revision, ``[7:0]`` 0
==========  ==========  ==========================================================

Error bits are sticky and cleared by writing 1. The interface notes give the
rest. The revision is 5 in release 1.3 and is also read in IDCODE (section
"RTL freeze"). The integration notes list the revision of every release.

Test access port
~~~~~~~~~~~~~~~~

An IEEE 1149.1 TAP on ``tck`` with a 4-bit instruction register:

=========  ==============  ========================================================
Code       Instruction     Data register
=========  ==============  ========================================================
``0001``   IDCODE          32 bits, ``0x55DE0001``, ``[31:28]`` the revision.
                           Selected after reset.
``1000``   MBIST_CTRL      2 bits: ``[0]`` REQ, ``[1]`` CHECKER
``1001``   MBIST_STATUS    22 bits: ``[0]`` DONE, ``[1]`` ABORTED, ``[21:2]`` FAIL
``1111``   BYPASS          1 bit; every other code also selects BYPASS
=========  ==============  ========================================================

Memory BIST
~~~~~~~~~~~

A March C- engine on ``clk`` tests all 20 macros at once: ``(w0) up(r0, w1)
up(r1, w0) down(r0, w1) down(r1, w0) (r0)``, ten operations per word and 2,560
cycles per run. Value 0 is the background, value 1 its inverse. CHECKER = 0
gives the solid background (all zeros); CHECKER = 1 a checkerboard, alternating
bits and inverted on odd addresses. The FIFO macros use the low 64 bits of each
pattern. Each SRAM wrapper holds the BIST input multiplexer, a comparator and a
sticky fail bit, which ``rst_n``, each request and the start of March C-
clear. FAIL bit ``i`` is macro ``i``: left line buffer 0 to 7, right line
buffer 8 to 15, FIFO 16 to 19. The engine copies the fail bits and its
ABORTED bit into registers of its own as it sets DONE, and only once it sees
the TAP's copy of DONE low. ``rst_n`` and a new request clear DONE but not
those registers, so the TAP never reads a new result under an old DONE.

On a rising request the engine holds the input (``pix_ready`` low), lets the
sequencer stop issuing slots and waits 256 cycles for the datapath to drain,
well above the 71 cycles from a slot to the FIFO. It
then sets LOST if results remain in the FIFO, empties the FIFO and takes the
memories. ``res_valid`` stays low from then on until the engine hands the
memories back. The engine keeps the memories after the run until the request
falls. When the request falls, before or after the run, the engine hands the
memories back, resets the FIFO and the line-buffer row state, and the block
waits for ``pix_sof``. A request that falls before the run ends sets ABORTED.

Scan
~~~~

Every plain flop is replaced by an ``SDFHx1`` scan flop after synthesis and stitched
after the first global placement into 16 chains, one per vertical slice of the
strip, ordered by placement, with lengths within 2% of the mean and no hop over
40 um. A lockup latch goes wherever a chain passes from one clock to another.
The asynchronous-reset flops of the TAP get a scan multiplexer in front of D,
except the falling-edge ``tdo`` flop, which stays off the chains: it would
take ``scan_en`` half a period after the rising edge, and the shift mode's
5 ns outside leaves no time for that. In the RTL ``scan_out`` is tied low and ``scan_in`` is unused. Both are wired by
the scan insertion. The spare flops are added after the stitch and are on no
chain (section "Spare groups and revision cells").

Size
----

The block is planned at about 100,000 placed instances with ``LANES = 3``,
the least lane count that the requirements accept. Release 1.1 adds about
1,100 spare cells to this. The requirements' figure of about 85,000 placed
instances was an estimate made before the design existed. The planned size
follows from the lane count and the divider's cost, as below.

``LANES`` was set from the first full-size synthesis and placement of one RTL
at three lane counts. Placed cells count every instance of the placed DEF but
taps and the 20 macros.

=====  ==================  ============
LANES  Synthesised cells   Placed cells
=====  ==================  ============
3      73,982              84,280
4      79,785              90,485
6      92,024              103,500
=====  ==================  ============

A lane costs about 6,000 synthesised and 6,200 placed cells, and the rest of the
block about 56,000. Three lanes came nearest to the requirements' estimate and
are the least count they accept, so ``LANES = 3``. Pipelining for timing and
the synthesis settings that met the clock later moved the count to 77,570
synthesised and 90,374 placed cells (run 16 of the run table).

The 16-stage divider with interpolated tables (commit ``3c779ea``) adds about
2,900 cells a lane: one lane synthesised alone grows from 5,603 to 8,522 cells,
of which 1,295 and 1,876 are registers. The six added divider steps carry the
remainder, the divisor and the side fields, and the tables gain their rise
lookups and the third magnitude product. Run 20, which release 1.0 is built
from, has 84,821 synthesised and 99,654 placed cells, the latter counted as
the sign-off counts them, on the routed block with its clock trees and repair
buffers. The divider thus added about 9,300 placed cells to the 90,374 of
run 16. Two lanes would need only about 89,500 placed cells, but the
requirements accept 3 to 7 lanes. Each lane covers ±4 pixels around its
offset of ``b + 8k``, so the three lanes cover ``b - 4`` to ``b + 20`` pixels,
with ``b`` from 0 to 192.

Release 1.1 adds the 1,134 spare cells and the 8 tie cells of the revision
(section "Spare groups and revision cells").

RTL freeze
----------

The RTL was first frozen at commit ``e2e6be5``. Routing and the first whole
sign-off called for no RTL change: their misses were mended in the
constraints, the power grid and the layout stages. After that sign-off, review
finding D1 (the divider's low quotient bits decide results) called for the
16-stage divider with interpolated tables, and the RTL was frozen again at
commit ``3c779ea``, from which release 1.0 is built. An RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason.

Release 1.1 makes one RTL change after that freeze (commit ``d4e4b5d``), so that later revisions
can be made in metal alone and still read their own number. A wrapper,
``sde_rev``, takes the revision as its parameter ``REVISION`` and gives
``rev[3:0]``, each bit from one ``TIEHIx1`` and one ``TIELOx1``. Both ties of
every bit carry a keep attribute, so synthesis neither folds the value into
its readers nor removes the unused tie. The TAP's IDCODE reads ``rev`` in bits
31 to 28 (its version field) and the ID register in bits 11 to 8, so tester
and software see the same revision. Release 1.0 read 1 in both places, and
release 1.1 sets ``REVISION = 2`` in ``suhl_sde``. Every later metal or base
revision takes the next value. Nothing else in the function changes.

The testbench keeps the expected revision in a package of its own, because
the flat synthesised and final netlists have no parameter that it could read.
A revision change therefore changes the RTL parameter and that package
together.

Release 1.2 makes the second RTL change after the freeze: clock gates on idle
macros and stopped registers, and revision 3 (IDCODE ``0x35DE0001``, ID
``0x5DE0_0300``). Its reason is the static drop of release 1.1, which the
sign-off put at 2.44% on VSS over the streaming busy window of the power
notes, above the limit of 2.4%, and the power of both workloads, about
200 mW, of which 82 mW went to the macros' clock pins whether accessed or
not. The gates are kit cells (``ICGx1_ASAP7_75t_R`` in ``sde_icg``), and no
function changes:

===============================  =====  ===========================================
Gated branch                     Gates  Enable
===============================  =====  ===========================================
each SRAM macro                  20     the access that the macro samples
each macro's read register       20     a read in the cycle before
each reader's head and next      64     the word register's own load
word
input packing, pending word,     4      a stored pixel, a full word, the write
write data copies                       command
each eye, the filter pipes       3      a column entering or in flight up to
                                        stage 18
lane inputs and tag delay, each  5      a result column entering or in flight
lane, selector and confidence           ahead of the result word
output queue and staging         2      a result arriving or queued, a word
                                        staged or entering
===============================  =====  ===========================================

Every gate is also open while the core reset is applied and while
``scan_en`` is high (its ``SE`` pin). The valid chains, the sequencer, the
BIST engine and the macros' BIST port registers and checkers stay on the free
clock. 22,912 of the 26,707 registers sit behind a gate. The locked testbench
judges that the function is unchanged.

Release 1.3 makes the third RTL change after the freeze, with revision 5
(IDCODE ``0x55DE0001``, ID ``0x5DE0_0500``). Revision 4 went to the dry run of
a metal-only ECO on release 1.2, which was never released. The reason is four
rules of the interface notes that release 1.2 broke in directed testbench
runs: a frame whose ``pix_sof`` pixel had been taken stopped when ENABLE
fell, ``tdo`` kept its value through ``trst_n``, and MBIST_STATUS reported
failures that no run had read and could show a passing run after an aborted
one. The input stage now decides at the port, the ``tdo`` flop has the TAP's
reset, and the BIST results cross under the handshake of section "Memory
BIST". The same release times ``scan_en`` in the shift mode, which is a
constraint change.

The outline was derived at the first freeze from a start utilisation of 62%
over the synthesised cells and the 20 macros (62.0% at ``e2e6be5``), and it is
unchanged since:

=========  =========  ==========  ============
Outline    Width      Height      Area
=========  =========  ==========  ============
Die        499.88 um  125.28 um   62,625 um2
Core       495.56 um  120.96 um   59,943 um2
=========  =========  ==========  ============

The core keeps 2.16 um to the die edge on every side. The netlist of
``3c779ea`` fills 63.6% of this core at the start (run 17), and the floorplan
stage places every netlist in the frozen outline.
