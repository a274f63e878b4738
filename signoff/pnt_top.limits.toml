# Turkana-PNT block top: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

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

# detector interface: inputs 400 ps outside, det_ready as an output
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# decoder interface: outputs 355 ps outside, dec_ready as an input
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports: 2.0 ns outside, against scan_clk at the pins
# scan_en is held at 1 by case analysis in shift and timed in capture
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# top share of the static drop at 1.0 times the workload power
[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[goal]]
figure = "bench_tones_per_cycle"
min = 7.95

[[goal]]
figure = "bench_loop_latency_cycles"
max = 64

# outline at RTL freeze: partitions at 54% utilization in two rows of four, 12 um channels,
# the spine and the centre bays (645.4 x 322.2 um, 207,950 um2), with 2% for the spine in closure
[[goal]]
figure = "die_area_um2"
max = 212000
