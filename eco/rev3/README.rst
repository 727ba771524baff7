Revision 3
==========

Revision 3 is the dry run of the metal-only ECO stage on release 1.1. It
changes nothing but the revision that IDCODE and the ID register read, so a
run of the whole stage and its sign-off can be judged against a known result.

The change
----------

The revision goes from 2 to 3, which sets bit 0. With revision 2 that bit is
driven by its low tie ``u_rev.g_bit[0].u_low``. We keep that tie as the driver
and put a spare inverter between it and the bit's readers:

* ``rtl.patch`` sets ``REVISION = 4'd3`` in ``rtl/suhl_sde.sv``.
* ``bench.patch`` sets the bench's expected ``REVISION`` to 3 in
  ``tb/sde_tb_rev_pkg.sv``.
* ``edit.tcl`` takes the first free ``INVx1`` of the spare group whose cells
  lie nearest to the low tie, moves its input from the group's tie net to the
  bit's net, and moves every reader of that net to a new net
  ``u_rev.rev_0_rev3`` driven by the inverter.

=====================  ==============  ==============
Register               Revision 2      Revision 3
=====================  ==============  ==============
IDCODE                 0x25DE0001      0x35DE0001
ID                     0x5DE0_0200     0x5DE0_0300
=====================  ==============  ==============

No cell is added, removed, moved or resized, and bits 1 to 3 keep their ties.

Dry run
-------

``make eco-rev3`` on the release 1.1 build, whose hashes stand in
``eco/base.sha256``, runs the stage, its planted faults, the proof, the
sign-off and the window list. From an empty ECO folder the stage, faults and
proof took 3 min 52 s at 4 threads (run 28): synthesis of the patched RTL
43 s, edit and reroute 10 s, the DEF comparison 26 s, the GDS 26 s, the eight
timing sessions 77 s, faults and proof 47 s. It gave the same DEF and GDS
byte for byte as the runs before it on the same base.

