Release 1.3: repairs at the ports and one new layout
====================================================

Release 1.3 mends four faults of release 1.2's RTL and one of its
constraints, each shown at the ports by a directed testbench check, and lays
the block out again from synthesis in the frozen outline with the pins and
pin order of release 1.2. Runs 43 to 54 are on this machine, which rebuilt
release 1.2 byte for byte first (run 43); run 54 is the record sign-off of
both workload variants.

The faults and their mends
--------------------------

=========================  =====================================  ==========================================
Rule broken by 1.2         Cause                                  Mend (commit)
=========================  =====================================  ==========================================
a frame whose ``pix_sof``  the frame was opened, closed and        the frame state, the row's pixel count
pixel was taken goes on    checked where a pixel left the skid     and the error flags at the port; each
when ENABLE falls          buffer, with ENABLE of that cycle       pixel carries its class through the
                                                                   buffer (``2cf3cff``)
``tdo`` 0 in               the falling-edge ``tdo`` flop had no    asynchronous ``trst_n`` reset, released
Test-Logic-Reset           reset                                   at a rising edge by a flop of its own
                                                                   (``85c7305``, ``f3a1081``)
FAIL names only macros     the wrappers' fail bits were cleared    cleared by ``rst_n`` and each request
that the reported run      only at the start of March C-           (``85c7305``)
read wrong
no run that did not        ``rst_n`` and a request cleared DONE    results kept in registers of their own,
happen                     and ABORTED at one edge, while the      written only once the TAP's copy of DONE
                           TAP qualified them with its copy two    is seen low (``85c7305``)
                           ``tck`` edges late
``scan_en`` timed          the shift mode held it by case          ``scan_en`` free in the shift mode, the
                           analysis, the others at 0               crossings bounded there (``0790b54``)
=========================  =====================================  ==========================================

The testbench checks sit in later phases of the twelve runs (``52036e9``),
because the sign-off allows twelve. On release 1.2 eight runs fail, each with
its new check's message first, for example::

  gaps      frame 2: STATUS 00020005 read from 8 cycles after its sof pixel was taken, WAIT_SOF 1 BUSY 1
  resets    frame 2: no pixel taken in 4,000 cycles after reg_rst_n, 2 of its pixels taken, STATUS 00020004
  tap       trst_n low from power-up: tdo x 1 ps after trst_n went low
  bist      offset 11: MBIST_STATUS 000001 captured after rst_n, expected 000003 or 000000
  protocol  STATUS after ABORT: ERR_SOF ERR_EOL 00, expected 01

The unknown-output check of the final netlist now watches ``tdo`` from the
release of ``rst_n`` and ``reg_rst_n`` with ``trst_n`` low and ``tck``
stopped (``efb2b0b``). On release 1.2's final netlist (run 43) it fails::

  [12000 ps] first unknown output: tdo is x (trst_n low, tck stopped)
  unknown tdo: 1287 of 3572 samples, first at 12000 ps (trst_n low, tck stopped)
  X-CHECK FAIL: 1 ports unknown after reset, first tdo at 12000 ps

The release 1.2 build of run 43 is ``make final report gds`` of ``8f2246d``
on this machine, in 10 minutes; its ``final.def`` and ``final.gds`` have
release 1.2's hashes.

Layout runs
-----------

==  =========================================================  ============  ==========  ==========
Run Change                                                     Setup SS      Hold FF     Worst path
==  =========================================================  ============  ==========  ==========
44  mended RTL, constraints of 1.2 with ``scan_en`` free        -27.1 ps      +8.1 ps     ``trst_n`` to the ``tdo`` flop's reset
45  the ``tdo`` reset's release bounded by a ``tck`` period     -106.7 ps     +8.5 ps     lockup hop after ``tdo``
46  the stitch takes the ``tdo`` flop as a ``tck`` element      +16.4 ps      +8.9 ps     lane datapath
48  the ``tdo`` flop off the chains, revision ties below a      +16.5 ps      +8.0 ps     lane datapath
    macro
52  the ``tdo`` flop's reset released by a rising-edge flop     +15.0 ps      +8.2 ps     ``res_ready`` into the FIFO
==  =========================================================  ============  ==========  ==========

The figures are the flow's own reports (``make report``). Four causes
needed their own mend:

* Run 44. The ``tdo`` flop leaves its reset on a falling ``tck`` edge, which is
  where the budget of ``trst_n`` (half a period) ends, so recovery missed by
  27 ps. Run 45 bounded that release by a ``tck`` period, with a proof that
  the flop's D input is 0 for the first rising edges after the release.
