include = ["signoff/suhl_sde.limits.toml", "signoff/power_sources.toml", "signoff/workload_$workload.toml"]
design = "design.json"

# The RTL comparison's prover needs about three minutes on this design and
# was stopped at its time-out with no result, so that 672 next states rested
# on the random runs (run 37). Every time-out is tripled.
patience = 3

# One variant for each workload of the power notes: the power and the static
# drop are computed on its busy window, and each variant is held to the
# targets. Run with -D workload=bist for the second. -D build=FOLDER reads the
# layout of another build folder than make's default.
name = "suhl_sde-$workload"

[vars]
workload = "stream"
build = "build/suhl_sde"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the TAP's scan multiplexers, lockup latches and the 16 chains are added after synthesis, and the RTL ties scan_out low and leaves scan_in open"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock or edge to another"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]",
         "axil_wstrb[2]", "axil_wstrb[3]",
         "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]",
         "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "registers are word aligned and use data bits 10 to 0 at most, so the low address bits, the upper data bits and their strobes are not read"

# FAULTS
[[fault]]
name = "rotated_macro"
build = "sed -i -f tests/floorplan/rotated_macro.sed build/suhl_sde/detail_place.def"
command = "python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan build/suhl_sde/floorplan.json --def build/suhl_sde/detail_place.def"
says = "macro orientation"
needs = ["build/suhl_sde/detail_place.def", "build/suhl_sde/floorplan.json"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each through a two-flop synchroniser on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_ctrl*"]
reason = "BIST request and checker bit, levels from the TAP into two-flop synchronisers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_done_clk*"]
reason = "BIST done, a level into a two-flop synchroniser on tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_done_sync.q*"]
reason = "the TAP's copy of BIST done, a level back into a two-flop synchroniser on clk"

[[crossing]]
scheme = "qualified"
from = ["u_bist.bist_aborted*", "u_bist.bist_fail*"]
reason = "the engine writes the fail and aborted bits only while it sees the TAP's copy of done low, so they are static while that copy is high and selects them into the TAP's shift register"

# POWER
# The supply bumps come from the power grid stage, which writes them as feed
# points under each bump pad. The committed copy must equal the one built.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$build/power_sources.toml"

# PIN ORDER
# The pins and scan stitch stages write the pin order of the layout. The
# committed copy, which chip integration takes, must equal the one built.
[[rebuilt]]
committed = "flow/pin_order.txt"
built = "$build/pin_order.txt"
