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

The report fails if a run does not end with ``BENCH PASS``, a window is not closed, a dump cannot
be read, or a dump gives the activity of less than 95% of the pins. A dump
taken on another netlist than the database fails this check: the placed
netlist read against the globally routed database covers 92% of the pins,
since the clock tree and the repair buffers are missing from it.

Results
-------

Final netlist and routed database of run 20 (99,654 placed cells and 20
macros, routed and filled, with each ``scan_out`` gated by ``scan_mode``),
propagated clocks, extracted parasitics, power in mW:

==========  ===================  ======  ========  =========  =======  ======  ======
Run         Window (ns)          Pins    Internal  Switching  Leakage  Macro   Total
==========  ===================  ======  ========  =========  =======  ======  ======
workload    15,835.0-18,457.0    100%    131.19    20.04      3.52     46.00   200.75
bist        915.0-2,615.0        100%    125.00    18.17      3.90     46.00   193.07
==========  ===================  ======  ========  =========  =======  ======  ======

Streaming is the peak, 7.7 mW (4.0%) above the BIST run. The split by cell
group below was read on an earlier build of the routed block (90,606 cells,
193.37 mW and 188.99 mW), and was not repeated for run 20:

===================  ========  =====  ==========================================
Group                workload  bist   Notes
===================  ========  =====  ==========================================
sequential           42.0      36.8   data registers load in every slot
combinational        9.1       9.8    BIST input multiplexers and comparators
clock                14.4      14.4   tree and gates, the same in both runs
macro views          81.8      82.0   clock pin energy, whether accessed or not
locked macro figure  46.0      46.0
===================  ========  =====  ==========================================

The two runs differ little because most of the power is spent on every clock
edge in both: the clock tree, the clock pins of about 26,700 registers and the
macros' own clock pins. The pipeline registers of the datapath are what
streaming adds. The BIST run gains a little in the wrapper logic, which
switches the 128-bit and 64-bit words of all 20 macros in every cycle.

The sign-off's power workload is therefore the ``workload`` run, which is
also its default. Its busy window is the one above (15,835 ns to 18,457 ns of
the run). A window over the whole run would also take in the first 13 us, in
which the line buffer only fills, and the last rows, which only drain it, so
it would understate the busy power.

On the placed netlist of an earlier build, with ideal clocks and parasitics estimated from the
placement, the same windows gave 179.15 mW for streaming and 175.23 mW for
BIST. The clock tree and the extracted wires add about 14 mW to each.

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
  for each line-buffer macro, on top of the locked figure. Both runs carry the
  same share, so the choice of the peak does not depend on it.
