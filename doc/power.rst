Power of the workloads
======================

The block has two busy states. In full-rate streaming every stage of the
datapath takes a slot per cycle while the line buffer writes one row and reads
the rows of the 9-row window. In a memory BIST run the datapath is held and
drained, but all 20 macros are read or written in every cycle with patterns
that invert whole words. The sign-off computes power and static IR drop on one
testbench run only, so we compare both on the same netlist and give the
sign-off the higher one.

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

The report fails if a run does not pass, a window is not closed, a dump cannot
be read, or a dump gives the activity of less than 95% of the pins. A dump
taken on another netlist than the database fails this check: the placed
netlist read against the globally routed database covers 92% of the pins,
since the clock tree and the repair buffers are missing from it.

Results
-------

Placed netlist and database of the layout at 88,985 placed cells, clocks
ideal, parasitics estimated from the placement, power in mW:

==========  ===================  ======  ========  =========  =======  ======  =====
Run         Window (ns)          Pins    Internal  Switching  Leakage  Macro   Total
==========  ===================  ======  ========  =========  =======  ======  =====
workload    15,829.0-18,451.0    100%    122.35    7.62       3.19     46.00   179.15
bist        915.0-2,615.0        100%    118.46    7.41       3.37     46.00   175.23
==========  ===================  ======  ========  =========  =======  ======  =====

Streaming is the peak, 3.9 mW (2.2%) above the BIST run. The two differ
little because most of the power is spent on every clock edge in both: the
internal power holds the macro views' own 81.9 mW (82.6 mW in the BIST run),
most of it clock pin energy that a macro takes whether it is accessed or not,
and the clock pins of about 25,000 registers. What remains is the datapath in
streaming, against the 20 macros' data buses and comparators, which the BIST
run switches in every cycle.

The sign-off's power workload is therefore the ``workload`` run, which is
also its default.

Running it
----------

The report runs on the final netlist and database of the build::

    make power
    make power-fault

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
* Each window is one stretch of one run with the seed of the bench. A longer
  window or a frame of other content will move the figures by a little.
* The macro views carry clock and leakage power of their own, about 4.1 mW
  for each line-buffer macro, on top of the locked figure. Both runs carry the
  same share, so the choice of the peak does not depend on it.
