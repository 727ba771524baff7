# Streaming workload of the sign-off's power and IR drop: the bench's
# workload run, over the busy window of the power notes (after 7,680 results,
# the third output row, for 3,856 cycles of clk). The window's times are those
# that the project's power report prints for the run; the bench's timing does
# not depend on the netlist.
[power]
workload = "test=workload"
from_ns = 15835.0
to_ns = 18457.0

# Release 1.2's power and drop targets, on each workload
[[goal]]
figure = "power_mw"
max = 160

[[goal]]
figure = "ir_drop_pct"
max = 2.0
