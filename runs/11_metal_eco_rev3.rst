Metal-only ECO: the dry run of revision 3 on release 1.1
=========================================================

The metal-only ECO stage (flow notes, section "Metal-only ECO") was proved
once on release 1.1 before any real fix needs it. The dry run ``eco/rev3``
raises the revision from 2 to 3: bit 0 of the revision is driven through the
spare inverter of the nearest group from its pair's low tie, so IDCODE reads
``0x35DE0001`` and ID ``0x5DE0_0300``. Run 28 is the stage and the ECO's
sign-off with ``--record`` on the tree of ``0f740ad``, on the build of run 26,
whose ``final.def`` and ``final.gds`` are release 1.1's (run 27). Run 29 is
the same sign-off without ``--record``, which holds it to that row.

The stage (run 28)
------------------

From an empty ECO folder, the stage, its five planted faults and the proof
against the patched RTL took 3 min 52 s at 4 threads. The base check, the
edit and the reroute::

  final.def: OK
  final.gds: OK
  # touched 3, rerouted 3, added 1, removed 0
  rerouted  _031650_  touched
  rerouted  spare_g77_tie_1  touched
  rerouted  u_rev.rev_0_rev3  added

The router left no marker and moved no neighbour, and the DEF equals the base
outside these three nets. The edited logic, through the two readers of
``u_rev.rev_0_rev3`` into ``u_regs.rdata[8]``, has 252.0 ps of setup slack at
SS and 39.7 ps of hold at FF in the functional, capture and BIST modes, and
4,572.0 ps of setup in shift mode. The stage's own reports give +18.3 ps for
the worst setup path at SS and +8.2 ps for the worst hold at FF, as they did
on the release. The proof of the ECO's netlist against the patched RTL's
synthesis, with ``scan_en`` held at 0, found them equivalent (``make
metal-eco-equiv``).

The ECO's ``final.def`` has SHA-256
``44595ebce1e88a566849834722e2da41044b0503f30300ba6759f540d607769f`` and its
``final.gds`` ``608661a511885299dd100d56e24365ab5f48dddc42431009355b8de513c8eba6``,
the same as the stage's runs of the day before on the same base.

The sign-off (run 28)
---------------------

The first attempt stopped after 89 minutes with sdc, exceptions, constrained
and clocks unable to run and mutants and drc unfinished: the disk had filled
with the folders of probed DRC draws (below). The 23 checks that had finished
before had passed. The folders were removed and the run was started again from
the start. Its last lines, and below them items of its report, abridged::

  PASS  frozen       4 of 4 items passed, 583 s
  PASS  equiv        6 of 6 items passed, 1149 s
  PASS  slack        96 of 96 items passed, 1730 s
  PASS  ir           2 of 2 items passed, 2757 s
  PASS  drc          3 of 3 items passed, 3917 s
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS suhl_sde-rev3: 30 passed; not applicable: antenna, levels, faults, record

      base_layers: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes
      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
      nets_rerouted: 3 (at most 3)
      setup/func/SS: 0.027763 ns (at least 0), res_ready to u_outfifo.stage_data[4][3]$_DFF_P_/D
      hold/func/FF: 0.00766 ns (at least 0), u_filters.u_right.u_mean.centre_5[0]$_DFF_P_/QN to u_filters.u_right.u_mean.centre_4[0]$_DFF_P_/SI
      drop/VDD: 2.1595 % (at most 2.4); drop/VSS: 2.3365 % (at most 2.4)
      rtl: 26593 of 26688 registers' next states proved equal to the RTL; 0 differences in 64 random runs of 20000 cycles

It took 68 minutes at six jobs, beside the draw of seed 14 and the CI
rehearsal. The bench and the gate-level runs read revision 3 in IDCODE
(``tap``) and ID (``axil``).

