The 16-stage divider
====================

Review finding D1 showed that the low six quotient bits, which the 10-stage
divider did not build, decide the disparity where the angle crosses an odd
multiple of 32 units inside one table segment: 3,808 of the 524,288 quotient
and octant results (0.73%) move by 1/16 pixel. The RTL change at ``3c779ea``
builds all 16 steps, samples both tables at end points and interpolates them
by ``q[5:0]``, and keeps the fraction to one rounding at the end (design
review rows D1 to D5). The outline stayed as frozen. Capture mode is timed
with ``bist_own`` free from run 17 on (finding L2), which adds the BIST
multiplexer paths to the capture paths.

Run 17
------

Run 17 built the new RTL at ``147b933`` with ``make final report`` in the
frozen outline and met setup and hold at the first attempt, so no layout
setting changed::

  worst slack max 10.6      (final_timing_slow.txt, func, SS)
  worst slack min 8.9       (final_timing_fast.txt, func, FF)
  [INFO DRT-0199]   Number of violations = 0.

The sign-off's timing, electrical, IR, clock, placement, grid, macro and size
groups (``--only``, six jobs) passed on the same build. Setup was +12.9 ps at
SS in the functional, capture and BIST modes, hold +8.8 ps at FF, and the
static drop 2.32% of VDD and 2.36% on VSS against 2.4%::

  PASS  slack        96 of 96 items passed, 1718 s
  PASS  ir           2 of 2 items passed, 2034 s
  PASS  size         2 of 2 items passed, 54 s
          note: the design has 84718 of the 170000 cells planned

Global route ended with 75 tracks of nominal overflow on 73 edges (45 in
run 16), each on an edge with free tracks on its other layers, and the
detailed router left no marker. The power simulation of the streaming workload
passed its 25-minute limit on the larger netlist with the machine shared, and
the limit became 45 minutes.

Run 18
------

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``3bef41e``, which adds the hand-off folder and commits the pin order that the
new netlist gives. A first attempt at ``176f910`` stopped at the pin order
check, because the placer had ordered the pins by the new nets and the
committed copy was run 16's.

The whole sign-off passed with 30 checks in 4,571 s and recorded its figures
(setup +12.9 ps, hold +8.8 ps, 194.19 mW, drop 2.32% and 2.36%). The target
then stopped at the view check before the project's own checks had ended:
the Liberty views put the ``res_data`` outputs up to 10.7 ps earlier than the
block's own timing. The weak ``HB1xp67`` port buffers had been moved about
7 um along the edge by the last legalisation, and the view lumps the wire
from the buffer to the pin into the output arc where the block's own timing
sees its resistance. Run 18 therefore has no result for the own checks, and
its build was not kept.

Run 19
------

``4795e51`` buffers each port with a ``BUFx2`` and holds the port buffers in
place (``FIRM``) once detailed placement has put them beside their pins. With
``make final report handoff`` the views agreed with the block's own timing
within 2.2 ps at SS and 2.6 ps at FF (``tdo``), the view of the other corner
still failed the check (322 ps), setup was +11.9 ps and hold +8.3 ps, and the
router left no marker.

Run 20
------

Run 20 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``4795e51`` into an empty build folder, at four flow threads and six sign-off
jobs. The flow repeated run 19's figures exactly (setup +11.9 ps, hold
+8.3 ps). Global route ended with 68 tracks of nominal overflow on 68 edges,
all with free tracks, and the detailed router and both ECOs left no marker.

The whole sign-off took 60 minutes at six jobs and passed every check in all
four modes at SS, TT and FF::

  PASS  slack        96 of 96 items passed, 1977 s
  PASS  ir           2 of 2 items passed, 2509 s
  PASS  mutants      2 of 2 items passed, 3558 s
        note: survivor 28 (all): rtl/sde_lb_pair.sv:390: u_linebuf.g_row[0].u_pair.sum_slot stuck at 1
  PASS  drc          3 of 3 items passed, 3584 s
        note: the deck ran on 130 of the die's 650 windows; --seed draws others
        note: 102066 markers lie in 15 rules that stock blocks break too, and are not judged
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS suhl_sde: 30 passed; not applicable: frozen, antenna, levels, record

