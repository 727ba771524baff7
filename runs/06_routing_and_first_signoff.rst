Routing and the first whole sign-off
====================================

Runs 11 to 14 take the placed design through the clock tree, global route
with repair, detailed route, an ECO on extracted wires, a scan shift ECO and
fill, and run 11 went through the first whole ``signoff run`` in all four
modes. All four are ``make final report`` from a clean build folder, timed in
one corner a session on the router's own extraction.

Global route
------------

Run 10 cut every layer's capacity by half and lost 99 ps of setup to detours
before any repair. With per-layer cuts (0.5 on M2, 0.3 on M3 and M4, 0.2
above) the worst slack before repair was -20.4 ps, and repair on global-route
parasitics took it to +14.2 ps. The router still reports 35 to 81 tracks of
overflow against the cut capacity, but every such gcell edge holds free
tracks, and detailed routing closes on it with no marker. We started detailed
routing on that, so "no overflow" holds against the real capacity only.

Detailed route
--------------

The first detailed route left four markers and the trial on run 10 two:

* Two M4 spacing markers at y = 81.12 um, where the FIFO banks of a column
  abutted and the pins at their shared edge could not be entered. The banks
  now stand 2.16 um apart, inside their halos.
* Four M2 end-of-line keep-out markers at ``OAI31xp67`` cells beside a scan
  flop. The legaliser now keeps a site free on both sides of that cell.

Every later run routes with no marker.

Extraction
----------

The ECO stage first reported -15.3 ps of hold at SRAM data pins, and its
repair found nothing to fix. The timer had seen no wires at all: extracted
parasitics reach it only when written to a SPEF and read back. With that, the
routed design of run 11 met setup by 3.7 ps at the slow corner and hold by
7.5 ps at the fast one.

First whole sign-off (run 11)
-----------------------------

``signoff run`` on run 11 (commit ``d2f6825``) passed 25 checks and failed
five, in 78 minutes::

  FAIL  ir     fail drop/VDD: 14.847 % (at most 2.4), 93.5 mV at _119557_ (433.161, 5.67)
               fail drop/VSS: 20.444 % (at most 2.4), 129 mV at clkbuf_leaf_671_clk (486.162, 21.06)
  FAIL  slack  fail hold/shift/SS: -0.052503 ns (at least 0), scan_lockup_12_3/Q to
               u_linebuf.g_row[7].u_pair.zero_b_left_pipe[0]$_DFF_P_/SI
  ERROR drc    the configuration has no files.gds
  ERROR lvs    the configuration has no files.gds
  ERROR record runs/signoff.csv was never recorded

Setup slack was +11.3 ps, power 188.2 mW on the streaming workload, and the
bench, gate-level simulation, equivalence, crossings, electrical, clocks, port
budgets and routing checks passed.

IR drop
~~~~~~~

The M8 and M9 straps were single 1.6 um straps at the bump pitch. Even the
M1 pin nearest a bump sat 62 mV below the supply, so the drop came from the
top of the grid, not from the rails. With about 0.4 ohm a square on every
layer, a 1.6 um strap 50 um long is 12.5 ohm, and each VDD bump carries about
10 mA. The grid now has a dense M8 and M9 mesh (1.9 um straps, each rail every
10 um, the widest that the spacing rules allow at that pitch), M7 straps of
0.96 um, and each bump is fed as a 16 um pad on the strap of its rail. We
compared grids with the power analysis of the router's database on the placed
design and the per-instance power of the sign-off run:

===========================  =========  =========
Grid (same power, same DEF)  VDD drop   VSS drop
===========================  =========  =========
single straps (run 11)       69.0 mV    94.8 mV
mesh, 1.6 um straps          10.3 mV    11.7 mV
mesh, 1.9 um straps           8.6 mV    10.5 mV
mesh, 1.9 um, M7 at 1.0 um    8.1 mV     9.4 mV
===========================  =========  =========

This estimate read 69.0 mV where the sign-off read 93.5 mV on the same grid,
so it serves only to rank grids.

Scan shift hold
~~~~~~~~~~~~~~~

The miss is the hop out of the lockup latch behind the falling-edge flop
``u_tap.tdo``. The latch opens on the rising edge of ``tck``, which in shift
mode is also the edge at which the next ``clk`` flop captures, and the
``clk`` tree arrives 88 ps after the ``tck`` tree there. The functional
constraints cut hold across every lockup hop, so no repair saw it. A new
stage, ``eco_shift``, times the routed database in shift mode on extracted
wires and repairs hold there. In run 14 it took the worst shift hold from
-38.0 to +7.6 ps with 42 buffers.

Run 13 tried to clock that latch from the capturing element instead, so that
it never opens on the capturing edge. In the functional mode the lockup hops
keep a one-period bound, and the latch's time borrowing then counted from the
``tck`` edge 10 ns away (-9,365 ps). We kept the latch as it was and repair
the hop instead.

Scan outputs
~~~~~~~~~~~~

The four-state netlist check found every ``scan_out`` unknown after reset in
the functional mode, because the stitch drove each one from the last flop of
its chain, which has no reset. Each ``scan_out`` now leaves through an AND
with ``scan_mode`` (run 12), as the RTL's tie to 0 intends.

Results
-------

===================================  ========  ========  ========  ========
Figure                               Run 11    Run 12    Run 13    Run 14
===================================  ========  ========  ========  ========
setup WNS, slow, func (ps)           +3.7      +8.8      -9365.3   +17.6
hold WNS, fast, func (ps)            +7.5      +8.0      +6.5      +7.6
hold WNS, shift, before its ECO                                    -38.0
router markers after the ECO         0         0         0         0
global-route overflow (tracks)       59        35        81        66
cells before fill                    104,117   104,204   106,926   104,294
===================================  ========  ========  ========  ========

Not checked
-----------

* The IR estimates above are the router's analysis with the sign-off's layer
  resistances, not the sign-off's own check. Run 14's sign-off is in the next
  record.
* Run 13's extra 2,700 cells came from freeing ``scan_en`` in the repair
  sessions, which padded shift hops in the functional clocks. That change was
  taken back with the latch.
