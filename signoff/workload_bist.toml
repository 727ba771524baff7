# BIST workload of the sign-off's power and IR drop: the bench's bist run,
# over the busy window of the power notes (the first March C- element, from
# the 16th back-to-back access of row 0's left macro, for 2,500 cycles of clk).
# The window's times are those that the project's power report prints for the
# run; the bench's timing does not depend on the netlist.
[power]
workload = "test=bist"
from_ns = 2233.0
to_ns = 3933.0

# Release 1.2's power and drop targets, on each workload
[[goal]]
figure = "power_mw"
max = 160

[[goal]]
figure = "ir_drop_pct"
max = 2.0
