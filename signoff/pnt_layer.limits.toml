# Turkana-PNT layer partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000

[timing]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

# partition share of the static drop at 1.0 times the workload power
[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

# outline at RTL freeze: the partition at 54% utilization (134.4 x 143.1 um, 19,226 um2), with 2%
[[goal]]
figure = "die_area_um2"
max = 19600
