Register reset and scan stitch
==============================

After run 6 every functional register path met, and 14 endpoints were left.

* Run 7 bounded the hops out of the scan lockup latches as crossings outside the
  shift mode. They had been timed as full-cycle paths between ``clk`` and
  ``tck`` (-108.6 ps), although they carry data only while shifting. A plain
  false path also removed them, but sign-off's ``constrained`` check refused it,
  so they keep a bound of one period.
* That left two endpoints, both on ``reg_rst_n``::

    worst slack -44.1 ps, total negative -65.2 ps, 2 failing endpoints
    reg_rst_n -> u_reg_rst_sync.meta/D
    reg_rst_n -> u_reg_rst_sync.u_bypass/A2

  The register reset is a ``reg_clk`` input with half of the 1.36 ns period as
  its outside budget, but it was bounded by one 0.68 ns ``clk`` period, so
  nothing was left for the wire. Run 8 bounds it by one ``reg_clk`` period.
* The changed netlist made the scan stitch leave a 67.7 um hop, over the 40 um
  limit: two BIST address flops sat alone at the top of a channel between
  macros, and their nearest flops belonged to the next slice. The stitch now
  groups each slice's flops by distance and hands a stray group to the
  neighbouring chain, which gives the same number back at the slice border.
* Run 9 places the port budgets of synthesis on virtual copies of the clocks,
  so that synthesis stops counting its estimate of the clock tree against the
  outputs, and synthesises at higher effort with a larger late derate. It gave
  fewer cells and more slack.

=====  ========  ========  ========  ============  =====  ===========
Run    Commit    WNS (ps)  TNS (ps)  Placed cells  SLVT   Longest hop
=====  ========  ========  ========  ============  =====  ===========
7      bf8a3ed   -44.1     -65.2     93,832        8.1%   34.0 um
8      bca2bae   +3.5      0         94,385        9.8%   31.6 um
9      4ad1991   +12.6     0         88,985        9.2%   34.3 um
=====  ========  ========  ========  ============  =====  ===========

Still unchecked: the virtual clocks of synthesis and placement carry no
uncertainty, so those steps judge output paths up to 20 ps too easily (the
placed report uses the real clocks and counts it). Synthesis's own estimate
still misses by 170 ps on ``rst_n`` through the bypass cells, which case
analysis does not cut in that tool. Hold, the clock tree and routing are not
run yet.
