Clock tree and global route
===========================

Run 10 is the first trial past placement. It starts from the placed database of
run 9 (+12.6 ps at placement, ideal clocks) and adds two stages, ``make cts``
and ``make groute``. Neither is part of ``make ci`` yet. Timing below is the
functional mode with both corners loaded, setup at the slow corner and hold at
the fast corner, on wires estimated from placement (tree) and from the global
route (routed).

Clock tree
----------

We build one tree for ``clk``. Its 24,868 sinks include the clock pins of the
20 SRAMs, which sit on the register tree and get no macro tree of their own.
``reg_clk`` is built behind the gate in ``u_reg_icg`` and balanced against
``clk``, and ``tck`` gets a small tree of its own. Clock wires are estimated
on M5 and the skew is bounded at 40 ps. The tree's own figures::

  Clock net "clk" has 24868 sinks.
  Latency 299.7 - 319.9 ps, skew 20.3 ps, largest slew at a register 45.2 ps, wire 25583 um
  Clock net "tck" has 55 sinks.
  Latency 203.7 - 222.8 ps, skew 19.1 ps, largest slew at a register 28.0 ps, wire 668 um
  By the timer the registers of clk lie 62.2 ps apart, over all ways and edges, derates included.

The timer's figure holds the 5% early and late derates. The SRAM clock pins
arrive last (335.9 ps late-derated, against 319.9 for the latest register).
The scan lockup latches arrive first (161.5 ps), because they hang on an early
branch, so the latency report shows a spread of 174 ps that is not register
skew.

Port budgets
------------

The constraints are read a second time once the tree exists, so that every port
budget counts from the registers' mean clock arrival. The first trial missed
at ``pix_ready`` by 282 ps: the port clocks of the first reading were kept
as global variables, so the second reading still gave the ports an ideal
clock. The clock tree stage now drops them before it reads the constraints
again, and ``pix_ready`` meets by 1.3 ps.

Results
-------

=============================================  ==========  ===========
Figure                                         After tree  Global route
=============================================  ==========  ===========
setup WNS, slow corner (ps)                    -33.9       -98.9
setup TNS, slow corner (ps)                    -49.5       -947.8
hold WNS, fast corner, before repair (ps)      -27.7
hold WNS, fast corner, after repair (ps)       -17.0       -23.9
hold buffers added                             270 (+8)
overflow, 0.5 adjustment on M2 to M7 (tracks)              22,200
=============================================  ==========  ===========

Setup repair after the tree took the worst slack from -43.8 ps (6.44% of the
period) to -33.9 ps and moved 157 registers to other leaf nets. Hold repair at
the fast corner added 270 buffers, and setup repair 8 more. The only hold miss
left is the ``rst_n`` synchroniser (``u_rst_sync.meta``), whose input has a
minimum delay of 0 at the port.

At global route the worst setup ends are SRAM inputs, such as
``u_linebuf.g_row[3].u_right.u_ram/addr_in[0]`` at -98.9 ps. The fakeram
views carry a 10% late derate, and their pins lie in the 10 um channels, so
longer routed wires cost them most. The overflow is counted against the
capacity left by the 0.5 adjustment, and 17,547 of the 22,200 tracks are on
M6. Against what detailed routing can fill, the tightest gcell is at 102%
and no part of the die is above 100%::

  Total          4370696       1349735           30.88%            19 /  5 / 22200
  Tightest area (168.7, 109.4) (171.0, 111.7) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.

Not checked
-----------

* Hold was read with both corners in one session. The reg_clk source latency
  then mixes the corners, and the worst hold over all corners before repair
  (-38.6 ps at ``u_regs.rdata[13]``) was the slow corner's.
* Setup repair after the tree rebuilt 46 logic cones and swapped pins.
  Equivalence and the sign-off slack check were not run on the new netlist.
* No detailed routing, extraction or router DRC was run. The repair at global
  route and a lower layer adjustment remain to be tried.
