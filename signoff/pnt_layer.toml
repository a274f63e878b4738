include = ["signoff/pnt_layer.limits.toml", "signoff/sources/pnt_layer.toml"]
design = "designs/pnt_layer.json"

[files]
synth = "build/pnt_layer/synth.v"
odb = "build/pnt_layer/final.odb"
gds = "build/pnt_layer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pnt_layer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnt_layer_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pnt_layer_capture.sdc"]

# Every partition port but out_ready is registered next to its pin, and the top takes 60% of the period up to it.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SRAM: the kit's LEF and typical-only Liberty, with our own overwrite model
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

# The kit's SRAM view charges its internal power on every clock edge, whatever the enables.
# The specification's basis is 2 mW for an SRAM accessed every cycle, which is added to that
# figure for every instance, so that the SRAMs are never undercounted.
[power]
macro_mw.fakeram_256x64 = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the chains are stitched after placement"
