Release 1.2: clock gates on idle macros and stopped registers
=============================================================

Release 1.2 cuts the power of both workloads, so that the static drop has
margin, with the function, outline and pins of release 1.1. The RTL change
(``5c27ad0``, specification, section "RTL freeze") puts 118 kit clock gates in
front of the 20 macros, their read registers, the readers' words, the input
packing and the datapath units, and sets revision 3. Run 30 tried the port
buffer fix on release 1.1's RTL, run 31 measured release 1.1 over both busy
windows, and runs 32 to 36 are ``make final report`` of the working tree with
the gates, each with the checks named below.

Release 1.1 at its windows (run 31)
-----------------------------------

Run 31 is ``signoff run --only power,ir`` on release 1.1's build (run 26), once
for each variant of the new configuration, whose ``[power]`` takes the bench
run and the window of the power notes:

=========================  ==============  ==============
Figure                     Streaming       BIST
=========================  ==============  ==============
window (ns)                15,835-18,457   915-2,615
power                      198.6 mW        191.7 mW
static drop VDD            2.18%           2.21%
static drop VSS            2.44% (fail)    2.40%
=========================  ==============  ==============

::

  ir drop/VSS fail 2.4432 % (at most 2.4), 15.4 mV at clkbuf_leaf_99_clk (54.594, 4.86)
  ir drop/VSS pass 2.3987 % (at most 2.4), 15.1 mV at rebuffer20157 (49.059, 118.8)

At its own busy window release 1.1 misses the drop limit, by 0.04 points. Run
26's sign-off passed at 2.34% because it averaged the whole streaming run, fill
and drain included. The split by kind and by unit is in the power notes,
section "Release 1.1": 81.8 mW of the macro views' clock pins in both runs,
45.3 and 39.1 mW in the registers, 14.9 mW in the tree. The registers that
BIST does not use, counted from release 1.1's synthesis, are 22,971 of 26,687
(the readers' words 8,256, the lanes, selector and lane inputs 5,322, the
eyes and filter pipes 3,778, the read registers 2,304, the packing and write
copies 1,024, the output staging 288), 59 of them in valid chains that stay
on the free clock. That confirmed the plan's BIST estimate of about 147 mW
before the RTL changed, and put streaming under its 125 mW, because the
readers' words load once in 16 slots.

Gates in the RTL
----------------

The locked bench passed its twelve runs on the gated RTL, in the sign-off's
simulator and in the four-state one (``make sim``, 31 s). The sign-off's
coverage and mutants on the same RTL::

  coverage lines pass 99.982 % (at least 90), 5502 of 5503 covered
  coverage branches pass 99.915 % (at least 90), 4722 of 4726 covered
  mutants all pass 96.667 % (at least 85), 29 of 30 caught
  mutants control pass 95 % (at least 70), 19 of 20 caught
  survivor 106 (control): rtl/sde_lb_reader.sv:48: u_linebuf.g_row[6].u_pair.u_reader_a_left.drop stuck at 0 as the condition of 'drop ? next_valid : head_valid', in the logic of u_linebuf.g_row[6].u_pair.u_reader_a_left.next_load

Survivor 106 only opens a reader's next-word gate in more cycles, a clock
left running that no output shows. The testbench notes list it with that
reason. Synthesis gave 81,912 cells, 4,480 fewer than release 1.1, because
the enable multiplexers of the gated words went away, and 26,707 registers
(the 20 new ``read_done`` bits).

First gated layout (run 32)
---------------------------

The tree builder balanced the gated branches against the rest by itself, at a
price in wire: 1,562 buffers and 53,840 um of clock wire against 1,032 and
28,455 um in release 1.1, because each gate's branch gets its own tree. The
flow's routed slack was +28.9 ps at SS and +8.5 ps at FF. The scan stitch
put a lockup latch at every change of clock net, 786 of them, because the
branches behind the gates have nets of their own.

