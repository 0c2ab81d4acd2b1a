# Hemipode-PNC, level pnc_60k: the 60 kHz derivative's limits for sign-off.
# The base's limits at 3,168 subcarriers a symbol and sixteen macros.
# Clocks: core_clk 1.0625 GHz at SS 0.63 V 100 C with 5% OCV, hold also at FF;
# ctrl_clk = core_clk / 2, synchronous; scan shift 100 MHz.
kind = "block"
kit = "asap7"
cells = 130000                 # twice the estimate of 65,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # seven-layer stack: no M8 or M9
top_supply_layer = "M7"

[power]                        # macro power assumed for the drop analysis
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x256 = 3.0

# Clocks. The first entry that matches binds, so each names its mode.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets: delay outside the block, from the mean clock arrival.
[[timing.port]]
name = ["s_sym_*"]             # FFT symbols, west, adjacent block
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["s_coef_*"]            # equalizer coefficients, north
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["m_out_*"]             # corrected symbols to the demapper, east
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["s_axi_*", "irq"]      # AXI4-Lite on ctrl_clk, north
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]

[[timing.port]]
name = ["*"]                   # other functional ports: half their clock's period
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]                   # scan shift at 10 ns
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]                   # every port, every mode
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput: mean core_clk cycles a symbol over a 14-symbol slot at five
# passes, within the normal-cyclic-prefix symbol at 60 kHz (17.838 us).
[[goal]]
figure = "bench_symbol_cycles"
max = 18953

# All sixteen macros: 12 x 256x128 (1,404.48 um2) and 4 x 256x256 (2,793.0 um2).
[[goal]]
figure = "macro_area_um2"
min = 28025

# The outline follows from the first synthesis at 3,168 subcarriers (52%
# starting utilization, 1.4:1); about 74,000 um2 is expected. The project's
# floorplan check holds the frozen die and pins and the starting utilization
# at 51% to 53%.
[[goal]]
figure = "die_area_um2"
max = 80000
