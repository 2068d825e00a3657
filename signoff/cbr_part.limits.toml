# Gozo-CBR partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.0 }

# Outline at RTL freeze: 261.738 x 122.580 um, 63% starting utilization
[[goal]]
figure = "die_area_um2"
min = 32020
max = 32150
