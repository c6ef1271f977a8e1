kind = "block"
kit = "asap7"
cells = 40000                  # ceiling: twice the estimate of 20,000

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% rail budget; the top has 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_64x256 = 4.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 52% utilization (cells and taps over the core less the
# macros) of the frozen layout's 3,690 um2 of cells and taps and 7,174 um2 of
# macros, at the 138.24 um height that the Bloom and way column sets. The window
# holds 51% to 53%.
[[goal]]
figure = "die_area_um2"
min = 14200.0
max = 14450.0
