# speed grade of the base revision: link_clk at 1.5 GHz, every other limit as signoff/smlc.limits.toml
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 3 mW a register file at 1.35 GHz, scaled by 1.5/1.35 for its dynamic power
macro_mw.fakeregfile_128x64 = 3.33
macro_mw.fakeregfile_64x64 = 3.33

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["link_clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_read_line_cycles"
max = 5.0

# the released base revision's outline (210.384 x 140.400 um), so the grade is a drop-in
[[goal]]
figure = "die_area_um2"
min = 29530
max = 29545