Some lines of the items::

  drop/VDD: 2.1368 % (at most 2.4), 13.5 mV at clkbuf_leaf_1647_clk (490.536, 85.59)
  drop/VSS: 2.2962 % (at most 2.4), 14.5 mV at clkbuf_6_48__f_clk (397.44, 11.34)
  port_skew/func/SS/clk: 0.01581 ns (at most 0.034), 0 of 277 port registers over
  slew/func/TT: 27.225 ps (at most 60), 0 of 26714 pins over
  cells: 84718 cells (at most 2.55e+05), buffers and ties aside; 170000 planned

Setup was +15.1 ps at SS in the functional, capture and BIST modes, which
now time the same worst path, and hold +8.3 ps at FF in every mode. Shift
had 4.41 ns to spare at SS. The sign-off proved 26,595 of the 26,688 register
next states equal to the RTL's, and the other 93 (Gabor and magnitude
products) rest on its random runs.

The project's own checks passed on the same build. The floorplan and scan
checks were run on the placed and the routed design by hand, since
``make signoff`` ran them only from ``12e276e`` on::

  pass  SLVT share: 14428 of 99654 cells, 14.5% against 35%
  pass  chain balance: lengths 1667-1668, 0.06% from the mean
  pass  longest hop: 32.7 um
  note  start utilisation: 63.6% in the frozen outline, 62% at freeze
  530 passed, 0 failed
  SCAN PASS: 16 of 16 chains shift
  BIST PASS: 20 macros pass both backgrounds
  X-CHECK PASS: no unknown control output after reset

Every planted fault of those checks (a short chain, a failing macro, a
floating output, a turned macro, a wider die, an all-SLVT netlist and three
bad power dumps) was caught.

Two more DRC draws were run on the GDS of run 20 with
``signoff run --only drc --seed 2`` and ``--seed 3``. Both passed with no
marker in a judged rule::

  PASS  drc          3 of 3 items passed, 1318 s
        note: 101744 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 1302 s
        note: 101069 markers lie in 13 rules that stock blocks break too, and are not judged

Before and after
----------------

=============================  ======================  ======================
Figure                         Run 16 (``1387f15``)    Run 20 (``4795e51``)
=============================  ======================  ======================
synthesised cells              77,570                  84,841
placed cells                   90,374                  99,654
SLVT share                     12.2%                   14.5%
cell area at the floorplan     11,885 um2              12,838 um2
start utilisation              62.0%                   63.6%
setup slack, SS (sign-off)     +11.8 ps                +15.1 ps
hold slack, FF (sign-off)      +7.8 ps                 +8.3 ps
static IR drop, VDD / VSS      2.28% / 2.18%           2.14% / 2.30%
power, streaming / BIST        192.9 / 188.8 mW        200.8 / 193.1 mW
sign-off power                 189.4 mW                196.5 mW
row cycles (``workload``)      3,843                   3,843
scan chain lengths             1,554 to 1,557          1,667 to 1,668
=============================  ======================  ======================

One lane synthesised alone grew from 5,603 to 8,522 cells (1,295 to 1,876
registers). The six added steps carry the remainder, the divisor and the side
fields, and the tables gain their rise lookups and a third magnitude product.
The block has 99,654 placed cells, 17% above the requirements' 85,000 placed
instances, at three lanes, the least count that the requirements accept. The
1,799 added registers took 7.9 mW more for streaming. The worst drop rose
on VSS to 2.30% and fell on VDD to 2.14%, both at clock buffers. Both rails stay under 2.4%, so the grid was left
as it was.

Not checked
-----------

* Run 18's own checks did not finish, and its build was not kept, so its
  placed cell count and flow slack are not known.
* The three DRC draws may overlap, and windows outside them were not
  checked. The limits on macro views and glitch power of ``07_signoff.rst``
  hold here too.
