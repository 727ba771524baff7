Runs
====

Every run below is ``make place`` at full size (synthesis, floorplan, scan swap,
global placement, scan stitch, detailed placement with repair, and the placed
timing report) at the slow corner in the functional mode, with ideal clocks,
5% derates and 20 ps of setup uncertainty. Run 10 goes on to ``make groute``
and gives two figures each, after the clock tree and at global route, with hold
at the fast corner. Runs 11 on are ``make final report``: setup at the slow
corner and hold at the fast one on the router's extraction of the routed and
filled design, one corner a session, and DRC is the router's marker count
after the last ECO. Runs 28 and 29 give the metal-only ECO stage's own
reports in the same terms, with the router's markers after the reroute. Placed
cells count every instance but taps, fill and the 20 macros, and area is the
synthesised cell area with the macros. The commit is the one whose tree the run
built. Runs 1 and 2 built working trees of the day, and the commit given is the
one that recorded them.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 11 9 9 9 11 9

   * - Run
     - Commit
     - Change
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold
     - DRC
     - Placed cells
     - SLVT
   * - 1
     - ``95e1613``
     - first full size, LANES = 6
     - placed
     - -508.7
     -
     - n/a
     - n/a
     - 103,386
     -
   * - 2
     - ``a927b31``
     - LANES 3, 4, 6 on one RTL
     - placed
     - -504.3 (3 lanes)
     -
     - n/a
     - n/a
     - 84,280 (3), 90,485 (4), 103,500 (6)
     -
   * - 3
     - ``1595df9``
     - three lanes, reset copy for the ports
     - placed
     - -305.8
     - -153.3
     - n/a
     - n/a
     - 84,288
     - 14.6%
   * - 4
     - ``3fa080d``
     - setup repair after placement
     - placed
     - -90.7
     - -11.1
     - n/a
     - n/a
     - 85,161
     - 25.5%
   * - 5
     - ``95d19ce``
     - line buffer, filter and lane pipelines
     - placed
     - -84.5
     - -1.5
     - n/a
     - n/a
     - 90,009
     - 18.5%
   * - 6
     - ``6dc03a9``
     - BIST bus registered per wrapper, reset bypass of kit cells
     - placed
     - -108.6
     - -1.0
     - n/a
     - n/a
     - 94,219
     - 11.4%
   * - 7
     - ``bf8a3ed``
     - scan lockup hops bounded as crossings
     - placed
     - -44.1
     - -0.07
     - n/a
     - n/a
     - 93,832
     - 8.1%
   * - 8
     - ``bca2bae``
     - ``reg_rst_n`` bound by a ``reg_clk`` period, stitch hands stray flops over
     - placed
     - +3.5
     - 0
     - n/a
     - n/a
     - 94,385
     - 9.8%
   * - 9
     - ``4ad1991``
     - port budgets on virtual clocks in synthesis, higher synthesis effort
     - placed
     - +12.6
     - 0
     - n/a
     - n/a
     - 88,985
     - 9.2%
   * - 10
     - ``90da2c7``
     - clock tree, hold repair at the fast corner, global route
     - tree / global route
     - -33.9 / -98.9
     - -0.05 / -0.95
     - -17.0 / -23.9
     - n/a
     -
     -
   * - 11
     - ``d2f6825``
     - routing stages, ECO on extracted wires, fill; first whole sign-off
     - routed
     - +3.7
     - 0
     - +7.5
     - 0
     - 90,306
     - 11.1%
   * - 12
     - ``7ca47af``
     - ``scan_out`` gated by ``scan_mode``
     - routed
     - +8.8
     - 0
     - +8.0
     - 0
     - 90,606
     - 13.2%
   * - 13
     - not kept
     - lockup latch on the capturing clock, ``scan_en`` free in repairs
     - routed
     - -9365.3
     - -9.6
     - +6.5
     - 0
     - 93,328
     - 20.5%
   * - 14
     - ``22cf8a3``
     - M8/M9 mesh and bump pads, shift-mode hold ECO
     - routed
     - +17.6
     - 0
     - +7.6
     - 0
     - 90,696
     - 12.4%
   * - 15
     - ``d8cc350``
     - kept port buffer on each ``scan_out``
     - routed
     - +16.9
     - 0
     - +8.2
     - 0
     - 90,961
     - 12.9%
   * - 16
     - ``fc83690``
     - M7 straps 0.632 um wide
     - routed
     - +9.2
     - 0
     - +8.1
     - 0
     - 90,374
     - 12.2%
   * - 17
     - ``147b933``
     - 16-stage divider, end-point tables, ``bist_own`` free in capture
     - routed
     - +10.6
     - 0
     - +8.9
     - 0
     - 98,049
     - 13.1%
   * - 18
     - ``3bef41e``
     - clean checkout, whole sign-off with ``--record``
     - routed
     - not kept
     -
     - not kept
     - not kept
     - not kept
     -
   * - 19
     - ``4795e51``
     - ``BUFx2`` port buffers held after detailed placement
     - routed
     - +11.9
     - 0
     - +8.3
     - 0
     - not kept
     -
   * - 20
     - ``4795e51``
     - clean checkout, ``make signoff`` with ``--record``
     - routed
     - +11.9
     - 0
     - +8.3
     - 0
     - 99,654
     - 14.5%
   * - 21
     - ``1a8cbd7``
     - release 1.0, clean checkout, ``make signoff`` with ``--release``
     - routed
     - +11.9
     - 0
     - +8.3
     - 0
     - 99,654
     - 14.5%
   * - 22
     - ``f5887e4``
     - spare groups and revision ties, with release 1.0's setup margin of 0
     - routed
     - +5.7
     - 0
     - +7.9
     - 0
     - n/a
     - n/a
   * - 23
     - ``f5887e4``
     - setup repaired to +10 ps in every stage
     - routed
     - +22.1
     - 0
     - +7.7
     - 0
     - 101,620
     - 14.6%
   * - 24
     - ``2fdbc04``
     - spare clock pins tied, 81st group
     - routed
     - +11.4
     - 0
     - +8.7
     - 0
     - 100,868
     - 13.5%
   * - 25
     - ``a3ca247``
     - pins held at release 1.0's places
     - routed
     - +21.1
     - 0
     - +8.2
     - 0
     - n/a
     - n/a
   * - 26
     - ``fa30cf4``
     - port nets dont_touch; ``make signoff`` with ``--record``
     - routed
     - +18.3
     - 0
     - +8.2
     - 0
     - 100,992
     - 13.8%
   * - 27
     - ``88b59aa``
     - release 1.1, clean checkout, ``make signoff`` with ``--release``
     - routed
     - +18.3
     - 0
     - +8.2
     - 0
     - 100,992
     - 13.8%
   * - 28
     - ``0f740ad``
     - metal-only ECO ``eco/rev3`` on release 1.1 (3 nets rerouted), its
       sign-off with ``--record``
     - metal ECO
     - +18.3
     - 0
     - +8.2
     - 0
     - 100,992
     - 13.8%
   * - 29
     - ``c87df1e``
     - run 28's sign-off again, held to its record
     - metal ECO
     - +18.3
     - 0
     - +8.2
     - 0
     - 100,992
     - 13.8%
   * - 30
     - ``c89a12c``
     - release 1.1's RTL, port buffers on every input pin (probe)
     - routed
     - +17.6
     - 0
     - +8.9
     - 0
     - n/a
     - n/a
   * - 31
     - ``c89a12c``
     - release 1.1's build, sign-off power and IR over both windows
     - routed
     - +18.3
     - 0
     - +8.2
     - 0
     - 100,992
     - 13.8%
   * - 32
     - ``5c27ad0``
     - clock gates, first gated layout
     - routed
     - +28.9
     - 0
     - +8.5
     - 0
     - n/a
     - n/a
   * - 33
     - ``5c27ad0``
     - denser power grid, port buffers
     - routed
     - +33.9
     - 0
     - +8.2
     - 0
     - n/a
     - n/a
   * - 34
     - ``15a3ecd``
     - scan stitch across gated branches, west-end blockage
     - routed
     - +23.5
     - 0
     - +8.5
     - 0
     - n/a
     - n/a
   * - 35
     - ``2d3a28d``
     - clock roots at their pins
     - routed
     - +16.1
     - 0
     - +8.5
     - 0
     - n/a
     - n/a
   * - 36
     - ``1f2a0af``
     - scan enable's slew repaired at global route
     - routed
     - +14.2
     - 0
     - +8.5
     - 0
     - 105,031
     - 12.4%
   * - 37
     - ``1f2a0af``
     - run 36's build, ``make signoff`` with ``--record``, both variants
     - routed
     - +14.2
     - 0
     - +8.5
     - 0
     - 105,031
     - 12.4%
   * - 38
     - ``08a3042``
     - run 36's build, ``signoff run --only rtl`` alone
     - routed
     - +14.2
     - 0
     - +8.5
     - 0
     - 105,031
     - 12.4%
   * - 39
     - ``15f4828``
     - as run 38, with the sign-off's ``patience = 3``
     - routed
     - +14.2
     - 0
     - +8.5
     - 0
     - 105,031
     - 12.4%
   * - 40
     - ``08a3042``
     - run 36's GDS, DRC draws of seeds 2, 3 and 4
     - routed
     - +14.2
     - 0
     - +8.5
     - 0
     - 105,031
     - 12.4%
   * - 41
     - ``475c313``
     - release run of release 1.2, clean clone, empty build folder
     - routed
     - +14.2
     - 0
     - +8.5
     - 0
     - 105,031
     - 12.4%
   * - 42
     - ``ae61203``
     - metal-only ECO ``eco/rev4`` on release 1.2, stage and sign-off
     - ECO
     - +14.2
     - 0
     - +8.5
     - 0
     - 105,031
     - 12.4%
   * - 43
     - ``8f2246d``
     - release 1.2 rebuilt on this machine, restored unknown-output check
     - routed
     - +14.2
     - 0
     - +8.5
     - 0
     - 105,031
     - 12.4%
   * - 44
     - working tree
     - mended RTL, ``scan_en`` free in shift
     - routed
     - -27.1
     - -0.03
     - +8.1
     - 0
     - n/a
     - n/a
   * - 45
     - working tree
     - ``tdo`` reset release bounded
     - routed
     - -106.7
     - -0.11
     - +8.5
     - 0
     - n/a
     - n/a
   * - 46
     - working tree
     - stitch takes ``tdo`` as a ``tck`` element
     - routed
     - +16.4
     - 0
     - +8.9
     - 0
     - n/a
     - n/a
   * - 47
     - working tree
     - run 46's build, sign-off of timing, crossings, structure
     - routed
     - +16.4
     - 0
     - +8.9
     - 0
     - n/a
     - n/a
   * - 48
     - ``777cf71``
     - ``tdo`` off the chains, revision ties below a macro
     - routed
     - +16.5
     - 0
     - +8.0
     - 0
     - 102,016
     - 12.5%
   * - 49
     - ``777cf71``
     - run 48's build, sign-off of slack and crossings
     - routed
     - +16.5
     - 0
     - +8.0
     - 0
     - 102,016
     - 12.5%
   * - 50
     - ``b86871a``
     - run 48's build, port margins and ``scan_en`` timing
     - routed
     - +16.5
     - 0
     - +8.0
     - 0
     - 102,016
     - 12.5%
   * - 51
     - ``22d6784``
     - first record sign-off, stopped at the view check
     - routed
     - +16.5
     - 0
     - +8.0
     - 0
     - 102,016
     - 12.5%
   * - 52
     - ``22d6784``
     - ``tdo`` reset released by a rising-edge flop
     - routed
     - +15.0
     - 0
     - +8.2
     - 0
     - 105,782
     - 13.4%
   * - 53
     - ``22d6784``
     - run 52's build, port margins and ``scan_en`` timing
     - routed
     - +15.0
     - 0
     - +8.2
     - 0
     - 105,782
     - 13.4%
   * - 54
     - ``22d6784``
     - record sign-off of both variants
     - routed
     - +15.0
     - 0
     - +8.2
     - 0
     - 105,782
     - 13.4%
   * - 55
     - ``22d6784``
     - BIST variant's power and drop over the new window
     - routed
     - +15.0
     - 0
     - +8.2
     - 0
     - 105,782
     - 13.4%
   * - 56
     - ``2ed99db``
     - release run of release 1.3, clean clone, empty build folder
     - routed
     - +15.0
     - 0
     - +8.2
     - 0
     - 105,782
     - 13.4%
   * - 57
     - ``b251b35``
     - rebuild of release 1.3's layout for the scan chain table
     - routed
     - +15.0
     - 0
     - +8.2
     - 0
     - 105,782
     - 13.4%

