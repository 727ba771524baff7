Power of the workloads
======================

The block has two busy states. In full-rate streaming every stage of the
datapath takes a slot per cycle while the line buffer writes one row and reads
the rows of the 9-row window. In a memory BIST run the datapath is held and
drained, but all 20 macros are read or written in every cycle with patterns
that invert whole words. Each hot spot keeps its own current, so the drop
does not follow the total: the sign-off computes the power and the static
drop of both windows, one configuration variant for each, and holds each to
the budget. The project's own report below measures both windows on the same
netlist as well.

Method
------

Each workload is the testbench run of the same name, simulated on the netlist
of the layout with the kit's cell models and the SRAM models of ``sim/``, at
the clock periods of the functional mode:

========  ==========  ==========================================
Clock     Period      Notes
========  ==========  ==========================================
clk       0.680 ns
reg_clk   1.360 ns    ``axil_clk_en`` in every other clk cycle
tck       20 ns       runs only in the BIST run
========  ==========  ==========================================

The bench writes no files, so a second top (``tb/netlist/power_dump.sv``)
dumps the nets of ``dut`` over one window of each run and prints where the
window lies. A run counts only if the bench ends with ``BENCH PASS``.

==========  =====================================  ========  ================
Run         Window opens                           Cycles    Covers
==========  =====================================  ========  ================
workload    after 7,680 results, the third output  3,856     one row period,
            row                                              input and output
                                                             both busy
bist        after 16 back-to-back accesses of the  2,500     the first March
            left macro of row 0                              C- run (solid)
==========  =====================================  ========  ================

In streaming a line-buffer macro sees at most three accesses in 16 cycles, so
16 back-to-back accesses only occur inside a March element.

Flops start at random values, as on silicon. A netlist started from unknowns
keeps every register that no reset reaches unknown until it is loaded, and
about 10% of the nets then showed no switching at all in the streaming window.

The router reads the dump of each window against the database of the same
layout, at the SS corner named by the limits file, with the functional
constraints and propagated clocks, and extracted parasitics once the block is
routed. Before the clock tree the clocks stay ideal, because the clk port
alone would drive every register and the clock pins would be priced far
outside the Liberty tables. The locked macro figures of the limits file
(2.5 mW for each ``fakeram_256x128`` and 1.5 mW for each ``fakeram_256x64``,
46 mW for the 20 macros) are added to the power of the macro views, as the
sign-off adds them.

The report fails if a run does not end with ``BENCH PASS``, a window is not closed, a dump cannot
be read, or a dump gives the activity of less than 95% of the pins. A dump
taken on another netlist than the database fails this check: the placed
netlist read against the globally routed database covers 92% of the pins,
since the clock tree and the repair buffers are missing from it.

Results
-------

The sign-off computes the power and the static drop of each window itself,
in one configuration variant for each workload (``suhl_sde-stream`` and
``suhl_sde-bist``, ``signoff/workload_*.toml``), at the SS corner of the
limits file with extracted wires. Its figures split the power by kind, and
``scripts/power_split.py`` sums its ``power/instances.tsv`` by cell class and
by unit. The tables below are in mW and include the locked macro figures.

Release 1.1
~~~~~~~~~~~

Run 31 is the sign-off's power and IR on release 1.1's build (run 26) over
both windows (``signoff run --only power,ir``, one run a variant):

===========================  =========  =====  ==========================================
Figure                       Streaming  BIST   Notes
===========================  =========  =====  ==========================================
total                        198.6      191.7  the sign-off's whole-run figure was 195.4
macro views and locked       127.8      128.0  81.8 of clock-pin energy in the views,
figure                                         4.09 mW a macro, accessed or not
sequential                   45.3       39.1   26,879 registers and latches
clock tree                   14.9       14.9   1,032 buffers, the same in both runs
other logic                  10.6       9.7
leakage                      3.4        3.8    part of the rows above
static drop, VDD             2.18%      2.21%  FIFO block, east end
static drop, VSS             2.44%      2.40%  streaming: band, 30 um south of the VSS
                                               bump row; BIST: top of the first pin
                                               channel
===========================  =========  =====  ==========================================

At its own busy window release 1.1 misses the drop limit of 2.4% on VSS by
0.04 points. The sign-off of run 26 passed at 2.34%, because its workload was
the whole streaming run, whose fill and drain lower the mean current.

By unit, the instance sums of run 31 give (registers keep their RTL names,
while the mapped logic and the clock tree do not, so the logic sits in its own
row):