The sign-off's power over both windows gave 105.4 mW in streaming and 151.0
mW in BIST, now the peak. The macro views fell from 81.8 to 6.7 mW in
streaming, and in BIST the registers from 39.1 to 8.2 mW and the tree from
14.9 to 4.9 mW. The drop met 2.0% in streaming (1.46% and 1.90%) but not in
BIST, which dropped 2.20% on VSS at the top of the first pin channel::

  ir drop/VSS pass 2.2005 % (at most 2.4), 13.9 mV at rebuffer10871 (49.059, 118.26)

Power grid (run 33)
-------------------

The macro row's current reaches the VSS bump row at 92 um over 26 um of thin
M9 (0.4 ohm a square, 1.9 um straps 10 um apart per rail). Run 33 puts nine
straps of 1.7 um to each bump pitch on M8 and M9 and doubles the M7 straps
(specification, section "Power grid and bumps"), with the port buffer fix of
run 30 (tool notes, section "Port buffers on every input pin"). The drop fell
to 1.33% and 1.57% in BIST and to 0.89% and 1.16% in streaming, at 151.3 and
106.5 mW. The routed slack was +33.9 ps and +8.2 ps.

Its floorplan check failed on the scan chains::

  FAIL  scan pin under its slice: scan_in[1] at 40.86, slice 48.3-70.2
  FAIL  longest hop: 47.4 um (scan_lockup_0_11 -> u_linebuf.g_row[0].u_left.check_odd$_DFF_P_)

Global placement had put ``check_odd`` into the 2.16 um west of the first
macro, and legalisation moved it to the top of the first pin channel, where
one flop of its slice lay within 40 um. Release 1.1 had kept ``scan_in[1]``
under its slice only because a stranded group happened to be handed to it.

Scan stitch (run 34)
--------------------

Run 34 keeps global placement out of the west strip by a soft blockage, lets a
slice trade one flop with its neighbour when a scan pin lies beyond it, and
takes a branch behind a unit's gate as the clock that feeds the gate, because
the tree balances it and ``scan_en`` holds every gate open in shift. The
stitch gave 22 lockup latches, where release 1.1 had 29 and run 32 786, a
longest hop of 34.2 um, and every pin under its slice. The gated branches now
need no lockup latch of their own. The scan, BIST and unknown-output
simulations of the final netlist passed, 16 of 16 chains and 20 of 20 macros.

The view check passed, but with 3.2 ps of its 6 ps at FF, on ``tdo``. The
tree builder had put the ``tck`` root beside the TAP, 85 um from its pin, and
the Liberty view lumps the pin's wire up to its first cell, so every TAP
port's view lay about 2.6 ps off the block's own timing.

Clock roots (run 35)
--------------------

Run 35 moves the root buffer of ``clk`` and of ``tck`` to its pin after the
tree is built. The view check then gave 1.2 ps at SS and 0.6 ps at FF, and
the ``clk`` tree's skew fell from 46.5 to 25.9 ps at the tree builder.

The sign-off's slack, electrical and clock checks on run 34 found the
``scan_en`` tree over Liberty's slew limit in every mode::

  fail slew/func/SS: 19 pins over; worst rebuffer9178/A 0.3669 ns (at most 0.32)

The functional constraints hold ``scan_en`` at 0, so the flow's timer gave
that tree no slew and its design repair left it alone. In release 1.1 its
slews had stayed under the limit without repair.

Slew of the scan enable (run 36)
--------------------------------

Run 36 lifts the case analysis on ``scan_en`` for the design repair at global
route and sets it again before the timing repair.
Its routed slack was +14.2 ps at SS and +8.5 ps at FF. The sign-off's
electrical check then passed with the tree's worst pin at 0.289 ns, and the
view check gave 1.3 ps and 0.6 ps. Every check of the flow and every planted
fault passed on this build, and its final netlist is equivalent to the RTL.

Sign-off of run 37
------------------

