Whole sign-off of the routed design
===================================

``signoff run signoff/suhl_sde.toml`` was run on the routed, filled design and
its GDS of run 14 (commit ``22cf8a3``) and of run 16 (commit ``fc83690``), in
all four modes at the slow, typical and fast corners, with six jobs. Each took
about 75 minutes. Run 16 gave SIGNOFF PASS.

Run 14
------

Run 14 passed 28 checks and failed two::

  FAIL  drc          3 of 4 items passed, 4458 s
        fail rule/M7.W.2: 86 of 'Max. horizontal width of M7 : 640nm' at (485.46, 62.46) in suhl_sde, ...
        note: the deck ran on 130 of the die's 650 windows; --seed draws others
  FAIL  electrical   24 of 25 items passed, 2712 s
        fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
  PASS  ir           2 of 2 items passed, 2818 s
  PASS  slack        96 of 96 items passed, 2733 s
  SIGNOFF FAIL suhl_sde (not signed off): 28 passed; failed: drc, electrical

* The M7 straps had been widened to 0.96 um for IR drop, and the kit's deck
  allows 0.64 um. Run 16 draws them 0.632 um wide.
* The gate that holds each ``scan_out`` low outside scan mode drove its port
  directly. The port buffers of the placement stage pass over outputs that
  case analysis holds constant, which ``scan_out`` is there. The stitch now
  puts a kept ``BUFx2`` behind each gate (run 15).

The mesh of run 14 took the static drop to 2.08% (13.1 mV, limit 2.4%) at
189.5 mW, and every mode met setup and hold at every corner, the scan shift
hops included.

=============================  ===================  ==========
Figure                         Run 11 (first run)   Run 14
=============================  ===================  ==========
checks passed                  25                   28
static IR drop                 20.4% (VSS)          2.08%
setup slack, worst mode        +11.3 ps             +20.4 ps
hold slack, worst mode         -52.5 ps (shift)     +7.4 ps
power, streaming               188.2 mW             189.5 mW
clock skew at the registers                         21.8 ps
skew at port registers                              12.7 ps
router markers (sign-off)      0                    0
DRC                            no GDS               86 (M7.W.2)
LVS                            no GDS               pass
=============================  ===================  ==========

Run 16
------

Run 16 was rebuilt from a clean build folder at commit ``1387f15`` (the same
routed database as at ``fc83690``), and the steps of ``make signoff`` were run
in order: the flow to the filled layout, the timing reports, the GDS and the
hand-off views, the scan shift, BIST and unknown-output simulations of the
final netlist with their planted faults, the power of both workloads, and
``signoff run`` with ``--record``. It passed every check::

  PASS  ir           2 of 2 items passed, 2909 s
  PASS  slack        96 of 96 items passed, 2797 s
  PASS  electrical   25 of 25 items passed, 2772 s
  PASS  drc          3 of 3 items passed, 4440 s
        note: the deck ran on 130 of the die's 650 windows; --seed draws others
        note: 101994 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 4506 s
        note: survivor 28 (all): rtl/sde_lb_pair.sv:390: u_linebuf.g_row[0].u_pair.sum_slot stuck at 1
  SIGNOFF PASS suhl_sde: 30 passed; not applicable: frozen, antenna, levels, record

Some lines of the items::

  drop/VDD: 2.2792 % (at most 2.4), 14.4 mV at clkbuf_leaf_606_clk (490.644, 86.13)
  drop/VSS: 2.1813 % (at most 2.4), 13.7 mV at _119714_ (442.584, 5.94)
  port_skew/func/SS/clk: 0.0089768 ns (at most 0.034), 0 of 277 port registers over
  slew/func/TT: 28.739 ps (at most 60), 0 of 24906 pins over
  cells: 77438 cells (at most 2.55e+05), buffers and ties aside; 170000 planned

The narrower M7 straps raised the drop by 0.2 points against run 14, to 0.12
points under the limit. The worst setup path is the same in the func,
capture and bist modes, one divider step of lane 1 (``g_step[1]`` to
``g_step[2]``, a subtract and select in one cycle). Shift has over 4 ns to
spare, because its hops run at 100 MHz. The worst hold slack is at the fast corner
in every mode.

=============================  ==========  ==========
Figure                         Run 14      Run 16
=============================  ==========  ==========
checks passed                  28          30 (PASS)
static IR drop, worst rail     2.08%       2.28% (VDD)
setup slack, worst mode        +20.4 ps    +11.8 ps
hold slack, worst mode         +7.4 ps     +7.8 ps
power, streaming               189.5 mW    189.4 mW
clock skew at the registers    21.8 ps     24.4 ps
skew at port registers         12.7 ps     9.4 ps
clock slew                     28.4 ps     28.7 ps
wire length                    715,553 um  718,625 um
DRC (judged rules)             86          0
LVS                            pass        pass
=============================  ==========  ==========

The run took 76 minutes at six jobs. It wrote its figures to
``runs/signoff.csv``, against which later runs compare.

Release run
-----------

A second whole run on the same build, ``signoff run --release`` at commit
``e413bcf``, applied the release bars and compared its figures with
``runs/signoff.csv``. It passed too, in 68 minutes at six jobs::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS suhl_sde: 31 passed; not applicable: frozen, antenna, levels

DRC on other windows
--------------------

The sign-off's DRC runs its deck on 130 of the die's 650 windows, drawn at
random. Two more draws were run on the same GDS of run 16 with
``signoff run --only drc --seed 2`` and ``--seed 3``. Both passed, with no
marker in a judged rule::

  PASS  drc          3 of 3 items passed, 1723 s
        note: 100782 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 1719 s
        note: 100139 markers lie in 16 rules that stock blocks break too, and are not judged

Not checked
-----------

* The DRC deck ran on three draws of 130 of the die's 650 windows of 10 um.
  The draws may overlap, and windows outside them were not checked.
* The fakeram macros have no layout in the kit. DRC and LVS take them as
  black boxes with their LEF pins.
* Power and IR drop take the fakeram power from Liberty and the locked
  per-macro figures, and the activity from a run without cell delays, so
  glitch power is left out.