===========================  ==================================================
Item                         Result
===========================  ==================================================
spare used                   ``spare_g77_INVx1_1``, 34.8 um from the low tie
nets touched                 ``_031650_`` (the bit's tie net),
                             ``spare_g77_tie_1``, ``u_rev.rev_0_rev3`` (new)
nets rerouted                the same 3, no neighbour moved
router markers               0
equivalence with the         equivalent
patched RTL
planted faults               all five fail with their messages
``final.def`` SHA-256        ``44595ebce1e88a566849834722e2da41044b0503f30300ba6759f540d607769f``
``final.gds`` SHA-256        ``608661a511885299dd100d56e24365ab5f48dddc42431009355b8de513c8eba6``
===========================  ==================================================

The bit's nets are constant, so no timed path runs through them. The slack of
the edited logic is that of the paths through the two cells that read
``u_rev.rev_0_rev3``, which end at ``u_regs.rdata[8]``:

=======  ===============  =============  =============
Mode     Worst setup, SS  Edited, SS     Edited, FF
                          (setup)        (hold)
=======  ===============  =============  =============
func     18.3 ps          252.0 ps       39.7 ps
shift    4212.8 ps        4572.0 ps      39.7 ps
capture  18.3 ps          252.0 ps       39.7 ps
bist     18.3 ps          252.0 ps       39.7 ps
=======  ===============  =============  =============

These are the stage's own reports on the router's extraction. The worst hold
slack at FF is 8.2 ps in every mode.

Sign-off
--------

``make metal-eco-signoff ECO_SIGNOFF_ARGS=--record`` (run 28) gave SIGNOFF
PASS with 30 checks in 68 minutes at six jobs, and wrote the ECO's first row
into ``runs/signoff.csv``. Not applicable: antenna (no rules in the kit),
levels, faults (none listed for the ECO) and record (written, not compared).

* frozen: 0 changes to the base layers, pins, pin order and outline against
  the base's DEF.
* goals: 0 cells added, removed, resized or moved; 3 nets rerouted (at most
  3).
* timing: setup +27.8 ps at SS and hold +7.7 ps at FF in every mode, the
  release's worst paths.
* IR drop 2.16% on VDD and 2.34% on VSS, as the release.
* bench and gatesim with revision 3 (the bench's ``tap`` and ``axil`` runs
  read IDCODE and ID), 16 and 24 items; coverage 99.98% of lines and 99.92%
  of branches; mutants 29 of 30 (survivor 28, as for the release).
* equiv: every output, register, clock, reset and macro input of the ECO's
  netlist equal to the patched synthesis. rtl: 26,593 of 26,688 register next
  states proved equal to the patched RTL, the other 95 by 64 random runs of
  20,000 cycles with no difference.
* LVS with no open or short, DRC with no judged marker on the default draw.

DRC windows
-----------

The rerouted wires cross 16 windows of about 10 um. ``make
metal-eco-windows`` lists which draws covered each: the sign-off's own draw
and the further draws of seeds 2, 3 and 14 (``make metal-eco-draw``), each of
which passed drc on this GDS.

==========  ===============================  ====================================
Window      Covered by                       Nets
==========  ===============================  ====================================
c27 r0      seed 3                           ``u_rev.rev_0_rev3``
c28 r0      seed 14                          ``u_rev.rev_0_rev3``
c29 r0      seeds 3, 14                      ``u_rev.rev_0_rev3``
c30 r0      default, seed 2                  ``u_rev.rev_0_rev3``
c30 r7      **unchecked**                    ``_031650_``
c31 r0      seeds 2, 3                       ``u_rev.rev_0_rev3``
c31 r1      seed 3                           ``u_rev.rev_0_rev3``
c31 r2      default, seeds 2, 3              ``u_rev.rev_0_rev3``
c31 r3      default, seed 14                 ``u_rev.rev_0_rev3``
c31 r7      **unchecked**                    ``_031650_``
c32 r3      default                          ``u_rev.rev_0_rev3``
c32 r4      seeds 3, 14                      ``u_rev.rev_0_rev3``
c32 r5      default, seeds 2, 3              ``u_rev.rev_0_rev3``
c32 r6      seed 2                           ``u_rev.rev_0_rev3``
c32 r7      seed 14                          ``_031650_``, ``u_rev.rev_0_rev3``
c32 r8      seeds 3, 14                      ``_031650_``, ``spare_g77_tie_1``,
                                             ``u_rev.rev_0_rev3``
==========  ===============================  ====================================

14 windows were checked and 2 are unchecked: c30 r7 and c31 r7, where the
bit's tie net runs from the tie pair to the spare inverter. Seeds 2 to 27 and
36 to 44 were probed by their cuts (seeds 28 to 35 ended early when the disk
filled), and none of those 35 drew either window: the draws that were counted
by row took two or three of row 7's 50 windows each. Seed 14 was chosen by its probe, for
c28 r0 and c32 r7.

Sign-off of the candidate
-------------------------

The whole sign-off ran once, on the candidate build before the release
(``final.def`` with SHA-256 ``bc0560e8...``). There the edit took
``spare_g38_INVx1_1``, 7.4 um from the low tie, and rerouted the same three
nets with no marker. The run took 108 minutes at ``-j 4`` and ended in
SIGNOFF FAIL with 27 checks passed. The ECO's own checks passed: ``frozen``
(base layers, pins, pin order and outline unchanged), ``goals`` (no cell
added, removed, resized or moved, 3 nets rerouted), ``bench`` and ``gatesim``
with revision 3, ``equiv``, ``rtl``, ``routing``, ``lvs`` and ``drc`` with no
judged marker. Four checks failed:

* ``structure`` and ``constrained`` found the clock pins of the 160 spare
  flops open. The release ties them.
* ``rebuilt`` found that build's pin order different from
  ``flow/pin_order.txt``. The release's equals it.
* ``record`` found no row for ``suhl_sde-rev3`` in ``runs/signoff.csv``.

Its rerouted wires crossed five windows (c25 in rows 0 to 3, c26 in row 3).
The default draw and ``--seed 2`` covered none of them, and ``--seed 3``
covered c26 r3. The draws are not uniform: the default and ``--seed 2`` share
48 of their 130 windows, and most lie in rows 0 to 3.
