include = ["signoff/pnt_top.limits.toml", "signoff/sources/pnt_top.toml"]
design = "designs/pnt_top.json"

# The top reads eight partitions flat, so every tool gets four times its usual time-out.
patience = 4

[vars]
layer_views = "build/pnt_layer/final"

[files]
synth = "build/pnt_top/synth.v"
odb = "build/pnt_top/final.odb"
gds = "build/pnt_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pnt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnt_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pnt_top_capture.sdc"]

# Stream ports keep their figures in the test modes, timed on the test clock.
[[timing.port]]
name = "det_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "dec_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In functional mode the scan ports carry nothing and take the stream ports' figures.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# clocks, reset and test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The eight layers are one hardened partition, timed from its routed run's views. The early
# run, before the partition is routed, takes the placed run's views with -D layer_views=build/pnt_layer.
[[macro]]
name = "pnt_layer"
lef = "$layer_views/pnt_layer.lef"
gds = "build/pnt_layer/final.gds"
lib = { slow = "$layer_views/pnt_layer_SS.lib", typical = "$layer_views/pnt_layer_TT.lib", fast = "$layer_views/pnt_layer_FF.lib" }

# SRAM inside each partition: the kit's LEF and typical-only Liberty, with our own overwrite model
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the chains are stitched after placement"

# Each scan hop between clock groups is held by a DLLx1 lockup latch, transparent while its
# launching clock is low, so that the next group's later edge cannot capture the new bit.
[[allow]]
what = "latch"
names = ["u_scan_retime.g_chain[*].u_root_lockup.u_latch", "u_scan_retime.g_chain[*].g_hop[*].u_group_lockup.u_latch"]
reason = "scan lockup latches between clock groups (pnt_lockup_latch)"

# rst_n comes from outside without a clock and enters only the reset synchronizer on the root
# clock, in every mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_ctrl.u_reset_sync.meta"]
reason = "asynchronous reset pin into the two-flop synchronizer of pnt_clock_ctrl"
