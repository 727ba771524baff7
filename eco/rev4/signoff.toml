include = ["signoff/suhl_sde.limits.toml", "signoff/power_sources.toml", "signoff/workload_stream.toml"]
name = "suhl_sde-rev4"
design = "$eco/src/design.json"

# As in the release's configuration: the RTL comparison's prover needs about
# three minutes here. Every time-out is tripled.
patience = 3

# The base build and the ECO's folder, as make's BUILD and ECO_BUILD give them
# (signoff run ... -D base=... -D eco=...).
[vars]
base = "build/suhl_sde"
eco = "build/suhl_sde_rev4"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "$eco/base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edit moves the readers of three bits from one tie's net to the other's,
# so six nets are rerouted.
[[goal]]
figure = "nets_rerouted"
max = 6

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
scheme = "qualified"
from = ["u_bist.bist_aborted*", "u_linebuf.g_row*.bist_fail*", "u_outfifo.g_bank*.bist_fail*"]
reason = "fail and aborted bits are static while done is set, and the synchronised done selects them into the TAP's shift register"

# COMMITTED VIEWS
# A metal change moves no pin and no bump, so the base's pin order and supply
# bumps must still equal the committed copies.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$base/power_sources.toml"

[[rebuilt]]
committed = "flow/pin_order.txt"
built = "$base/pin_order.txt"