Run 37 is ``make signoff SIGNOFF_ARGS=--record`` on run 36's build (the tree of
``1f2a0af``), which runs the stream and bist variants one after the other
beside the project's own checks. Both gave SIGNOFF PASS with 30 checks (not
applicable: frozen, antenna, levels, record) and wrote their rows into
``runs/signoff.csv``. Its lock check compared the locked testbench and
limits and passed. The whole target took 119 minutes at six sign-off jobs::

  SIGNOFF PASS suhl_sde-stream: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS suhl_sde-bist: 30 passed; not applicable: frozen, antenna, levels, record
  slack setup/func/SS pass 0.017588 ns (at least 0), pix_valid to u_linebuf.u_input.skid_head[14]$_DFFE_PP_/D
  slack hold/func/FF pass 0.008482 ns (at least 0), u_lanes.g_lane[0].u_lane.side_23[6]$_DFF_P_/QN to u_lanes.g_lane[0].u_lane.side_23[18]$_DFF_P_/SI
  power total pass 104.8 mW on the run test=workload, mode func, corner SS
  ir drop/VDD pass 1.0205 % (at most 2.4), 6.43 mV at clkbuf_leaf_6_clk (443.826, 42.93)
  ir drop/VSS pass 1.1248 % (at most 2.4), 7.09 mV at clkbuf_3_1__f_clk (222.264, 84.78)
  goals power_mw pass 150.23 (at most 160)
  goals ir_drop_pct pass 1.6035 (at most 2)
  ir drop/VDD pass 1.1995 % (at most 2.4), 7.56 mV at clkbuf_0__029109_ (303.426, 122.85)
  ir drop/VSS pass 1.6035 % (at most 2.4), 10.1 mV at clkbuf_0__029019_ (470.286, 123.12)
  clocks port_skew/func/SS/clk pass 0.013932 ns (at most 0.034), 0 of 277 port registers over
  clocks slew/func/TT pass 28.537 ps (at most 60), 0 of 26729 pins over
  rtl registers pass 26056 of 26728 registers' next states proved equal to the RTL

The slack, clock and timing figures are the same in both variants, since
only the workload differs. The clock-gating checks of the 118 gates are among
the 96 slack items of each mode at SS and FF. The project's own checks on the
same build passed: 16 of 16 chains shift, 20 of 20 macros pass BIST, no
unknown control output, the spare check with every group within 32 um of an
ungated ``clk`` leaf, and every planted fault caught.

Before and after
----------------

=============================  ======================  ======================
Figure                         Run 26 (release 1.1)    Run 37 (release 1.2
                                                       candidate)
=============================  ======================  ======================
synthesised cells              86,372                  81,892
registers, behind a gate       26,687, none            26,707, 22,912
clock gates                    1                       119
SLVT share                     13.8%                   12.4%
setup slack, SS (sign-off)     +27.6 ps                +17.6 ps
hold slack, FF (sign-off)      +7.7 ps                 +8.5 ps
power, streaming window        198.6 mW (run 31)       104.8 mW
power, BIST window             191.7 mW (run 31)       150.2 mW
drop VDD / VSS, streaming      2.18 / 2.44% (run 31)   1.02 / 1.12%
drop VDD / VSS, BIST           2.21 / 2.40% (run 31)   1.20 / 1.60%
port skew, clk                 15.7 ps                 13.9 ps
clock slew                     27.0 ps                 28.5 ps
lockup latches                 29                      22
longest scan hop               34.0 um                 34.2 um
view check, SS / FF            5.8 / 5.2 ps            1.3 / 0.6 ps
RTL next states proved         25,998 of 26,688        26,056 of 26,728
signal pins                    206                     206, same places
=============================  ======================  ======================

* Setup fell by 10 ps and stays above the target of +10 ps. The worst path
  is the ``pix_valid`` input into the skid buffer.
* The proof count was below release 1.1's release run (26,591 in run 27 on
  the netlist of run 26), with 672 next states left to the random runs. Runs
  38 and 39 below found the cause.

Metal-only ECO on the candidate
-------------------------------

