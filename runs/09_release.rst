Release 1.0
===========

Release 1.0 is commit ``1a8cbd7``. Its design files are those of run 20
(``4795e51``), and the commits between add the sign-off record of run 20,
the documents and the floorplan and scan checks in ``make signoff``. Run 21
is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
``1a8cbd7`` into an empty build folder, at four flow threads and six sign-off
jobs. It took 20 minutes to the hand-off, with two DRC runs of another build
beside it, and 68 minutes for the sign-off.

Build
-----

The flow rebuilt run 20 exactly: ``synth.v``, ``final.def``, ``final.v``,
``final.gds`` and ``final_slow.spef`` have the same SHA-256 as run 20's, and setup and hold in
the flow's reports were again +11.9 ps and +8.3 ps. The hand-off manifest lists
17 files and names ``1a8cbd7`` with a clean tree::

  handoff: 17 files at 1a8cbd7 (clean) in build/suhl_sde/handoff/manifest.toml
  PASS  rebuilt      2 of 2 items passed, 0 s
  check_views: slow: largest difference 2.2 ps (tdo clock_to_out_max), tolerance 6.0 ps
  check_views: fast: largest difference 2.6 ps (tdo clock_to_out_max), tolerance 6.0 ps
  check_views: slow: largest difference 322.3 ps (axil_bvalid clock_to_out_max), tolerance 6.0 ps
  check_views.py failed on the swapped view, as it should

Sign-off
--------

With the release bars, nothing may be open and every figure must lie within
2% of the record of run 20 (a slack within 2% of the period). All 31 checks
passed::

  PASS  slack        96 of 96 items passed, 1901 s
  PASS  ir           2 of 2 items passed, 2812 s
  PASS  drc          3 of 3 items passed, 3989 s
        note: the deck ran on 130 of the die's 650 windows; --seed draws others
        note: 102066 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 4042 s
        note: survivor 28 (all): rtl/sde_lb_pair.sv:390: u_linebuf.g_row[0].u_pair.sum_slot stuck at 1
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS suhl_sde: 31 passed; not applicable: frozen, antenna, levels

Of the report's 130 figures, 129 equal run 20's. The one that differs is the
RTL simulation's run time (5.7 s against 4.9 s).

Own checks
----------

The floorplan and scan checks passed on the placed and the routed design, and
caught their planted faults (a turned macro, a wider die, an all-SLVT
netlist)::

  note  start utilisation: 63.6% in the frozen outline, 62% at freeze
  530 passed, 0 failed

The scan shift of the final netlist, at 10 ns::

  shifting 3402 cycles at 10.0 ns, longest chain 1669 cycles
  chain  length  delay  shifted  checked  errors  result
      0    1667   1667     3402     1735       0  pass
     12    1668   1669     3402     1733       0  pass
     15    1668   1668     3402     1734       0  pass
  SCAN PASS: 16 of 16 chains shift
  scan-sim failed on chain 7 alone, as it should

The memory BIST of the final netlist, through the TAP::

  solid: DONE 1 ABORTED 0 FAIL 00000 after 1 polls
  checkerboard: DONE 1 ABORTED 0 FAIL 00000 after 1 polls
  BIST PASS: 20 macros pass both backgrounds
  bist-sim failed on macro 5 alone, as it should

The four-state check and the power of both workloads::

  X-CHECK PASS: no unknown control output after reset
  x-check failed on res_valid, as it should
  workload     15835.0-18457.0     3856     100.0    131.19     20.04      3.52     46.00    200.75
  bist            915.0-2615.0     2500     100.0    125.00     18.17      3.90     46.00    193.07

Not checked
-----------

The limits of run 20 hold here: the DRC deck ran on the same draw of 130
windows as run 20 (seeds 2 and 3 were run on run 20's GDS, which is the same
file), the SRAM macros are black boxes with typical-only views, 93 register
next states rest on random runs, and mutant 28 survives.
