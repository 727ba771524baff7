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

We ran ``make metal-eco metal-eco-faults`` at four threads on the build of
run 26, whose ``final.def`` and ``final.gds`` have the hashes of release 1.1
in ``eco/base.sha256`` (the release run 27 rebuilt them byte for byte). The
stage took 3.4 minutes with the synthesis of the patched RTL and the five
planted faults.

===========================  ==================================================
Item                         Result
===========================  ==================================================
base hashes                  ``final.def: OK``, ``final.gds: OK``
spare used                   ``spare_g77_INVx1_1``, 34.8 um from the low tie
nets touched                 ``_031650_`` (the bit's tie net),
                             ``spare_g77_tie_1``, ``u_rev.rev_0_rev3`` (new)
nets rerouted                the same 3
router markers               0
planted faults               all five fail with their messages
===========================  ==================================================

The bit's nets are constant, so no timed path starts on them. The slack of
the edited logic is that of the paths through the two cells that read
``u_rev.rev_0_rev3``:

=======  ===============  =============  =============  =============
Mode     Worst setup, SS  Edited, SS     Worst hold,    Edited, FF
                          (setup)        FF             (hold)
=======  ===============  =============  =============  =============
func     18.3 ps          252.0 ps       8.2 ps         39.7 ps
shift    4212.8 ps        4572.0 ps      8.2 ps         39.7 ps
capture  18.3 ps          252.0 ps       8.2 ps         39.7 ps
bist     18.3 ps          252.0 ps       8.2 ps         39.7 ps
=======  ===============  =============  =============  =============

These are the stage's own reports on the router's extraction. The path runs on
``reg_clk`` and ``tck``, not ``clk``, so it does not show whether an RVT
spare is fast enough on a ``clk`` path.

Not yet run
-----------

The dry run's sign-off on release 1.1 (``make metal-eco-signoff``), its first
``--record`` row, and the list of DRC windows that its nets cross with the
draws that covered them (``make metal-eco-windows``) have not been run on this
base. A development sign-off of ``signoff.toml`` on an earlier layout, before
the spare flops' clock pins were tied and the pins held at release 1.0's
places, took 108 minutes at ``-j 4``. It passed 27 checks, among them
``frozen``, ``goals`` (no cell added, removed, resized or moved, 3 nets
rerouted), ``bench`` and ``gatesim`` at revision 3, ``equiv``, ``rtl``,
``lvs`` and ``drc``. It failed ``structure`` and ``constrained`` on the spare
flops' open clock pins and ``rebuilt`` on that layout's pin order, all three
mended in release 1.1, and ``record``, which has no row for the ECO yet.