The stage of ``eco/rev4`` ran on run 36's build with that build's own hashes
(the release's hashes follow the release run), in 4 min 19 s: 6 nets
rerouted, no router marker, every planted fault caught, and the ECO netlist
equivalent to the patched RTL. The revision bits' readers kept +300.8 ps of
setup at SS and +30.8 ps of hold at FF. Its own sign-off followed on the release (run 42 below).

Proof count (runs 38 and 39)
----------------------------

The sign-off's RTL comparison hands the points that its first passes leave
to a SAT prover, on one file of 26,748 miters (``rtl/abc.aig``). In run 37
the prover's log and its list of counterexamples were empty in both
variants, and no result file was written, so every point it held (672)
rested on the random runs, and the check passed with a note. Run 38 is
``signoff run --only rtl`` alone on run 36's build: the same 26,056 of
26,728, and again an empty log. The prover's command from the check's folder, run alone on the
same file, ended after 3 min 17 s with 66 of the 26,748 miters open and no
counterexample. The sign-off had stopped it at its time-out, which it does
not report. Run 26 (release 1.1, 25,998) lost its proof the same way, and
run 27 (26,591) on the same netlist had kept within the time-out.

The configuration now sets ``patience = 3``, which triples every time-out of
the sign-off (commit ``15f4828``). Run 39, the same ``--only rtl`` with it,
proved 26,662 of 26,728 (the prover took 2 min 53 s), more than release 1.0's
26,595::

  rtl registers pass 26662 of 26728 registers' next states proved equal to the RTL
  note: not a full proof: 66 of 82742 compare points rest on 20000 random cycles (u_lanes.g_lane[0].u_lane.mag_high[10], ...)

The 66 left are bits of the three lanes' magnitude products
(``mag_high``, ``mag_middle``, ``mag_low``, two ``part_*`` bits), where
synthesis restructured the multipliers.

Further DRC draws (run 40)
--------------------------

Run 40 is three ``signoff run --only drc --seed N`` on run 36's GDS (SHA-256
``2d61e0a0...``, the release's), seeds 2, 3 and 4, at four jobs each beside
the other runs, about 35 minutes each. Each passed with no judged marker::

  PASS  drc          3 of 3 items passed, 2082 s    (seed 2)
  PASS  drc          3 of 3 items passed, 2068 s    (seed 3)
  PASS  drc          3 of 3 items passed, 2052 s    (seed 4)

Their out folders got the GDS's hash written after the draws (the GDS had
the same hash before and after); ``make drc-draw SEED=N`` now writes it as
part of the draw. ``make drc-windows`` lists each draw's 130 windows and the
die's unchecked ones (``scripts/drc_draws.py``) into
``runs/drc_windows_release_1_2.txt``, with the release run's own draw:
306 of the 650 windows checked, nearly all of rows 0 to 3 (the logic band
under the macro row) and a scatter above; the other 344 are unchecked::

  row  3 #############################################..###
  row  2 .#####.###.##############.##.#.###.#####.#########
  row  1 ..###.####################.#######.#######.#######
  row  0 .###.##..#.#.#######.####.##.####.######.#########

Release run (run 41)
--------------------

Release 1.2 is commit ``475c313``. Its design files are those of run 36
(``1f2a0af``); the commits between add the sign-off record and documents,
two planted faults of the scan checker, the sign-off's ``patience`` and the
ECO base's hashes. Run 41 is ``make signoff SIGNOFF_ARGS=--release`` from a
clean clone of ``475c313`` beside the locked files, into an empty build
folder, at eight flow threads and six sign-off jobs. It took 16 minutes to
the hand-off and 142 more for the two sign-off variants, beside the ECO's
stage and DRC draws.

The flow rebuilt run 36 exactly: ``synth.v``, ``final.v``, ``final.def``,
``final.gds`` and ``final_slow.spef`` have the same SHA-256 as run 36's::

  41b35be9890e8d7442855318e26118d8765e2fb903e4a9ca94fc9fed9d1599a7  final.def
  2d61e0a0a97f81a12e0c75c94c88f7cbb6b349dfc30b1505e83f69978670b306  final.gds
  handoff: 16 chains in build/suhl_sde/handoff/suhl_sde_scan.txt
  handoff: 1134 spare cells and 8 revision ties in build/suhl_sde/handoff/suhl_sde_spares.txt
  handoff: 18 files at 475c313 (clean) in build/suhl_sde/handoff/manifest.toml

