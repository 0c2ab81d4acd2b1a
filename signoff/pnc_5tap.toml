# Hemipode-PNC sign-off configuration, level pnc_5tap: release 1.6, release
# 1.5's block at N_TAPS = 5, with an outline and pins of its own.
# The locked limits are the base's with the five-tap cell ceiling and
# outline, and goals on throughput, macro area and die area; the power
# feed is written from the level's final layout
# (make LEVEL=pnc_5tap power-feed).
include = ["signoff/pnc_5tap.limits.toml", "signoff/pnc_5tap_power.toml"]
design = "flow/pnc_5tap_design.json"

# The two clocks come from one source, ctrl_clk by a synchronous divide
related_clocks = [["core_clk", "ctrl_clk"]]

# Release 1.1's RTL with four patches (release 1.2's ECO, the idle-gap mend,
# release 1.5's power patch, five taps), synthesized with the base's script,
# is the reference
[files]
synth = "build/pnc_5tap/synth/pnc.v"
def = "build/pnc_5tap/6_final.def"
gds = "build/pnc_5tap/6_final.gds"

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

# AXI4-Lite ports that the register map leaves idle
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[15]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "the register map holds no field in wdata bit 15 or bits 20 to 31, so strobe 3 selects nothing; address bits 1:0 are a byte offset that 32-bit AXI4-Lite ignores"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

# Judge the layout on the seven-layer stack that the flow derives
# (make stack), not on the kit's nine-layer technology LEF. The cell LEFs
# are the kit's own.
[platform]
lef = ["build/kit/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
