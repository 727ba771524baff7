Release 1.1: spare cells and a metal-programmable revision
==========================================================

Release 1.1 puts spare cells and a metal-programmable revision into the base
layers, so that a fault found after tape-out can be fixed in metal alone and
the part still reads its own revision. The RTL change (``d4e4b5d``) adds
``sde_rev``, four tie pairs read by IDCODE bits 31 to 28 and ID bits 11 to 8,
at revision 2. A new stage after the scan stitch adds 81 fixed spare groups
and places the tie pairs by the TAP (specification, section "Spare groups and
revision cells"). Runs 22 to 25 are ``make final report`` of the working
tree. Run 26 is ``make signoff`` with ``--record`` on the tree of
``fa30cf4``, and run 27 the release run.

Setup margin (runs 22 and 23)
-----------------------------

Run 22 built the first tree with spares, with the setup margin of release 1.0
(zero). The fixed clusters push the block's own cells aside in the band, and
the flow's routed setup fell from run 20's +11.9 ps to +5.7 ps::

  u_lanes.g_lane[1].u_lane.mag_middle[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  913.5  907.8    5.7 (MET)
    91.0  490.5 ^ _102180_/Y (OAI322xp33_ASAP7_75t_R)

The path is the magnitude table's sum behind a weak RVT OAI322xp33 that no
repair had touched, because with a margin of zero a repair stops at zero. We
compared two fixes side by side from an empty build each. A margin of 10 ps in
the closure ECO stage alone gave +9.8 ps. The same margin in every repair
stage (``setup_margin``, the sign-off's target for this release) gave +22.1
ps with hold at +7.7 ps and about 590 more SLVT cells, and was kept (run 23).

Spare check and pins (runs 23 to 25)
------------------------------------

The new spare check failed on run 23: every spare flop's clock pin was open,
because the tie loop took pins of use SIGNAL and a flop's clock pin is of use
CLOCK::

  FAIL  spare inputs tied: 2160 of 2320 input pins on a TIELOx1 net of their group, 160 open

The same check reported the output FIFO's logic east of the FIFO block up to
70 um from any group. Run 24 ties the clock pins and adds an 81st group in
that strip, and the check passed with 15 items.

The sign-off's ``rebuilt`` check then failed on the pin order. The pins stage
placed pins by the netlist's connections, and the four revision bits had
moved all 206 signal pins, up to 20 um along the south edge. A new base that
moves its pins is no drop-in replacement at the top, so from run 25 the pins
stage places every pin from the committed pin order of release 1.0, and the
scan stitch no longer moves scan pins under their slices. All 206 pins of run
25 have the shapes and places of run 20.

View check (runs 25 and 26)
---------------------------

On run 25 the view check failed at one port::

  res_ready            hold                   161.1     168.9      7.8  FAIL

Hold repair had put an ``HB2xp67`` between the pin and its port buffer, and
the Liberty view lumps that stretch. Run 26 sets ``dont_touch`` on the wire
from each pin to its port buffer. That keeps hold buffers behind the port
buffers except at ``pix_eof``, and setup repair still rebuffers ten input pins.
The check passed with 5.8 ps at SS (``pix_data[11]`` setup) and 5.2 ps at FF
against its tolerance of 6 ps, which is little margin.

Sign-off of run 26
------------------

``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with 30 checks (not
applicable: frozen, antenna, levels, record) and wrote ``runs/signoff.csv``::

  PASS  slack        96 of 96 items passed, 2248 s
  PASS  ir           2 of 2 items passed, 3552 s
  PASS  mutants      2 of 2 items passed, 4284 s
  PASS  drc          3 of 3 items passed, 4303 s
  SIGNOFF PASS suhl_sde: 30 passed; not applicable: frozen, antenna, levels, record
      setup/func/SS: 0.027554 ns (at least 0), res_ready to u_outfifo.stage_data[4][3]$_DFF_P_/D
      hold/func/FF: 0.00766 ns (at least 0), u_filters.u_right.u_mean.centre_5[0]$_DFF_P_/QN to u_filters.u_right.u_mean.centre_4[0]$_DFF_P_/SI
      drop/VDD: 2.1595 % (at most 2.4), 13.6 mV at clkbuf_leaf_837_clk (490.644, 85.59)
      drop/VSS: 2.3365 % (at most 2.4), 14.7 mV at clkbuf_leaf_99_clk (54.594, 4.86)

The project's own checks on the same build::

  SCAN PASS: 16 of 16 chains shift
  BIST PASS: 20 macros pass both backgrounds
  X-CHECK PASS: no unknown control output after reset
  PASS  spare inputs tied: 2349 of 2349 input pins on a TIELOx1 net of their group
  PASS  band reach: 70796 cells below the macro row's lower edge at 39.12 um, worst 13.79 um
  PASS  back-gap reach: 26188 cells in 9 gaps, worst 42.34 um (_112717_ in gap 7 from spare_g79)
  note  spares: 1134 cells named spare_*, 162 of them flops, left out of the scan and SLVT counts
  pass  SLVT share: 13740 of 99858 cells, 13.8% against 35%
  pass  longest hop: 34.0 um

Every planted fault of the flow, the floorplan, spare and view checks and the
netlist simulations was caught.

Release run (run 27)
--------------------

Release 1.1 is commit ``88b59aa``. Its design files are those of run 26
(``fa30cf4``), and the commits between add the sign-off record and drop the
make include of the ECO stage, which has not landed. Run 27 is ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of ``88b59aa`` into an empty
build folder, at four flow threads and six sign-off jobs. It took 13 minutes
to the hand-off and 73 for the sign-off, beside a DRC run of the ECO's
development build.

The flow rebuilt run 26 exactly: ``synth.v``, ``final.def``, ``final.v``,
``final.gds`` and ``final_slow.spef`` have the same SHA-256 as run 26's::

  5f894cf04e0587181916528b7e75c9ca2d84a5f6c5b06a8b0df9f76ab83d4d67  final.def
  6ae379b062efc790d842a0f58ddaaca546d1102beb00a1dbc35dd77705705ef2  final.gds
  handoff: 1134 spare cells and 8 revision ties in build/suhl_sde/handoff/suhl_sde_spares.txt
  handoff: 18 files at 88b59aa (clean) in build/suhl_sde/handoff/manifest.toml

With the release bars every figure must lie within 2% of run 26's record::

  PASS  record       17 of 17 items passed, 0 s
  PASS  drc          3 of 3 items passed, 4014 s
  SIGNOFF PASS suhl_sde: 30 passed; not applicable: lock, frozen, antenna, levels

The lock did not apply, because the clean checkout has no lock folder beside
it. Run 26 compared the lock and passed it. The project's own checks passed
on the same build, with every planted fault caught, and the view check gave
the same 5.8 ps and 5.2 ps.

Before and after
----------------

Runs of one design differ only through a change of the tree, because the flow
repeats exactly at a fixed thread count. Runs 23 to 25, the same netlist with
small changes of the layout stages, spread by 11 ps in the flow's setup
(+11.4 to +22.1 ps) and 1 ps in hold. We take that as the spread of setup
and about 1 ps as that of hold.

=============================  ======================  ======================
Figure                         Run 21 (release 1.0)    Run 26 (release 1.1)
=============================  ======================  ======================
synthesised cells              84,821                  86,372
placed cells                   99,654                  100,992 (1,142 spares
                                                       and revision ties)
SLVT share                     14.5%                   13.8%
start utilisation              63.6%                   63.7%
setup slack, SS (sign-off)     +15.1 ps                +27.6 ps
hold slack, FF (sign-off)      +8.3 ps                 +7.7 ps
static IR drop, VDD / VSS      2.14% / 2.30%           2.16% / 2.34%
sign-off power                 196.5 mW                195.4 mW
power, streaming / BIST        200.8 / 193.1 mW        199.6 / 192.4 mW
port skew, clk / tck           15.8 / 11.3 ps          15.7 / 14.2 ps
clock skew                     25.5 ps                 32.9 ps
clock slew                     27.2 ps                 27.0 ps
scan chain lengths             1,667 to 1,668          1,667 to 1,668
longest scan hop               32.7 um                 34.0 um
RTL next states proved         26,595 of 26,688        25,998 of 26,688
DRC markers of stock rules     102,066                 102,803
signal pins                    206                     206, same places
=============================  ======================  ======================

* Setup rose by 12.5 ps, more than its spread, because every repair stage now
  aims at +10 ps. The worst path moved to the ``res_ready`` input.
* Synthesised cells rose by 1,551 with the same 26,687 registers. The four
  revision bits change a few gates of the TAP and register read muxes, but
  synthesis mapped the block afresh, and the count moved in many cell types
  (``OAI322xp33_ASAP7_75t_R`` alone by 573 fewer). We read this as the
  mapping's own variation after an RTL change, not as the cost of the
  revision.
* The clock skew that the sign-off reports rose by 7.4 ps across all
  registers. The port skew, which its limit holds, rose at ``tck`` by 2.9 ps
  with a new placement of the TAP's 18 port registers, far under its limit.
* The sign-off proved 597 fewer register next states. The 690 left to its
  random runs lie in the lanes' magnitude and phase products (457), the
  reliability units (113), the Gabor filters (76), the mean removal (43) and
  the input stage (1), where run 21's 93 lay in the Gabor filters and the
  magnitude products. None of 64 random runs of 20,000 cycles found a
  difference. Why the proof settles
  fewer of them on the remapped netlist was not found.

Not checked
-----------

* The spare groups leave the pin channels of the line-buffer pairs and the
  FIFO block and the west end of the macro row without a group: 2,551, 398 and
  88 cells, up to 65.8 um from a group. The spare check reports them and does
  not hold them.
* Setup repair still puts buffers in front of ten input port buffers, and the
  view check passes with 0.2 ps to spare at SS.
* No RVT spare was timed on a ``clk`` path.
* DRC ran on the sign-off's draw of 130 of 650 windows; no other draw was run
  on this GDS.