With the release bars every figure must lie within 2% of run 37's record,
and the lock is compared::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS suhl_sde-stream: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS suhl_sde-bist: 31 passed; not applicable: frozen, antenna, levels
  rtl registers pass 26662 of 26728 registers' next states proved equal to the RTL
  slack setup/func/SS pass 0.017588 ns (at least 0), pix_valid to u_linebuf.u_input.skid_head[14]$_DFFE_PP_/D
  slack hold/func/FF pass 0.008482 ns (at least 0), u_lanes.g_lane[0].u_lane.side_23[6]$_DFF_P_/QN to u_lanes.g_lane[0].u_lane.side_23[18]$_DFF_P_/SI
  slack setup/shift/SS pass 4.3783 ns (at least 0), u_tap.state[0]$_DFF_PN1_/QN to u_tap.tdo$_DFF_N_/D
  power total pass 104.8 mW on the run test=workload, mode func, corner SS
  ir drop/VDD pass 1.0205 % (at most 2.4), 6.43 mV at clkbuf_leaf_6_clk (443.826, 42.93)
  ir drop/VSS pass 1.1248 % (at most 2.4), 7.09 mV at clkbuf_3_1__f_clk (222.264, 84.78)
  power total pass 150.2 mW on the run test=bist, mode func, corner SS    (bist)
  ir drop/VDD pass 1.1995 % (at most 2.4), 7.56 mV at clkbuf_0__029109_ (303.426, 122.85)    (bist)
  ir drop/VSS pass 1.6035 % (at most 2.4), 10.1 mV at clkbuf_0__029019_ (470.286, 123.12)    (bist)
  goals power_mw pass 150.23 (at most 160)    (bist)
  goals ir_drop_pct pass 1.6035 (at most 2)    (bist)
  clocks port_skew/func/SS/clk pass 0.013932 ns (at most 0.034), ... 0 of 277 port registers over
  clocks port_skew/func/SS/tck pass 0.011426 ns (at most 1), ... 0 of 18 port registers over
  clocks slew/func/TT pass 28.537 ps (at most 60), u_linebuf.u_input.write_data_right[161]$_DFF_P_/CLK; 0 of 26729 pins over
  lvs opens pass 0 of 110128 nets open
  drc deck pass ran 258 rules

(Report items abridged: ``...`` stands for the pin and arrival that the
report names, and ``(bist)`` marks an item of the BIST variant; the others
are the streaming variant's.) Every figure but the proof count equals run 37's, since the
build is the same. The project's own checks passed on the same build, with
every planted fault caught (``own checks: exit 0``): 16 of 16 chains shift,
20 of 20 macros pass both backgrounds, no unknown control output, the spare
check with every group within 30.5 um of an ungated ``clk`` leaf, and the
project's power of 105.5 mW streaming and 150.6 mW BIST, and the view check gave the same
1.3 ps and 0.6 ps.

Metal-only ECO on release 1.2 (run 42)
--------------------------------------

Run 42 is ``make metal-eco metal-eco-faults metal-eco-equiv ECO=rev4`` and
``make metal-eco-signoff ECO=rev4 ECO_SIGNOFF_ARGS=--record`` on the
release's bytes (``eco/base.sha256``), with three further draws and the
window list; ``eco/rev4/README.rst`` has the whole record. The stage took
5 min 31 s: 6 nets touched and rerouted, no router marker, no neighbour
moved, all five planted faults caught, and the ECO netlist equivalent to the
patched RTL. The revision bits' readers keep +300.8 ps of setup at SS and
+30.8 ps of hold at FF. The sign-off took 74 minutes::

  SIGNOFF PASS suhl_sde-rev4: 30 passed; not applicable: antenna, levels, faults, record
  goals nets_rerouted pass 6 (at most 6)
  slack setup/func/SS pass 0.018644 ns (at least 0), pix_valid to u_linebuf.u_input.skid_head[14]$_DFFE_PP_/D
  slack hold/func/FF pass 0.008482 ns (at least 0), u_lanes.g_lane[0].u_lane.side_23[6]$_DFF_P_/QN to u_lanes.g_lane[0].u_lane.side_23[18]$_DFF_P_/SI

The default draw and seeds 3, 6 and 14 checked 15 of the 16 windows that the
rerouted wires cross; c30 r5 is unchecked, and none of seeds 2 to 19 drew it.

