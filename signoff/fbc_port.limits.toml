# die-port partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 52% utilization, core 64.80 x 129.60 um, die 69.12 x 131.76 um
[[goal]]
figure = "die_area_um2"
max = 9107.3

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 2.0, fakeram7_64x28 = 1.0 }

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["dp_clk*"]
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.01, 0.05]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.05]

# die PHY, abutted: it launches and captures at the dp_clk edge at the pin
[[timing.port]]
name = ["dp_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
