Placed timing closure
=====================

Runs 4 to 6 took the worst placed slack from -305.8 ps to about -100 ps in three
steps. Each step was judged on the full-size placement.

==========================  ========  ==========  ===========  ==========
Run                         WNS (ps)  TNS (ns)    failing      SLVT
==========================  ========  ==========  ===========  ==========
3, before                   -305.8    -153.3      2,232        14.6%
4, placement repair         -90.7     -11.1       258          25.5%
5, unit pipelines           -84.5     -1.5        78           18.5%
6, BIST bus and reset       -108.6    -1.0        14           11.4%
==========================  ========  ==========  ===========  ==========

* Placement had no setup repair, only design repair. Timing repair on estimated
  wires after legalisation (run 4) closed most of the small misses.
* The line buffer's skid buffer compared the row width inside the acceptance
  logic (-203 ps), its guard and fetch compares added indices in the compare
  (-157 ps), and the 128-bit write word fanned out over the whole strip. Flags
  one word ahead, registered indices and one copy of the write word per half of
  the strip fixed them.
* The filters' final Gabor sums with saturation (-257 ps) and the reliability
  bound (-225 ps), and the lanes' table lookups after the divider (-176 ps),
  were split into more stages. The divider steps became non-restoring, so no
  select follows the adder. The filter latency went from 15 to 19 cycles and the
  lane depth from 18 to 20, with no change in any result.
* The BIST engine drove its pattern bit to all 20 macros and compared 128 bits
  in one cycle (-306 ps). Each wrapper now registers the BIST bus next to its
  macro and splits the compare at a register.

After run 6 every functional register-to-register path met. The 14 endpoints
left were scan lockup paths between ``clk`` and ``tck`` and the ``reg_rst_n``
input, both matters of the constraints rather than of the logic.