=================================  =========  =====  ================================
Unit                               Streaming  BIST   Registers
=================================  =========  =====  ================================
line-buffer macro views (16)       65.5       65.6
FIFO macro views (4)               16.4       16.4
line-buffer readers' words         11.5       11.7   8,256
lanes, selector, lane inputs       14.8       10.7   5,322
eyes and filter pipes              7.9        5.7    3,778
macro wrappers (read registers,    4.3        3.7    2,304 read registers and the
BIST ports, checkers)                                BIST ports and checkers
line-buffer pairs, other           3.6        3.0
input stage (packing, writer)      2.0        1.8    1,024 packing and write copies
output FIFO and staging            0.6        0.5    288 staging words
clock tree                         14.9       14.9
logic with generated names         10.6       9.7
locked macro figure                46.0       46.0
=================================  =========  =====  ================================

The registers that BIST does not use are the readers' words, the datapath
(eyes, filter pipes, lanes, selector), the packing and write copies and the
output staging, 22,971 of 26,687 in release 1.1's synthesis, less the 59 bits
of the valid chains. Their share of the BIST window is about 31 mW, and the
leaves of the tree that clock them about 10 mW more. These counts confirm the
plan's estimate for BIST (about 147 mW) and put streaming lower than its
125 mW: besides the 60 mW of line-buffer macro views and 16 mW of FIFO macro
views that streaming leaves idle, the readers' words load once in 16 slots,
which gates off about 10 mW more.

Release 1.2
~~~~~~~~~~~

Release 1.2 gates the clocks of idle macros and stopped registers
(specification, section "RTL freeze"). The first gated layout (run 32) and the
layout with the denser power grid (run 33, flow notes, section "Power grid")
and the record sign-off of the candidate (run 37, both variants) gave:

=================================  =============  ======  ======  ======
Figure                             Run 31         Run 32  Run 33  Run 37
                                   (release 1.1)
=================================  =============  ======  ======  ======
streaming, total                   198.6          105.4   106.5   104.8
streaming, static drop VDD / VSS   2.18 / 2.44%   1.46 /  0.89 /  1.02 /
                                                  1.90%   1.16%   1.12%
BIST, total                        191.7          151.0   151.3   150.2
BIST, static drop VDD / VSS        2.21 / 2.40%   1.95 /  1.33 /  1.20 /
                                                  2.20%   1.57%   1.60%
=================================  =============  ======  ======  ======

BIST is now the peak. In streaming the macro views fall from 81.8 to 6.7 mW
and the tree from 14.9 to 11.5 mW, while the datapath keeps its clock. In
BIST the registers fall from 39.1 to 8.2 mW and the tree to 4.9 mW, while the
macros keep theirs. With the grid of release 1.1 the BIST window still
dropped 2.20% on VSS at the top of the first pin channel, where the macro
row's current meets the thin M9 straps 26 um from the nearest VSS bump row,
so the denser mesh of run 33 was kept.

The release run (run 41) rebuilt run 36's layout byte for byte and gave the
same figures as run 37 in both variants: 104.8 mW and 1.02 / 1.12% in
streaming, 150.2 mW and 1.20 / 1.60% in BIST. The project's own report on
the same build gave 105.5 mW and 150.6 mW over the same windows.

Release 1.3
~~~~~~~~~~~

Release 1.3 keeps the gates and the grid. Its record sign-off (run 54, and
run 55 for the BIST window) gave 104.5 mW and 0.88 / 1.17% in streaming and
150.8 mW and 1.41 / 1.72% in BIST, with the hot spot of BIST at the west end
of the macro row's pin channel. The project's own report on the same build
gave 105.1 mW and 151.3 mW. The bench's ``bist`` run now begins with a run
that is aborted in its drain, so its first March C- element, and the window,
starts at 2,233 ns in place of 915 ns; the BIST variant of the sign-off takes
the window that the report prints.

The macro saving rests on the kit's macro views, which charge every clock
edge whatever the macro does, so a gated clock removes it. A compiled SRAM's
idle clock power differs from these views, and so would the saving.

Running it
----------

The report runs on the final netlist and database of the build::

    make power
    make power-fault

On the final netlist of run 20 the streaming run took 18 minutes and the
BIST run 4 minutes at 4 threads, and the report of both runs about a minute.
A run is stopped after 45 minutes.

Until the routed block exists, the placed netlist and database stand in::

    make power NETLIST=build/suhl_sde/detail_place.v POWER_DB=build/suhl_sde/detail_place.odb

``power-fault`` feeds the report three copies of the BIST dump (an empty one,
one under another scope, and one with every net renamed) and passes only if
each of them fails the report. The rules and the simulator's commands are in
``tools/``.

Known limits
------------

* Glitches are not counted. The cell models have no delays but the
  clock-to-output delay of the registers.
* Each window is one stretch of one run with the seed of the bench. Other
  windows and frames of other content have not been measured.
* The macro views carry clock and leakage power of their own, about 4.1 mW
  for each macro, on top of the locked figure. In release 1.1 both runs
  carried the same share. With the macro clock gates the views charge only
  the accessed cycles, so the choice of the peak now depends on them.
