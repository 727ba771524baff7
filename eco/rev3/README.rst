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

The run took the release 1.1 build whose hashes stand in
``eco/base.sha256``, with ``make eco-rev3`` at 4 threads.

===========================  ==================================================
Item                         Result
===========================  ==================================================
spare used                   ``spare_g38_INVx1_1``, 7.4 um from the low tie
nets touched                 ``_031650_`` (the bit's tie net),
                             ``spare_g38_tie_1``, ``u_rev.rev_0_rev3`` (new)
nets rerouted                the same 3, no neighbour moved
router markers               0
equivalence with the         equivalent (``make metal-eco-equiv``)
patched RTL
stage time                   2 min 50 s, of which synthesis about 50 s
planted faults               all five fail as they should
===========================  ==================================================

The bit's nets are constant, so no timed path runs through them. The slack of
the edited logic is that of the paths through the two cells that read
``u_rev.rev_0_rev3`` (into ``u_regs.rdata[8]``):

=======  ===============  =============  =============
Mode     Worst setup, SS  Edited, SS     Edited, FF
                                         (hold)
=======  ===============  =============  =============
func     22.1 ps          294.2 ps       38.5 ps
shift    4499.5 ps        4614.2 ps      38.5 ps
capture  22.1 ps          294.2 ps       38.5 ps
bist     22.1 ps          294.2 ps       38.5 ps
=======  ===============  =============  =============

The worst hold slack at FF is 7.7 ps in every mode, as in the base.
