# Hemipode-PNC sign-off configuration, level pnc_eco1: release 1.2, the
# metal-only ECO that adds NO_CONVERGE on the frozen base of release 1.1.
# The locked limits include every limit of level pnc. The power feed is the
# base's: the ECO changes no supply shape.
include = ["signoff/pnc_eco1.limits.toml", "signoff/pnc_power.toml"]
design = "eco/design.json"

# The two clocks come from one source, ctrl_clk by a synchronous divide
related_clocks = [["core_clk", "ctrl_clk"]]

# The reference is built incrementally (make eco1-reference): 1.1's cells
# for every unit whose RTL the patch leaves unchanged, and the synthesis of
# the patched RTL for the register file, sequencer, status unit and top;
# the layout is the ECO stage's on the base's routed database.
[files]
synth = "build/pnc_eco1/reference/pnc.v"
def = "build/pnc_eco1/7_eco1.def"
gds = "build/pnc_eco1/7_eco1.gds"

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

# Metal and vias only: the start is release 1.1's final layout.
# The clock tree keeps its cells, places and sinks but for the three spare
# flip-flops that the ECO clocks (make check-eco1-spares holds this list to
# the ECO stage's list of used spares).
[frozen]
start = "build/pnc/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_g18_ff0", "spare_g10_ff3", "spare_g17_ff4"]
reason = "each was a spare flip-flop with its clock tied low and is now a register of release 1.2 on a leaf of its own clock, as the integration notes' 'Spare cells' section says an ECO connects one: spare_g18_ff0 holds NO_CONVERGE on the core_clk leaf clknet_leaf_18_core_clk; spare_g10_ff3 holds the clear-mask bit of ERRORS[4] and spare_g17_ff4 holds IRQ_ENABLE[4], both on the ctrl_clk leaf clknet_leaf_0_ctrl_clk"

# No cell added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Judge the layout on the seven-layer stack that the flow derives
# (make stack), not on the kit's nine-layer technology LEF. The cell LEFs
# are the kit's own.
[platform]
lef = ["build/kit/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
