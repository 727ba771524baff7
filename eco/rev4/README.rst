Revision 4
==========

Revision 4 is the dry run of the metal-only ECO stage on release 1.2. It
changes nothing but the revision that IDCODE and the ID register read, so a
run of the whole stage and its sign-off can be judged against a known
result. It runs only at the commits of release 1.2's layout, up to
``8f2246d``, where ``eco/base.sha256`` holds release 1.2's hashes, and
``eco/rev3``, the dry run on release 1.1, only at release 1.1's commits, up
to ``c89a12c``. Neither is part of CI or the build.

The change
----------

The revision goes from 3 (``0011``) to 4 (``0100``): bits 0 and 1 fall and
bit 2 rises. Each bit of the revision is driven by one tie of its pair by the
TAP (``u_rev.g_bit[i].u_high`` or ``u_low``), and the other tie of the pair
drives a net of its own with no reader. The edit moves the readers of each
changed bit from the net of the tie that drives them to the net of the other
tie, so no spare cell is used:

* ``rtl.patch`` sets ``REVISION = 4'd4`` in ``rtl/suhl_sde.sv``.
* ``bench.patch`` sets the bench's expected ``REVISION`` to 4 in
  ``tb/sde_tb_rev_pkg.sv``.
* ``edit.tcl`` checks each tie's cell and net, moves the readers and sets
  dont_touch on both nets again. It stops when a bit already reads its new
  tie, so that it can't run twice.

=====================  ==============  ==============
Register               Revision 3      Revision 4
=====================  ==============  ==============
IDCODE                 0x35DE0001      0x45DE0001
ID                     0x5DE0_0300     0x5DE0_0400
=====================  ==============  ==============

===  =======  ============================================  ============================
Bit  Readers  From                                          To
===  =======  ============================================  ============================
0    2        ``_043717_`` (``u_rev.g_bit[0].u_high``)      ``_053956_`` (``u_low``)
1    2        ``_043720_`` (``u_rev.g_bit[1].u_high``)      ``_030215_`` (``u_low``)
2    2        ``_043722_`` (``u_rev.g_bit[2].u_low``)       ``_030216_`` (``u_high``)
===  =======  ============================================  ============================

No cell is added, removed, moved or resized, and bit 3 keeps its tie.

Stage (run 42)
--------------

``make metal-eco metal-eco-faults metal-eco-equiv ECO=rev4`` on the release
build (``ECO_BASE``, whose ``final.def`` and ``final.gds`` have the hashes of
``eco/base.sha256``) took 5 min 31 s from an empty ECO folder at four
threads, beside the release's sign-off.

===========================  ==================================================
Item                         Result
===========================  ==================================================
nets touched                 6: the three bits' old nets ``_043717_``,
                             ``_043720_``, ``_043722_`` and new nets
                             ``_053956_``, ``_030215_``, ``_030216_``
nets rerouted                the same 6, no neighbour moved; the three old
                             nets keep only their tie and lost their wires
router markers               0
equivalence with the         equivalent
patched RTL
planted faults               all five fail with their messages (moved base
                             cell, foreign database, repeated edit, router
                             short, moved ECO cell)
``final.def`` SHA-256        ``06dfe95408f80b6f02aa3258ca231aee944d26bdba2aff682a78511dea712120``
``final.gds`` SHA-256        ``6b666ab2f220662496dfd10f403168de25a44a20bc0fd3862dc4208cab163886``
===========================  ==================================================

The bits' nets are constant, so no timed path runs through them. The slack of
the edited logic is that of the paths through the cells that read the new
nets, from the stage's own reports on the router's extraction:

=======  ===============  =============  ===============  =============
Mode     Worst setup, SS  Edited, SS     Worst hold, FF   Edited, FF
                          (setup)                         (hold)
=======  ===============  =============  ===============  =============
func     14.2 ps          300.8 ps       8.5 ps           30.8 ps
shift    4,360.1 ps       4,620.8 ps     8.5 ps           30.8 ps
capture  14.2 ps          300.8 ps       8.5 ps           30.8 ps
bist     14.2 ps          300.8 ps       8.5 ps           30.8 ps
=======  ===============  =============  ===============  =============

