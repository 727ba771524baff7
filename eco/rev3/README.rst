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
``eco/base.sha256``, took 4 min 51 s at 4 threads, planted faults and proof
included. A second run on the same base gives the same DEF and GDS byte for
byte.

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

The worst hold slack at FF is 8.2 ps in every mode.

The rerouted wires cross 16 windows: c27 to c31 in row 0, c31 in rows 1 to 3,
c32 in rows 3 to 8, and c30 and c31 in row 7. No sign-off has drawn windows
on this ECO's GDS yet, so all 16 are unchecked. The sign-off of this ECO on
release 1.1 and its first ``--record`` row have not been run either.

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
