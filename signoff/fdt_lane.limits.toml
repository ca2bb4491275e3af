kind = "block"
kit = "asap7"
cells = 52000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram_256x128 = 2.0

# Lane outline at RTL freeze: 125.280 x 220.320 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 27602