Sign-off
--------

``make metal-eco-signoff ECO=rev4 ECO_SIGNOFF_ARGS=--record`` on the stage's
result (run 42) gave SIGNOFF PASS with 30 checks in 74 minutes at six jobs,
beside a further DRC draw, and wrote the ECO's first rows into
``runs/signoff.csv``. Not applicable: antenna (no rules in the kit), levels,
faults (none listed for the ECO) and record (written, not compared)::

  SIGNOFF PASS suhl_sde-rev4: 30 passed; not applicable: antenna, levels, faults, record
  frozen base_layers pass 0 changes
  frozen pins pass 0 changes
  frozen pin_order pass 0 changes
  frozen outline pass 0 changes
  goals cells_added pass 0 (at most 0)
  goals cells_moved pass 0 (at most 0)
  goals nets_rerouted pass 6 (at most 6)
  slack setup/func/SS pass 0.018644 ns (at least 0), pix_valid to u_linebuf.u_input.skid_head[14]$_DFFE_PP_/D
  slack hold/func/FF pass 0.008482 ns (at least 0), u_lanes.g_lane[0].u_lane.side_23[6]$_DFF_P_/QN to u_lanes.g_lane[0].u_lane.side_23[18]$_DFF_P_/SI
  ir drop/VSS pass 1.1248 % (at most 2.4), 7.09 mV at clkbuf_3_1__f_clk (222.264, 84.78)
  rtl registers pass 26662 of 26728 registers' next states proved equal to the RTL
  goals power_mw pass 104.77 (at most 160)

(Report items abridged.) The bench's ``tap`` and ``axil`` runs read
revision 4; coverage 99.98% of lines and 99.92% of branches; mutants 29 of 30
and control 19 of 20, with the release's survivors; equiv with the patched
synthesis; LVS with no open or short and DRC with no judged marker on the
default draw. The configuration carries the streaming window and the
release's goals; the BIST window was not run on the ECO, whose wires change
no activity.

DRC windows
-----------

The rerouted wires cross 16 windows of about 10 um. ``make
metal-eco-windows`` lists which draws covered each: the sign-off's own draw
and the further draws of seeds 3, 6 and 14 (``make metal-eco-draw``, each
about 44 or 35 minutes at three or four jobs), each of which passed drc on
this GDS (``final_gds.sha256`` ``6b666ab2...``).

==========  ===============================  ====================================
Window      Covered by                       Nets
==========  ===============================  ====================================
c27 r0      seed 3                           ``_030215_``, ``_030216_``, ``_053956_``
c27 r1      seed 3                           ``_030216_``
c28 r0      seed 14                          ``_030215_``, ``_053956_``
c28 r1      seeds 6, 14                      ``_030216_``
c29 r0      seeds 3, 6, 14                   ``_030215_``, ``_053956_``
c29 r1      seed 6                           ``_030216_``
c30 r0      default, seed 6                  ``_030215_``, ``_053956_``
c30 r1      seeds 3, 14                      ``_030215_``, ``_030216_``, ``_053956_``
c30 r2      seed 6                           ``_030215_``, ``_030216_``, ``_053956_``
c30 r3      seeds 3, 6, 14                   ``_030215_``, ``_030216_``, ``_053956_``
c30 r4      seed 6                           ``_030215_``, ``_030216_``, ``_053956_``
c30 r5      **unchecked**                    ``_030215_``, ``_030216_``, ``_053956_``
c31 r2      default, seeds 3, 6              ``_030215_``, ``_030216_``
c31 r3      default, seed 14                 ``_053956_``
c32 r2      default, seed 14                 ``_030215_``, ``_030216_``, ``_053956_``
c32 r3      default                          ``_030215_``, ``_030216_``, ``_053956_``
==========  ===============================  ====================================

15 windows were checked and 1 is unchecked: c30 r5, where the new nets run
up from the logic band to the tie pairs at y 49.95 um. Seeds 2 to 19 were
probed by their cuts, and none of them drew c30 r5; seeds 3, 6 and 14 were
chosen by their probes. The three old nets keep only their tie and lost
their wires, so they cross no window.
