# JMD uplink detector: the specification's limits
kind = "block"
kit = "asap7"

# about 50,000 placed instances; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 4.0

# clocks: 850 MHz core, 425 MHz AXI4-Lite, 100 MHz scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# west: sample and tap streams
[[timing.port]]
name = ["s_axis_smp_*", "s_axis_tap_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# east: soft-bit stream to the decoder
[[timing.port]]
name = ["m_axis_llr_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

# south: AXI4-Lite on axi_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.176]
output_ns = [0.0, 1.176]

# scan data pins outside shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# every pin in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# 480 carriers x 8 timeslots per 4.615 ms frame at 850 MHz
[[goal]]
figure = "bench_cycles_per_burst"
max = 1021

# outline at RTL freeze: 237.60 x 151.20 um, from 52% starting utilisation
[[goal]]
figure = "die_area_um2"
max = 35926