=============================  ======================  ======================
Figure                         Run 26 (release 1.1)    Run 28 (revision 3)
=============================  ======================  ======================
setup slack, SS                +27.6 ps                +27.8 ps
hold slack, FF                 +7.7 ps                 +7.7 ps
static IR drop, VDD / VSS      2.16% / 2.34%           2.16% / 2.34%
sign-off power                 195.4 mW                195.4 mW
wire length                    743,769 um              743,826 um
synthesised cells (sign-off)   86,372                  85,098
RTL next states proved         25,998 of 26,688        26,593 of 26,688
=============================  ======================  ======================

* The wire length grew by 57 um with the three rerouted nets, most of it the
  new net's wire from the tie pair's row down to its readers in row 0.
* Setup moved by 0.2 ps on the same path, within the spread of a
  re-extraction: the rerouted nets are constant and carry no timed path.
* The synthesised cells are those of the patched RTL's own synthesis, which
  the ECO's sign-off proves its netlist against. The layout's cells are
  release 1.1's, unchanged. Why that synthesis has 1,274 fewer cells than the
  release's was not looked into.
* The proof of the netlist against the patched RTL settled 595 more next
  states than the release's proof against its own. Which of the prover's
  steps differs on this pair was not found; the 95 left rest on random runs.

DRC windows
-----------

The rerouted wires cross 16 windows of the sign-off's grid (50 x 13 windows
of 9.998 x 9.637 um). The sign-off's drc checks 130 of the 650, drawn at
random, so further draws were run with ``make metal-eco-draw`` on this GDS,
each into its own folder with the GDS's hash. ``make metal-eco-windows``
counts a draw only if its drc passed on that hash::

  eco_windows: 16 windows crossed by rerouted wires, 2 unchecked
  c28 r0     279.932 0.000 289.929 9.637        seed14:window83.gds      u_rev.rev_0_rev3
  c30 r7     299.927 67.458 309.924 77.095      unchecked                _031650_
  c31 r7     309.924 67.458 319.922 77.095      unchecked                _031650_
  c32 r7     319.922 67.458 329.919 77.095      seed14:window99.gds      _031650_ u_rev.rev_0_rev3

=====================  ==========================  ========================
Draw                   Crossed windows it holds    drc
=====================  ==========================  ========================
default (sign-off)     5                           pass, 0 judged markers
seed 2                 5                           pass, 0 judged markers
seed 3                 8                           pass, 0 judged markers
seed 14                6                           pass, 0 judged markers
=====================  ==========================  ========================

Together they checked 14 windows. Seeds 2 to 27 were first probed: each draw
was stopped once it had cut its windows, and its cuts were read for the
crossed windows. Seed 14 was then run in full for c28 r0 and c32 r7, which
no other draw had checked. Seeds 28 to 35 ended early when the probes'
folders, 1.3 GB each, filled the disk; they and the first sign-off attempt
were lost to it, and from then on a probe's folder was removed once it had
been read. Seeds 36 to 44 were probed during run 29. None of the 35 probed
seeds drew c30 r7 or c31 r7, where the bit's tie net runs from the tie pair
to the spare inverter: the draws that were counted by row took two or three
of row 7's 50 windows each, and most of their windows in rows 0 to 3. Those
two windows stay unchecked.

Run 29
------

Run 29 is ``make metal-eco-signoff`` without ``--record`` on the same build,
into its own out folder, on the tree of ``c87df1e``, which holds run 28's row
in ``runs/signoff.csv``.

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS suhl_sde-rev3: 31 passed; not applicable: antenna, levels, faults

It took 75 minutes at six jobs, beside the last DRC probes. Every figure
equals run 28's, and the proof again settled 26,593 next states. Its DRC draw
is the default one, the same windows as run 28's.

Not checked
-----------

* The DRC windows c30 r7 and c31 r7 of the bit's tie net, which no draw
  covered.
* The macros are black boxes in DRC and LVS, as for the release.
* The ECO's timing views and hand-off were not rebuilt: the dry run is not a
  release, and no cell, pin or port path changed.