* Run 45. The stitch now placed the falling-edge ``tdo`` flop before a
  ``clk`` flop, and the lockup latch after it, on the inverted ``tck``, opened
  at the rising edge and raced the next flop (shift hold -157.8 ps before the
  shift ECO, then 8 hold buffers that broke the hop's 680 ps bound). Release
  1.2 had the flop between two ``tck`` flops. Run 46 took the flop as a
  ``tck`` element, which closed the layout.
* Run 47 (``signoff run --only`` on run 46's build). The shift mode, now
  timing ``scan_en``, missed by 0.93 ns at SS into the ``tdo`` flop's scan
  multiplexer, which takes ``scan_en`` at the falling edge, 5 ns after the
  rising one, where the 5 ns outside ends. Release 1.2's ``tdo`` scan flop
  misses the same way (676 ps at SS in our own timing of its layout with the
  new shift constraints). The ``tdo`` flop therefore stays off the chains
  from run 48 on, and run 48 also moves the revision ties' target below a
  line-buffer macro, since the centre of the TAP's cells now lies inside one.
  The crossing search took the bounded ``trst_n`` into the ``tdo`` flop as an
  asynchronous input, which had to be listed.
* Run 51, the first record sign-off, stopped before the sign-off proper.
  The hand-off's view check refused ``trst_n``, whose paths
  were now partly bounded and partly timed against an edge, and the
  block's Liberty view gave ``trst_n`` a setup arc to the falling ``tck``
  edge, which a top would have had to meet. From run 52 the ``tdo`` flop
  takes its reset from a rising-edge flop that ``trst_n`` clears at once and
  that leaves reset at the first rising edge, so the release lands half a
  period from the falling edge. The bound, its proof and the crossing entry
  went again (``f3a1081``).

Run 49 (``signoff run --only slack,crossings`` on run 48's build) passed:
setup +21.8 ps at SS and hold +7.8 ps at FF in every mode, and every
crossing listed. Run 53 measured the port margins and ``scan_en`` on run
52's build (``make port-slack``, ``make scan-en-timing``) for the
integration notes::

  scan_en, shift mode, slow corner
  worst setup slack 2546.8 ps at u_outfifo.stage_data[2][12]$_DFF_P_/SE
  worst hold slack 61.6 ps at u_lanes.left_in[1]$_DFF_P_/SE
  insertion from the pin: 124.5 ps to the nearest load (min), 2325.9 ps to the farthest (max)
  scan_en, shift mode, fast corner
  worst setup slack 3849.2 ps at u_outfifo.stage_data[2][12]$_DFF_P_/SE
  worst hold slack 26.6 ps at u_lanes.g_lane[1].g_next.u_section.g_tap[0].data[12]$_DFFE_PP_/SE
  insertion from the pin: 62.8 ps to the nearest load (min), 1082.0 ps to the farthest (max)

The two planted faults of the floorplan checker that bypass a lockup latch
named latches of release 1.2's stitch and changed nothing on run 48's DEF;
they now bypass two of its own (``475de34``, and again for run 52 in ``22d6784``).

Record sign-off (run 54)
------------------------

Run 54 is ``make signoff SIGNOFF_ARGS=--record`` on run 52's build, at ten
sign-off jobs: 8 minutes to the hand-off, then about 30 minutes for each
variant. Both variants gave SIGNOFF PASS with 30 checks, and the project's
own checks exited 0 with every planted fault caught::

  SIGNOFF PASS suhl_sde-stream: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS suhl_sde-bist: 30 passed; not applicable: frozen, antenna, levels, record
  rtl registers pass 26690 of 26764 registers' next states proved equal to the RTL
  slack setup/func/SS pass 0.021546 ns (at least 0), res_ready to u_outfifo.stage_data[0][31]$_DFFE_PP_/D
  slack hold/func/FF pass 0.008158 ns (at least 0), u_linebuf.g_row[5].u_pair.stage[28]$_DFF_P_/QN to u_linebuf.g_row[5].u_pair.stage[37]$_SDFF_PP0_/SI
  slack setup/shift/SS pass 0.41472 ns (at least 0), u_bist.bist_fail[1]$_DFFE_PP_/QN to u_tap.dr_shift[3]$_DFFE_PP_/D
  power total pass 104.5 mW on the run test=workload, mode func, corner SS
  ir drop/VDD pass 0.88063 % (at most 2.4), 5.55 mV at clkbuf_leaf_227_clk (490.644, 98.55)
  ir drop/VSS pass 1.1667 % (at most 2.4), 7.35 mV at clkbuf_leaf_34__029060_ (421.74, 15.66)
  clocks port_skew/func/SS/clk pass 0.024802 ns (at most 0.034), ... 0 of 294 port registers over
  clocks slew/func/TT pass 27.861 ps (at most 60), ...; 0 of 26758 pins over
  mutants all pass 96.667 % (at least 85), 29 of 30 caught
  mutants control pass 95 % (at least 70), 19 of 20 caught
  lvs opens pass 0 of 111004 nets open
  check_views: slow: largest difference 4.3 ps (res_ready hold), tolerance 6.0 ps
  check_views: fast: largest difference 1.7 ps (res_ready hold), tolerance 6.0 ps
  SCAN PASS: 16 of 16 chains shift
  BIST PASS: 20 macros pass both backgrounds
  X-CHECK PASS: no unknown control output after reset
  x-check failed on tdo, as it should

The BIST variant's power read 94.6 mW, because the window of its
configuration (915 to 2,615 ns) belonged to the old ``bist`` run. The run now
opens with the early-abort check, and the project's own power report put the
first March C- element at 2,233 to 3,933 ns (151.3 mW). Run 55 is
``signoff run -D workload=bist --only power,ir,goals --record`` with that
window::

  power total pass 150.8 mW on the run test=bist, mode func, corner SS
  ir drop/VDD pass 1.4122 % (at most 2.4), 8.9 mV at rebuffer4448 (49.005, 120.15)
  ir drop/VSS pass 1.7232 % (at most 2.4), 10.9 mV at rebuffer18312 (49.005, 120.42)
  goals power_mw pass 150.84 (at most 160)
  goals ir_drop_pct pass 1.7232 (at most 2)

Its goals on the die area and the row cycles had no figures under
``--only``; run 54 had passed them. Release 1.2 against the candidate:

=================================  ==================  ==================
Figure                             Release 1.2         Release 1.3
                                   (run 41)            (runs 54, 55)
=================================  ==================  ==================
setup SS / hold FF                 +17.6 / +8.5 ps     +21.5 / +8.2 ps
power, streaming / BIST            104.8 / 150.2 mW    104.5 / 150.8 mW
drop VSS, streaming / BIST         1.12 / 1.60%        1.17 / 1.72%
port skew ``clk``                  13.9 ps             24.8 ps
view check SS / FF                 1.3 / 0.6 ps        4.3 / 1.7 ps
next states proved                 26,662 of 26,728    26,690 of 26,764
placed cells, SLVT                 105,031, 12.4%      105,782, 13.4%
scan elements, lockup latches      26,707, 22          26,742, 15
=================================  ==================  ==================

Not run here: further DRC draws of the new GDS, the metal-only ECO stage on
release 1.3, and a top level on the hand-off views.

Release run (run 56)
--------------------

Release 1.3 is commit ``2ed99db``. Run 56 is ``make signoff
SIGNOFF_ARGS=--release`` from a clean clone of ``2ed99db`` beside the locked
files, into an empty build folder, at ten sign-off jobs. The flow rebuilt run
52's layout byte for byte (``final.def`` ``a8162a89...``, ``final.gds``
``3d38561b...``), and every figure of both variants lies within 2% of runs 54
and 55::

  handoff: 18 files at 2ed99db (clean) in build/suhl_sde/handoff/manifest.toml
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS suhl_sde-stream: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS suhl_sde-bist: 31 passed; not applicable: frozen, antenna, levels
  own checks: exit 0, log build/suhl_sde/logs/own_checks.log

The BIST variant gave 150.8 mW and 1.72% on VSS, as run 55, and setup
+21.5 ps and hold +8.2 ps, as run 54.

Rebuild for the scan chain table (run 57)
-----------------------------------------

Run 57 is ``make final report`` on a new machine, into an empty build folder,
at ``b251b35``, whose flow inputs are release 1.3's. It took 7.5 minutes to
the final database and rebuilt run 52's layout byte for byte (``final.def``
``a8162a89...``); the flow's reports gave setup +15.0 ps at SS and hold +8.2 ps
at FF, as run 56. The scan chain table of the integration notes had come from
an earlier layout of this series (9 lockup latches, longest hop 34.56 um). It
is now generated by ``scripts/pin_table.py`` from run 57's ``final.def`` and
chain file, which are run 52's: 26,742 elements, 15 lockup latches, longest
hop 31.54 um (chain 15). The pin tables generated from the same files equal
the committed ones.
