# Hemipode-PNC sign-off configuration, level pnc
include = ["signoff/pnc.limits.toml", "signoff/pnc_power.toml"]
design = "design.json"

# The two clocks come from one source, ctrl_clk by a synchronous divide
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/pnc/synth/pnc.v"
def = "build/pnc/6_final.def"
gds = "build/pnc/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pnc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pnc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after a first placement"