Records
-------

* ``01_lane_count.rst``: runs 1 and 2, which set ``LANES``.
* ``02_reset_bypass.rst``: run 3, the reset pin's path through the scan bypass.
* ``03_placed_closure.rst``: runs 4 to 6, placement repair and the pipelines.
* ``04_register_reset_and_stitch.rst``: runs 7 to 9, the last misses.
* ``05_clock_tree_and_global_route.rst``: run 10, the first clock tree and global route.
* ``06_routing_and_first_signoff.rst``: runs 11 to 14, routing, the first whole
  sign-off, the power grid mesh and the shift-mode ECO.
* ``07_signoff.rst``: the whole sign-off of runs 14 and 16, with excerpts of
  the report.
* ``08_divider_change.rst``: runs 17 to 20, the 16-stage divider, its
  re-closure and the whole sign-off of run 20.
* ``09_release.rst``: run 21, the release run of release 1.0, with excerpts
  of the sign-off report and of the scan and BIST simulations.
* ``10_release_1_1.rst``: runs 22 to 27, the spare groups and revision ties of
  release 1.1, their re-closure, the record sign-off of run 26 and the release
  run.
* ``11_metal_eco_rev3.rst``: runs 28 and 29, the metal-only ECO's dry run on
  release 1.1 (revision 3), its sign-off and the DRC windows of its wires.
* ``12_release_1_2.rst``: runs 30 to 42, the clock gates of release 1.2, the
  power grid, scan and view fixes, the record sign-off of both workload
  variants, the proof count, the further DRC draws, the release run and the
  metal-only ECO's dry run on release 1.2 (``eco/rev4``).
* ``13_release_1_3.rst``: runs 43 to 57, the repairs of release 1.3 at the
  ports, the new layout's closure, the record sign-off of both variants, the
  release run and the rebuild for the scan chain table.
